Clock port buffers, case-held nets and the overflow check
=========================================================

Two runs of ``make handoff`` followed run route_02, each on the clock tree database that build/flow held when it
started. The clock tree stage was rewritten in between (a845384 for run A, dbbd112 for run B), so the two runs do
not compare one change at a time. Timing is from the views stage on extracted wires, one corner a session. SRAM
figures are estimates.

Run A (commit 8e7d281)
----------------------

The three functional clock ports got a BUFx12f tree buffer, the case-held nets of scan_en and scan_mode were
repaired (``repair_design -case_ports``) and the HB delay cells were freed for hold repair. Hold repair still added
13,368 buffers at the fast corner, and the block ended at 92,409 logic cells.

Global routing left one overflowed edge, which the script did not catch then::

    M7              891216        128318           14.40%             0 /  1 /  1
    [INFO GRT-9011] Tightest area (231.4, 169.9) (233.7, 172.1) um: 100% of what detailed routing can fill

The router accepts a route with a few overflowed edges and ends without an error, so the script now reads the
total from the final congestion table and stops on any. Global routing also runs up to 100 rounds (which turns the
early end off). ``make check-route-bad`` shows the stop on a band of M6 obstructions::

    route: global route overflow 20 (largest horizontal 2, largest vertical 1)
    Error: route.tcl, 90 route: global routing left 20 overflowed edges

Sign-off on the final DEF passed port_buffers, and the slew item turned to the flops' SE pins::

    fail slew/func/SS: 48 pins over; worst u_interleaver.shift_column_2[0]$_DFF_P_/SE 0.3469 ns (at most 0.32)
    figures: period_ns=0.94118 setup_slack_ns=0.056891 hold_slack_ns=-0.39006

The repair had buffered the scan_en tree to the 0.32 ns limit on its own estimate, and sign-off read up to 0.347 ns.
Both repairs now keep a 20% slew margin.

Run B (commit 9301651)
----------------------

============================== ============ ============
Figure                          Run A        Run B
============================== ============ ============
Port buffers                    60           61
Global overflow, final          1            0
Tightest gcell                  100%         101%
Router DRC markers              0            0
Hold buffers, routing stage     13,433       12,559
SS setup, core_clk WNS (ps)     +55.9        +118.7
SS setup, pclk WNS (ps)         +140.6       +185.6
SS hold, worst (ps)             +28.0        +7.7
FF hold, worst (ps)             +8.1         +5.4
Shift hold at SS, worst (ps)    -387.1       -391.7
Shift hold at FF, worst (ps)    -222.4       -222.0
Logic cells                     92,409       91,383
Flops                           20,891       20,891
Logic area (um2)                14,885.3     14,745.0
============================== ============ ============

In run B the tightest gcell came back to the mouth of the channel beside interleave bank 1, at (177.8, 91.2) um.
"101%" is the router's estimate of what detailed routing can fill there, and the congestion table shows no
overflow.

Hold repair on the fast corner is most of the growth from the clock tree database to the routed one (78,875 to
92,387 cells in run A). The clock tree stage repairs hold at SS only, and 10,291 endpoints were under the 10 ps
margin at FF in run B. The margin could come down to about 5 ps, since extraction moved the worst FF hold slack by
2 to 9 ps, but that was not tried.

Sign-off on run B's final DEF read setup at +134.2 ps and failed two functional items besides the shift ones::

    fail hold/func/FF: -0.000253 ns, fiber_rx_data[117] to fiber_stage1_data[117]$_DFF_P_/D; 1 of 42899 miss
    fail slew/func/SS: 14 pins over; worst rebuffer458/A 0.3259 ns (at most 0.32)

The 14 pins are again on the scan_en tree. The timer gives a net that case analysis holds constant no slew, so
neither the repair's margin nor the flow's limit report saw them. The next run lifts the case analysis from scan_en
and scan_mode while repair_design runs, and the ECO keeps 8 ps of hold in hand for the fiber input, which this
flow read at +5.4 ps or better.

Open
----

Shift-mode hold, removal and output hold still fail by up to 0.39 ns at SS, for the reasons in run route_02. The
drc, lvs, routing and antenna groups of sign-off were not run.
