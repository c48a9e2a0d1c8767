core_clk tree
=============

core_clk enters on the east edge and passes the scan clock mux (``u_mux_core``). The mux is built in the RTL from an
``AO22x2`` cell with an ``INVx2`` on the select, because synthesis maps a plain mux to an ``OA222x2`` with the clock
on two of its inputs. One ``BUFx24`` root buffer beside the mux drives the four regional gates (``u_gate_host``,
``u_gate_interleave``, ``u_gate_deinterleave``, ``u_gate_decoder``) and the root of the always-on branch. The gates
are placed beside the root, so the ungated part of the tree is one buffer long and the wire to each region is gated
with it. Each gate drives its own regional tree. pclk and ring_clk get trees of their own from their muxes, which
are placed beside their ports on the west edge.

The clock tree stage (``make cts``) runs flow/cts.tcl on the placed database and writes ``4_cts.odb`` and
``4_cts.def``. Helper procedures that the stage and the figures script share are in flow/trunk.tcl.

Building the trees
------------------

The stage works in this order:

1. The SRAM and register file clock pins are disconnected, so that the tree builder sees registers only.
2. The core_clk mux is moved beside its port, the root buffer is added, and the gates and their enable flops are
   placed beside it.
3. The 48 TX FIFO entry gates and the 32 RX FIFO entry gates get their trees in a first call of the tree builder,
   with wide sink clusters (64 sinks, 120 um). The builder weighs the delay behind a gate only once that gate's tree
   exists, so these trees must come first.
4. The regional, always-on, pclk and ring_clk trees are built in a second call. The builder then balances the
   directly driven flops of each region against the entry gates' trees.
5. Each macro clock pin gets a ``BUFx8`` of its own, placed straight below its macro, because no rows run beside the
   SRAM clock pins. The buffer is fed from the parent of the nearest leaf net and moved up one level at a time until
   the macro is no later than the latest register.
6. Early subtrees are delayed by ``BUFx12`` stages into a window from 60 ps below the latest arrival of their clock
   up to that arrival. A subtree is delayed at the highest net whose whole subtree fits, so that no branch ends later
   than the latest one already does.
7. The hand-placed cells are marked dont-touch, the constraints are read again with propagated clocks, and setup
   and hold are repaired at SS.

Tree cells are SLVT (``BUFx8``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24``), the delay stages are LVT, and the gates
and registers stay LVT. The builder gets ``-max_skew 0`` and ``-no_tree_balance``, so that it spends no skew on data
paths and does not delay whole trees to save hold buffers.

Clock figures
-------------

The figures below were measured by scripts/clock_report.tcl (``make clock-report``) on the CTS database of run
cts_02 (build/flow/4_cts.odb), with parasitics estimated from placement. They are estimates: the wires are not
routed, and the SRAM views are typical only.

============================= ========= ========= ========= =========== ==========
Figure                        SS (ps)   TT (ps)   FF (ps)   Limit (ps)  Result SS
============================= ========= ========= ========= =========== ==========
Mux output                    31.7      23.1      18.2
Port to each gate             65.3-65.7 49.7-50.1 41.5-41.9 120         pass
Gate arrival spread           0.4       0.4       0.4       15          pass
host region                   356-376   278-294   236-251
interleave region             316-343   238-263   196-232
deinterleave region           316-346   241-272   200-240
decoder region                337-341   261-265   219-223
always-on branch              326-329   253-259   214-221
core_clk insertion            375.7     293.7     250.9     350         miss
core_clk skew                 60.1      55.9      55.4      80          pass
pclk insertion                274.0     210.5     177.5     350         pass
pclk skew                     16.4      13.1      12.4      80          pass
============================= ========= ========= ========= =========== ==========

Of the 15,300 core_clk flops, 14,742 (96.4%) sit behind the regional gates, against the specification's 90%.

The latest core_clk sinks are the TX FIFO entries of the host region. Their path passes the mux, the root buffer,
the host gate, four buffers of the regional tree, an entry gate and four buffers of the entry tree. Run record
cts_02 gives the stage delays.

Running the figures
-------------------

``make clock-report`` runs the script once for each of SS, TT and FF, one session a corner, and fails if any limit
is missed or any figure cannot be computed. Set ``CLOCK_DB`` to time another database, and ``CLOCK_SPEF`` to a path
with the word CORNER in it to read extracted parasitics for each corner. ``make clock-report-bad`` moves the decoder
gate to the southwest corner of a copy of the database (tests/cases/clock_gate_moved.tcl) and shows the script
failing on the gate's latency and the gate spread.
