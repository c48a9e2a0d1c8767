Trunk rule ECO of release 1.2
=============================

Run trunk_01 gave the core_clk trunk a spacing rule on release 1.1's final database (commit 67da7ec, run signoff_10)
and judged four rules on global routes. The scripts are eco/trunk_rule.tcl, eco/trunk_judge.tcl and
eco/trunk_table.py, run by ``make trunk-eco-layout`` (flow/stages/trunk_eco.mk) on four threads. Each trial ran in a
folder of its own with ``TRUNK_ECO=build/trunk_trial_SPACING TRUNK_SPACING=SPACING``, and the kept layout with the
defaults in build/trunk_eco. The layout of a trial takes under two minutes: 3 s of global routing, 6 s of detailed
routing, 25 s for the 18 timing sessions of each judgement (one corner and mode a session) and a minute of
extraction.

How the rule is judged
----------------------

Before detailed routing the trunk is timed on its global route, with every other net on release 1.1's extraction,
in func and shift at SS, TT and FF. The same trunk routed globally without any rule is timed the same way, and the
difference is added to release 1.1's extracted figures. The route stops if the expected hold of the paths from the
regions to the always-on branch, the other way, at the fiber inputs or over the whole design falls below 0 ps, or a
gate leaves 120 ps or the spread 15 ps at SS. After detailed routing the routed wires are extracted as sign-off
extracts them, and the same figures are judged again before the final database is written.

Trials
------

All figures are in ps, at FF in func unless named. "Gates" is the change of the four gate arrivals against release
1.1, and the hold is that of the paths from the regions to the always-on branch (6.4 ps in release 1.1).

===================== ================================== ================================ ==========================
Trial                 Global routes                      Detailed route                   Outcome
===================== ================================== ================================ ==========================
released rule (64 nm  gates -10.8 to -9.9, hold -2.0     76 um written as taper, with     stopped at the judgement
width and spacing)    (func and shift), fiber inputs     the router's taper warnings;
                      -8.0                               no neighbour moved
96 nm                 gates -1.2 to -1.0 against the     3 signal nets moved, no clock    kept
                      trunk without a rule; expected     net; 0 DRC markers, 0 antenna
                      hold 5.5 (shift 5.4)               violations, one ring opened
160 nm                expected hold 5.2; 25 um of        trunk on M4 for 20 um, 12        stopped: a held clock net
                      neighbours inside the rule         signal nets and the host tree    moved
                                                         net clknet_3_0_0__022096_ moved
224 nm                expected hold 5.2; 51 um of        not run                          dropped, as 160 nm
                      neighbours inside the rule
===================== ================================== ================================ ==========================

The released rule is priced on global routes at its 64 nm width, which the extraction would never see, and the
gates come out 10 ps early, the failure that row G1 of *Ingot-RTMR design review* foresees. Its route log is the
failing case of the router log check (tools/logs/trunk_route_released_rule.txt).

The first version of the judgement compared the rule's global route with release 1.1's extracted trunk, and the
reading of the change showed that the 1 ps that it found was the estimator's own offset (row H2). With the plain
trunk as baseline the rule still reads 1.0 to 1.2 ps earlier on global routes, because the estimate gives a plain
wire neighbours at the least spacing. The extracted route shows the opposite sign, as the table below gives,
because release 1.1's trunk already had its neighbours 96 nm away and the new route takes one more jog. The global
judgement is therefore a coarse screen for a rule that changes the wire's width or its layers, and the extracted
judgement decides.

Release 1.2 against release 1.1
-------------------------------

Extracted figures of build/trunk_eco (the kept 96 nm layout), from the timing sessions of the judgement, in ps:

=========================================== ======== ======== ======== ======== ======== ========
Figure                                      1.1 SS   1.2 SS   1.1 TT   1.2 TT   1.1 FF   1.2 FF
=========================================== ======== ======== ======== ======== ======== ========
host gate                                   94.6     95.1     78.9     79.4     71.8     72.3
interleave gate                             91.7     91.8     75.8     75.8     68.4     68.5
decoder gate                                94.8     95.2     79.0     79.5     71.9     72.5
gate spread                                 3.1      3.4      3.2      3.7      3.5      4.0
hold, regions to always-on, func            13.7     14.1     8.8      9.2      6.4      6.8
hold, always-on to regions, func            96.6     96.5     57.4     57.4     34.6     34.6
hold, regions to always-on, shift           13.7     14.0     8.8      9.2      6.3      6.7
hold at the fiber inputs, func              61.7     62.1     35.0     35.1     18.1     18.7
worst hold, func                            13.7     14.1     8.8      9.2      6.4      6.4
=========================================== ======== ======== ======== ======== ======== ========

The gates arrive 0.0 to 0.6 ps later, because the new route moves the far pair's M6 run one track down and joins it
with an M7 jog at x = 191.4 um, and each region's leaves move with its gate. Hold between the regions and the
always-on branch gains as much, and the fiber inputs, whose reference register is regional, gain 0.1 to 0.6 ps, as
row G4 foresees. The worst hold at FF stays 6.4 ps, now at u_ring_node.latency_max[5] on the always-on branch,
which the change does not touch. The trunk has 74.6 um of wire on M6 and 1.8 um on M7 (75.2 and 1.7 um in 1.1).

Neighbours
----------

The trunk and three signal nets were routed again: _021960_ and net8056, whose end pieces stood 32 nm from the
trunk, and _025886_. The estimate made before the layout step named four nets, the trunk, _021960_, net8056 and
_014472_, whose 12 nm overlap with a trunk corner did not need to move. None of the other 2,086 clock nets moved.
Every one of them is marked dont-touch, which the router does not take as a wall (the 160 nm trial moved one), so
the route step compares each net's wire with its state before the route and stops on a moved clock net; the trunk
check then compares every clock net with release 1.1's final database (``make trunk-check``: 2,087 clock nets
compared, 0 changed, 0 spacing violations).

The router closed one ring on the trunk, through the deinterleave gate's clock pin: it landed the pin on its M2
rail and also, through a via, on its M1, which the cell joins to the rail. The route step takes that via out by
writing the trunk's wire again without it, after which the wiring check finds no fault and the router's check no
marker. The router log of the kept layout reports 0 um of rule wire written as taper and no taper warning.

The always-on leaf of release 1.1
---------------------------------

In release 1.1 the latest always-on register is u_ring_node.event_hold[2] at 331.3 ps at SS, against 299.3 ps for
release 1.0's latest always-on register. The cause is the ECO's placement, not its route. The new leaf buffer
eco11_clock_0 drives 11 registers in two groups 70 um apart, five event_hold and two event_pending flops near
(52.5, 136) um and four flops beside the 1.0 event toggles near (110, 86.5) um, and stands between them at (81.3,
86.5) um. It is fed from clknet_4_2__f__022045_, whose other loads sit near (35 to 46, 137 to 150) um, so that
parent net grew from 24.4 to 111.2 um and made release 1.0's leaves on it about 10 ps later (308 to 309 ps). Both
nets are routed within 2 to 7% of their half-perimeter (111.2 um against 108.9, 125.0 against 117.1), so routing
them again cannot shorten them, and a metal-only change cannot move or add the buffer. The figure stays in release
1.2 and is listed in doc/integration.rst, 17 ps under the insertion limit.

What was not checked
--------------------

- Trials at 160 and 224 nm were not extracted. The 224 nm trial was not routed in detail.
- The global-route judgement cannot see the coupling of the moved neighbours, whose wires keep release 1.1's
  extraction until the extracted judgement.
- The spacing check measures gaps between rectangles and applies no end-of-line or parallel-run rule of the LEF.
