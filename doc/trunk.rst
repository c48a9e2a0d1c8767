core_clk tree
=============

core_clk enters on the east edge, passes a ``BUFx6f`` port buffer and the scan clock mux (``u_mux_core``), and
reaches one ``BUFx24`` root buffer beside the mux. The mux is built in the RTL from an ``AO22x2`` cell with an
``INVx2`` on the select, because synthesis maps a plain mux to an ``OA222x2`` with the clock on two of its inputs.
The root drives the trunk, one net routed west on M6 and M7 at double width and spacing, which carries the clock to
the four regional gates (``u_gate_host``, ``u_gate_interleave``, ``u_gate_deinterleave``, ``u_gate_decoder``) at two
tap points, and the root of the always-on branch beside the mux. Each gate drives its own regional tree. pclk and
ring_clk get trees of their own from their muxes, which are placed beside their ports on the west edge.

The tap points come from deferred-merge embedding under Elmore delay. Each region's sink centroid is a leaf, the
merge tree is built bottom up on the trunk wire's resistance and capacitance, and its nodes are embedded top down from
the mux. The two merge points below the root are the taps. The interleave and deinterleave gates stand at theirs,
67 um from the mux. The host and decoder merge point lies 204 um from the mux, where a trunk reached the gates at
129.5 ps (run cts_03), so that pair stands on the way to it, at the farthest point that keeps its gates within
110 ps on global routes and within 10 ps of the near pair. In run signoff_08 that point was (179.5, 79.5) um, 85 um
from the mux. Global routes price the trunk about 16 ps slower than its extracted wire.

The clock tree stage (``make cts``) runs flow/cts.tcl on the placed database and writes ``4_cts.odb`` and
``4_cts.def``. The embedding and the helper procedures that the stage and the figures script share are in
flow/trunk.tcl.

Building the trees
------------------

The stage works in this order:

1. The SRAM and register file clock pins are disconnected, so that the tree builder sees registers only.
2. The clock muxes are moved beside their ports. The core_clk mux and the core_clk clock gates are taken to SLVT, and
   each functional clock port gets its buffer.
3. The tap points are computed, the always-on root and the trunk's root buffer are added, and the gates hang on the
   trunk at the taps. The far pair is pulled toward the root by halving, with the design routed globally at each
   step. The trunk net gets its rule and is kept out of repair, and the enable flops are placed beside their gates.
4. Each of the 48 TX FIFO entry gates is split into four copies on the same clock, enable and test enable. The
   FIFO is placed by bit, so the 129 flops of an entry span the whole FIFO, about 48 x 140 um. Each copy takes a
   quarter of the entry's flops, sorted by height, and stands at their centroid.
5. The 192 TX FIFO entry gates and the 32 RX FIFO entry gates get their trees in a first call of the tree builder,
   with wide sink clusters (64 sinks, 120 um). The builder weighs the delay behind a gate only once that gate's tree
   exists, so these trees must come first.
6. The regional, always-on, pclk and ring_clk trees are built in a second call. The builder then balances the
   directly driven flops of each region against the entry gates' trees.
7. Each macro clock pin gets a ``BUFx8`` of its own, placed straight below its macro, because no rows run beside the
   SRAM clock pins. The design is then routed globally, and the trees are timed on the global routes from here on,
   because placement estimates put the SRAM clock pins, whose wires run 86 um on M6 and M7, 44 to 48 ps later than
   the extracted wires give. The buffer is fed from the parent of the nearest leaf net and moved up one level at a
   time until the macro is no later than the latest register.
8. Early subtrees are delayed by ``BUFx12`` stages into a window from 60 ps below the latest arrival of their clock
   up to that arrival. A subtree is delayed at the highest net whose whole subtree fits, so that no branch ends later
   than the latest one already does.
9. The hand-placed cells are marked dont-touch, the constraints are read again with propagated clocks, and setup
   and hold are repaired at SS.

Tree cells are SLVT (``BUFx8``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24``), as are the port buffers, the core_clk mux
and the core_clk gates. The delay stages, the pclk gates and the registers are LVT. The builder gets ``-max_skew 0``
and ``-no_tree_balance``, so that it spends no skew on data paths and does not delay whole trees to save hold
buffers.

Clock figures
-------------

The figures below were measured by scripts/clock_report.tcl (``make clock-report``) on the final layout of run
signoff_08 (build/flow/6_final.odb) with its extracted parasitics. The SRAM views are typical only, so the macro
pins' figures are estimates.

============================= ========= ========= ========= =========== ==========
Figure                        SS (ps)   TT (ps)   FF (ps)   Limit (ps)  Result SS
============================= ========= ========= ========= =========== ==========
Mux output                    42.9      32.2      26.2
Port to each gate             92.6-95.7 76.1-79.4 68.3-71.9 120         pass
Gate arrival spread           3.2       3.3       3.6       15          pass
host region                   312-331   247-263   214-229
interleave region             284-305   221-249   188-221
deinterleave region           281-340   220-279   189-248
decoder region                286-294   226-234   194-203
always-on branch              294-300   228-233   193-197
core_clk insertion            339.9     279.1     248.3     350         pass
core_clk skew                 59.4      59.1      60.7      80          pass
pclk insertion                261.8     201.0     169.1     350         pass
pclk skew                     15.6      14.6      14.9      80          pass
============================= ========= ========= ========= =========== ==========

Of the 15,301 core_clk flops, 14,743 (96.4%) sit behind the regional gates, against the specification's 90%.

The latest core_clk sinks are the deinterleave SRAM clock pins. Their macro buffers are fed from a tree buffer about
137 um away, and the pin wires run 86 um from the row below the macros. The host region's latest sinks, TX FIFO
entry flops, come at 331 ps. The earliest are deinterleave flops, at 280.5 ps. Run records cts_02 to cts_04,
signoff_04, signoff_06 and signoff_08 give the stage delays and the trials.

Running the figures
-------------------

``make clock-report`` runs the script once for each of SS, TT and FF, one session a corner, and fails if any limit
is missed or any figure cannot be computed. Set ``CLOCK_DB`` to time another database, and ``CLOCK_SPEF`` to a SPEF to
read extracted parasitics (the word CORNER in its path is replaced by each corner's name). ``make signoff`` gives it
the final layout and the slow corner's SPEF, which serves all three corners because the extraction rules have one
corner. ``make clock-report-bad`` moves the decoder
gate to the southwest corner of a copy of the database (tests/cases/clock_gate_moved.tcl) and shows the script
failing on the gate's latency and the gate spread.
