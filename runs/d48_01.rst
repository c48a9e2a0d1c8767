Release 2.0 from RTL to its first routed layout
===============================================

Run d48_01 took the derivative ``ingot_rtmr_d48`` through synthesis, the floorplan, placement, the clock tree and
routing to GDS with the layout scripts of release 1.x and the derivative's settings (flow/settings_d48.tcl), on 8
threads. The sources are rtl/ with release 1.1's patch and the derivative's patch, made by ``make d48-sources``.
Three trials ran: two placements on the RTL of commit b631c89, and the whole flow on the RTL of commit 452d2d4,
which adds the confirmation of a hunt find (*Ingot-RTMR design review*, row L1). Every figure here comes from the
flow's own reports, and the SRAM timing in them rests on typical-only views, so it is an estimate.

Synthesis
---------

Synthesis of commit b631c89 gave 77,894 standard cells and ten macros, 12,629 um2 of cells by their LEF sizes and
11,704 um2 of macros, with a worst slack of -99.7 ps at SS. A run with ``hierarchy=1`` gave the count by unit:

====================== ======== ======== ==========
Unit                    Cells    Flops    Area um2
====================== ======== ======== ==========
u_decoder                22,956    1,966    2,943.2
u_deinterleaver          15,074    3,881    2,183.9
u_interleaver            14,104    3,539    2,043.3
u_tx_adapter             12,245    7,489    2,774.2
u_rx_adapter              8,280    5,146    1,890.9
u_encoder                 3,003      261      475.2
u_ring_node               1,426      413      207.4
u_clock_control              15        4        2.0
Gates, muxes, syncs          26        8        6.6
Top-level glue              765      259      102.5
**Total**                77,894   22,966   12,629.2
====================== ======== ======== ==========

Against the trial synthesis at depth 48 (run trial_synthesis_d48, 78,063 cells) the ring node gains release 1.1's
15 registers and the decoder is 368 cells smaller, since the decoder has changed since that trial (commit dfbeb66). The
interleaver and the deinterleaver hold 1,027 and 1,033 more flops than at depth 32, one corner turn word of 128
bits for each of the eight extra flits.

The confirmation of commit 452d2d4 adds two flops and a few gates to the deinterleaver. Its synthesis gave 77,770
standard cells, 12,620 um2 and a worst slack of -69.6 ps at SS.

Outline
-------

The floorplan step sized the outline from the first netlist: each row count from 630 to 670 gives a 3:2 die whose
core width is rounded to the site grid, and the one nearest 52% was taken. The die is 266.112 x 177.390 um
(47,205.6 um2, ratio 1.5002), the core 265.032 x 176.310 um, and the netlist filled 52.07% of it. The outline was
then fixed in the derivative's settings, and the netlist of commit 452d2d4 fills 52.05%. The trial synthesis area
gave about 266 x 178 um, and synthesis's Liberty area about 264.7 x 176.9 um, which is not 3:2 (row L4). The west
strip comes out at 64.7 um, against 58.7 um in release 1.x.

Placement
---------

========================================= =================== =================== ===================
Figure                                     b631c89, release     b631c89, setup       452d2d4, setup
                                           1.x's placement      repaired at          repaired at
                                                                placement            placement
========================================= =================== =================== ===================
core_clk WNS at SS (ideal clocks)          -264.2 ps            -23.8 ps             +33.7 ps
core_clk failing endpoints                 13                   1                    0
pclk WNS                                   +202.9 ps            +180.0 ps            +215.1 ps
Cells after placement                      87,764               87,701               87,630
========================================= =================== =================== ===================

With release 1.x's placement, which repairs slew, capacitance and fanout but leaves setup to the repair after the
clock tree, the worst paths ran from the core reset synchronizer to PREAMBLE_LEN's core copy (24 cells, 22 of them buffers
and inverters along the reset net, four of which take 100 to 200 ps each on long wires), and from that register to
the interleaver's preamble count ``lead`` (11 to 15 cells). Release 1.0 showed -325 ps at the
same point, on other paths, and met timing after the tree. None of these paths grows with D, and no RTL change was
needed for them. The derivative's placement repairs setup before the tree instead (``place_repair_setup``), so that
placed timing is judged on the logic: -23.8 ps, within the 47 ps (5% of the period) that the placement is held to,
and +33.7 ps on the final RTL.

Clock tree and routing
----------------------

The clock tree stage built release 1.x's trunk with release 1.2's rule, a 32 nm wire with 96 nm spacing on M6 and
M7. 17,373 core_clk flops, 96.7% of them behind the regional gates and 573 on the always-on branch. The deferred-
merge taps put the far pair 76.2 um from the mux, and the gates arrived at 107.7 to 110.7 ps on global routes. The
router wrote 0 um of the ruled wire as taper, with no warning that it dropped or tapered a rule (make
trunk-eco-route-log on the route log), and the trunk check found the trunk on 68.2 um of M6 and 9.4 um of M7 with
no other shape within 96 nm.

================================ ============= ============= ============= =============
Stage (commit 452d2d4)            Setup SS      Hold SS       Hold FF       DRC markers
================================ ============= ============= ============= =============
Clock tree (global routes)        +45.8 ps      +11.9 ps      n/a           n/a
Route, extracted                  +94.4 ps      +26.2 ps      +3.6 ps       0
After the ECO stages              +94.6 ps      +26.2 ps      +8.2 ps       0
================================ ============= ============= ============= =============

The final layout holds 99,430 cells (22,968 flops), 28% over the synthesized count as in release 1.0 (70,088 to
89,683), below the specification's 100,000 cells. The equivalence proof of the placed netlist (21 s) and of the
final netlist (30 s) with the derivative's RTL passed.

Not run in this record
----------------------

Sign-off, the clock report on the extracted layout, the scan and four-state simulations, idle power and the views
are in the sign-off records of release 2.0. The first trial routed layout, on the RTL of commit b631c89, was not
signed off.
