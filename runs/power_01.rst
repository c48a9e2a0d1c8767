Release 2.1 layout trials
=========================

These runs took release 2.1 (commit 6b768aa and the flow changes after it) from its RTL to a routed layout, and
decided the recover round, the pin places and the placement density. Each ran ``make d48-power-layout THREADS=4``
or its stages, except trial recover_01, which ran the recover round on release 2.0's routed design.

Trial recover_01: the repair's aim
----------------------------------

On release 2.0's routed design, ``repair_timing -recover_power 100 -setup_margin 30`` changed 6,451 cells and ended
at 29.6 ps against its own aim of 30 ps, and then took every change back ("it cost slack"). With the aim at 35 ps it
ended at 35.1 ps and kept 6,997 changes; the round's own check took back 75 changes on 27 ends under 30 ps, and the
extracted result read +36.9 ps at SS. The round therefore aims 5 ps above its 30 ps bound.

Judgement after the tree: levers 1 and 2 on the project's figures
-----------------------------------------------------------------

On the first 2.1 layout with the corner turn, decoder and ring node gates (no RX write word gate yet), the
idle-power script on the clock tree stage's netlist, against release 2.0's clock tree stage on the same script:

================================== ================ ================
Figure (mW, TT)                     Release 2.0      Release 2.1
================================== ================ ================
Sustained, sequential               25.37            20.41
Sustained, combinational            18.66            15.39
Sustained, clock                    8.11             6.45
Sustained, standard cells           52.13            42.25 (-19.0%)
Idle, standard cells                6.64             6.65
Idle over sustained                 12.74%           15.73% (FAIL)
================================== ================ ================

The cut under load was as estimated (run power_baseline), and the idle figure did not fall: the ring node's
registers gave 0.19 mW, and the pclk trees of the two adapters, built again, took 0.22 mW more. The idle check
failed, as the budget had foreseen. The RX write word, which loaded the PIPE data in every pclk cycle in L1 and
drove the D pins of the RX FIFO's 4,128 storage flops, then got its load condition as an enable and a gate
(d48_power/rtl.patch, Write word).

Trials power_01 and power_02: sizes in the recover round
--------------------------------------------------------

With sizes and buffers allowed, the recover round changed 6,117 cells (506 sized up, 2,058 down, 3,553 thresholds)
and added 17 buffers. The router's pass over the 3,327 nets that it took apart ended with no violation, and its
check of the whole design then found 15 (power_01, cells allowed to move) and 25 (power_02, cells held in place)
shorts and spacing faults on M1, between nets routed again and cells or clock wires that kept theirs. Routing the
named nets and the nets of the named cells once more, three times, left the same 25 in the same places. A round of
thresholds alone (``-sequence vt_swap``) changed 2,067 cells, routed 5,213 nets again and left no marker, with the
setup slack at SS at +70.2 ps after extraction. Downsizing is therefore not done.

Trial power_06: thresholds by the stage itself
----------------------------------------------

On the layout of trial power_05 (density 0.58) the same round of thresholds alone changed nothing: the resizer
tried two steps and took both back, since a change of threshold saves no area. The stage now swaps thresholds
itself. In rounds from 200 ps of slack down to 35 ps it moves each LVT or SLVT logic cell whose outputs keep that
slack at SS to the next slower threshold, and takes back every change on a path that ends under 30 ps::

    recover: 2377 clock network cells and 367 enable path cells kept
    recover: 4584 LVT and SLVT logic cells to try
    recover: cells with 200 ps or more, 1938 swapped, 0 taken back
    recover: cells with 150 ps or more, 2210 swapped, 90 taken back
    recover: cells with 35 ps or more, 200 swapped, 281 taken back
    recover: 1714 cells L to R
    recover: 2584 cells SL to L
    recover: 0 clock network cells changed

Trials power_03 to power_05: pins and density
---------------------------------------------

