core_clk tree
=============

core_clk enters on the east edge and passes the scan clock mux (``u_mux_core``). The mux is built in the RTL from an
``AO22x2`` cell with an ``INVx2`` on the select, because synthesis maps a plain mux to an ``OA222x2`` with the clock
on two of its inputs. One ``BUFx24`` root buffer beside the mux drives the four regional gates (``u_gate_host``,
``u_gate_interleave``, ``u_gate_deinterleave``, ``u_gate_decoder``) and the root of the always-on branch. The gates
are placed beside the root, so the ungated part of the tree is one buffer long and the wire to each region is gated
with it. Each gate drives its own regional tree. pclk and ring_clk get trees of their own from their muxes, which
are placed beside their ports on the west edge. Three trunks that carried the clock to tap points ahead of the
gates missed the 120 ps gate limit at SS (runs cts_01 to cts_03, review row C1).

The clock tree stage (``make cts``) runs flow/cts.tcl on the placed database and writes ``4_cts.odb`` and
``4_cts.def``. Helper procedures that the stage and the figures script share are in flow/trunk.tcl.

Building the trees
------------------

The stage works in this order:

1. The SRAM and register file clock pins are disconnected, so that the tree builder sees registers only.
2. The core_clk mux is moved beside its port, the root buffer is added, and the gates and their enable flops are
   placed beside it.
3. Each of the 48 TX FIFO entry gates is split into four copies on the same clock, enable and test enable. The
   FIFO is placed by bit, so the 129 flops of an entry span the whole FIFO, about 48 x 140 um. Each copy takes a
   quarter of the entry's flops, sorted by height, and stands at their centroid.
4. The 192 TX FIFO entry gates and the 32 RX FIFO entry gates get their trees in a first call of the tree builder,
   with wide sink clusters (64 sinks, 120 um). The builder weighs the delay behind a gate only once that gate's tree
   exists, so these trees must come first.
5. The regional, always-on, pclk and ring_clk trees are built in a second call. The builder then balances the
   directly driven flops of each region against the entry gates' trees.
6. Each macro clock pin gets a ``BUFx8`` of its own, placed straight below its macro, because no rows run beside the
   SRAM clock pins. The design is then routed globally, and the trees are timed on the global routes from here on,
   because placement estimates put the SRAM clock pins, whose wires run 86 um on M6 and M7, 44 to 48 ps later than
   the extracted wires give. The buffer is fed from the parent of the nearest leaf net and moved up one level at a
   time until the macro is no later than the latest register.
7. Early subtrees are delayed by ``BUFx12`` stages into a window from 60 ps below the latest arrival of their clock
   up to that arrival. A subtree is delayed at the highest net whose whole subtree fits, so that no branch ends later
   than the latest one already does.
8. The hand-placed cells are marked dont-touch, the constraints are read again with propagated clocks, and setup
   and hold are repaired at SS.

Tree cells are SLVT (``BUFx8``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24``), the delay stages are LVT, and the gates
and registers stay LVT. The builder gets ``-max_skew 0`` and ``-no_tree_balance``, so that it spends no skew on data
paths and does not delay whole trees to save hold buffers.

Clock figures
-------------

The figures below were measured by scripts/clock_report.tcl (``make clock-report``) on the final layout of run
signoff_06 (build/flow/6_final.odb) with its extracted parasitics. The SRAM views are typical only, so the macro
pins' figures are estimates.

============================= ========= ========= ========= =========== ==========
Figure                        SS (ps)   TT (ps)   FF (ps)   Limit (ps)  Result SS
============================= ========= ========= ========= =========== ==========
Mux output                    49.0      36.4      29.3
Port to each gate             82.3-82.8 62.7-63.2 52.3-52.8 120         pass
Gate arrival spread           0.5       0.5       0.5       15          pass
host region                   322-345   250-269   211-229
interleave region             288-315   226-243   186-207
deinterleave region           288-322   222-253   188-218
decoder region                301-305   234-237   197-201
always-on branch              284-289   221-225   188-192
core_clk insertion            344.7     268.8     228.9     350         pass
core_clk skew                 61.2      47.5      42.9      80          pass
pclk insertion                262.1     201.4     170.3     350         pass
pclk skew                     16.7      14.8      15.0      80          pass
============================= ========= ========= ========= =========== ==========

Of the 15,301 core_clk flops, 14,743 (96.4%) sit behind the regional gates, against the specification's 90%.

The latest core_clk sinks are still TX FIFO entry flops of the host region. Their path passes the mux, the root
buffer, the host gate, the regional tree, one of the four copies of their entry gate and its tree. The earliest
are flops of the always-on branch. Run records cts_02, cts_03, signoff_04 and signoff_06 give the stage delays and
the trials.

Running the figures
-------------------

``make clock-report`` runs the script once for each of SS, TT and FF, one session a corner, and fails if any limit
is missed or any figure cannot be computed. Set ``CLOCK_DB`` to time another database, and ``CLOCK_SPEF`` to a SPEF to
read extracted parasitics (the word CORNER in its path is replaced by each corner's name). ``make signoff`` gives it
the final layout and the slow corner's SPEF, which serves all three corners because the extraction rules have one
corner. ``make clock-report-bad`` moves the decoder
gate to the southwest corner of a copy of the database (tests/cases/clock_gate_moved.tcl) and shows the script
failing on the gate's latency and the gate spread.
