core_clk trunk
==============

core_clk enters on the east edge and passes the scan clock mux (``u_mux_core``, a single OA222 cell after
synthesis). From the mux a trunk of ``BUFx12f`` buffers runs west to the four regional gates (``u_gate_host``,
``u_gate_interleave``, ``u_gate_deinterleave``, ``u_gate_decoder``). A second buffer on the mux output starts the
always-on branch. Each gate drives a regional tree built by the tree builder on the gate's own net, and the always-on
branch, pclk and ring_clk get trees of their own in the same call. The clock tree stage (``make cts``) runs
flow/cts.tcl on the placed database and writes ``4_cts.odb`` and ``4_cts.def``.

Tap points
----------

The tap points are computed from the placed database each time the stage runs, so you never edit them by hand.
flow/trunk.tcl collects the register and macro clock pins below each gate (through buffers and the per-entry FIFO
gates) and takes their centroid as the leaf of that region. It then builds a zero-skew tree over the four leaves by
deferred-merge embedding under the Elmore delay model:

1. The two subtrees whose merging regions are nearest are merged first. The split point on the wire between them
   follows the Elmore tapping-point formula of *physdes-rs 0.1.6, Physical Design in Rust*, module ``dme``, section
   "ElmoreDelayCalculator::calculate_tapping_point". Where the formula falls outside the wire, the faster side is
   lengthened until both delays meet, as in section "compute_merging_segment" of the same module.
2. Merging regions are kept as rectangles in rotated coordinates (u = x + y, v = x - y), where a Manhattan arc is
   a segment parallel to an axis and the Manhattan distance is the larger of the two gaps.
3. The tree is embedded top-down. The root goes to the point of its region nearest the mux, and every other node
   to the point of its region nearest its parent, as described in *Tracciamento delle linee del clock* (Università
   degli Studi di Trieste, Ricerca Operativa), sections "Algoritmo DME", "Prima fase" and "Seconda fase".

The wire is taken as M6 at double width (5.93 ohm/um, 0.176 fF/um) and each leaf as the clock pin of an
``ICGx8DC`` cell. A point that falls inside a macro or its halo is moved to the nearest edge of the halo. The stage
then places a buffer at every merge point and repeaters at most 60 um apart along each L-shaped edge (horizontal
first), moves each gate to its leaf and its enable flop beside it, and gives every trunk net the ``clk_trunk`` rule
(double width and spacing on M6 and M7). Finally the last buffer before each gate is sized so that the four gate
arrivals meet the latest one.

The tap points below are those that ``make cts`` printed for run cts_01:

============ =========== ========== ======================
Node         x (um)      y (um)     Contents
============ =========== ========== ======================
host         37.75       78.97      7,412 flops
decoder      65.53       56.76      1,301 flops
interleave   242.47      80.46      3,540 flops, 4 macro pins
deinterleave 174.96      46.52      4,540 flops, 8 macro pins
merge0       62.75       78.97      host and decoder
merge1       191.75      80.46      interleave and deinterleave
merge2       140.55      78.97      root, fed from the mux at (263.57, 90.83)
============ =========== ========== ======================

Branch latency
--------------

After the trees are built, each branch root (the gate output, or the always-on root) is delayed by ``BUFx12``
stages until its mean arrival meets the latest branch. The SRAM clock pins are taken off the tree before the tree
builder runs and are put back on the nearest leaf net of their own region afterwards.

The figures are measured by scripts/clock_report.tcl (``make clock-report``) at SS on the CTS database of run
cts_01 (build/flow/4_cts.odb), with parasitics estimated from placement. They are estimates: the SRAM views are
typical only, and the wires are not routed yet. Routed figures are not yet measured.

============================= ========= ========= ========== =============
Branch                        Min (ps)  Max (ps)  Mean (ps)  Limit (ps)
============================= ========= ========= ========== =============
Mux output                    98.4
Trunk to u_gate_host          267.4                          120
Trunk to u_gate_interleave    262.9                          120
Trunk to u_gate_deinterleave  262.4                          120
Trunk to u_gate_decoder       267.4                          120
Gate arrival spread           5.1                            15
host region                   463.8     663.7     616.4      350 (max)
interleave region             616.2     732.4     617.8      350 (max)
deinterleave region           613.0     813.5     617.4      350 (max)
decoder region                623.1     626.4     624.9      350 (max)
always-on branch              616.8     619.0     618.1      350 (max)
All core_clk sinks            463.8     813.5                350, skew 80
pclk                          221.0     395.2     338.1      350, skew 80
============================= ========= ========= ========== =============

At TT the gates see 189 to 194 ps and the core_clk sinks 338 to 640 ps (pclk 158 to 288 ps). At FF the gates
see 148 to 153 ps and the core_clk sinks 267 to 543 ps (pclk 122 to 227 ps). Every corner misses the trunk, core_clk
insertion and skew, and pclk skew limits, for the causes given in run record cts_01.

Of the 17,350 core_clk flops, 16,793 (96.8%) sit behind the regional gates, against the specification's 90%.

Running the figures
-------------------

``make clock-report`` runs the script once for each of SS, TT and FF, one session a corner, and fails if any limit
is missed or any figure cannot be computed. Set ``CLOCK_DB`` to time another database, and ``CLOCK_SPEF`` to a path
with the word CORNER in it to read extracted parasitics for each corner. ``make clock-report-bad`` moves the decoder
gate to the far corner of a copy of the database (tests/cases/clock_gate_moved.tcl) and shows the script failing on
the trunk latency and the gate spread.