The first layouts placed the pins afresh, and 602 of the 634 signal pins came out elsewhere than in release 2.0's
abstract. The floorplan now places every pin at its place in views/release_2.0/ingot_rtmr_d48.lef (634 of 634).
On those pins, at release 2.0's placement density of 0.62, global routing left 7 horizontal edges one or two
tracks over, all between x = 97 and 111 um and y = 84 and 91 um, under the deinterleave bank (power_03). More
capacity on M4 to M7 (adjustment 0.15 for 0.20) still left 5. Lower densities, on global routes at the tree stage:

============ ========== ====================================== ==============
Density      Overflow   core_clk leaves on global routes (ps)  Trial
============ ========== ====================================== ==============
0.62         7 edges    270.3 to 342.8                         power_03
0.60         0          289.2 to 351.9                         power_05
0.58         0          279.5 to 342.4                         power_05
0.56         0          335.1 to 393.4                         power_04
============ ========== ====================================== ==============

At 0.56 the deinterleave region spread and its leaves came out 50 ps later. The layout takes 0.58.

Trials size_01 and size_02: sizes on the global routes
------------------------------------------------------

Sizes changed on the routed design left M1 faults that the router did not clear (trials power_01 and power_02), so
the size recovery moved ahead of detailed routing: the routing stage, after its setup and hold repair on the global
routes, runs ``repair_timing -recover_power 100 -setup_margin 60 -skip_vt_swap`` with the clock networks, the gates'
enable paths and the flops kept (flow/recover_keep.tcl, the same set as the threshold round's), and detailed routing
then routes every net afresh. The margin is 30 ps above the threshold round's, because the SRAM enable path read 26
ps worse once extracted than on the global routes. ``make d48-power-layout THREADS=8`` at commit 49236dc
(size_01)::

    recover: 2377 clock network cells and 367 enable path cells kept
    [INFO RSZ-0059] Removed 417 buffers.
    [INFO RSZ-0040] Inserted 207 buffers.
    [INFO RSZ-0051] Resized 1557 instances: 646 up, 0 up match, 911 down, 0 VT
    route: size recovery: 1520 cells resized, 325 added, 623 removed, 0 clock network cells changed
    route: sizes recovered: ss setup all       WNS      76.8 ps  u_encoder.remainder_b[14]$_DFFE_PP_/D
    route: sizes recovered: ff hold  all       WNS      10.0 ps  u_tx_adapter.u_fifo.g_entry[40].word[5]$_DFF_P_/SI
    route: 0 router DRC markers

The recovery also rebuilt 99 cones of logic, which the equivalence check of the final netlist then proved. Setup
at SS on the global routes read 76.9 ps after the repair (89.3 ps on the layout of run signoff_16), hold at SS and
FF did not move, and the cell area fell by 0.1%. The threshold round after routing then took 1,636 cells from LVT
to RVT and 2,406 from SLVT to LVT (1,714 and 2,584 on signoff_16's layout), with no clock-network cell changed.
``signoff run signoff/ingot_rtmr_d48_power.toml --only power -j 8`` on the result, in its own folder (the power
check took 535 s), read 115.37 mW with the macros at 71.08 mW: 44.29 mW of standard cells against 44.59 mW on
signoff_16's layout.

The whole sign-off on that layout, run signoff_17, then failed one item of 13 in its electrical check: the
recovery had taken out the buffers that the routing stage puts between three ports and their logic
(ring_node_id[2], scan_in[12] and scan_in[15]). The recovery now also keeps every cell on a port's net (649
cells). Trial size_02, at the commit that adds this::

    route: size recovery keeps 649 cells on the ports' nets
    [INFO RSZ-0059] Removed 411 buffers.
    [INFO RSZ-0040] Inserted 204 buffers.
    [INFO RSZ-0051] Resized 1554 instances: 650 up, 0 up match, 904 down, 0 VT
    route: size recovery: 1519 cells resized, 322 added, 617 removed, 0 clock network cells changed
    route: sizes recovered: ss setup all       WNS      76.8 ps  u_encoder.remainder_b[14]$_DFFE_PP_/D

Run signoff_18 signed off that layout.
