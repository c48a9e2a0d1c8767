First routing of the clock tree database
========================================

The routing stage (``make route``, commit a2d7369) was run on the clock tree database that the clock tree stage had
written to build/flow at the time (4a7054b). Timing comes from one session with both corners loaded: SS (0.63 V,
100 C) for setup and FF for hold, with the derates and uncertainties of the functional constraints. The SRAM views
are typical only, so every figure at an SRAM pin is an estimate.

Before the clock tree database existed, the scripts were developed on a stand-in tree (a plain
``clock_tree_synthesis`` on a copy of the placed database, never committed). That stand-in went through every stage
to a GDS, and sign-off's ``--only slack,electrical`` on its final DEF passed slack (setup +21.6 ps, hold +2.8 ps)
and failed one electrical item::

    fail port_buffers: 24 ports meet logic with no buffer or pad between: pipe_rx_elec_idle, pipe_rx_valid,
         ring_in_data[0], ring_in_data[16], ring_in_data[17] and 19 more

No stage of the flow buffers ports. A count of the ports whose net reaches any cell other than a buffer or an
inverter (clock roots and the case-analysis test controls left out) gave exactly these 24 ports on the stand-in.

Congestion and detailed routing
-------------------------------

Global routing with adjustments of 0.40 on M2, 0.30 on M3 and 0.20 on M4 to M7 used 18.8% of the resources. The
first routes overflowed on 3,200 gcell edges and two extra rounds cleared them::

    [INFO GRT-9038] Overflow of the first routes: 4687 tracks on 3200 gcell edges, 1368 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9011] Tightest area (181.3, 92.3) (183.5, 94.6) um: 91% of what detailed routing can fill

The tightest gcell lies at the pin edge of interleave bank 1 (x = 177.2 um), at the mouth of an SRAM channel,
where placement had shown 92%. Detailed routing ended with no violation after eight rounds, and the checker's
fresh pass (``detailed_route -check_only``) found no marker. ASAP7 has no antenna rules, and check_antennas found
nothing.

Timing
------

============================== ============ ============= ============
Figure                          Global       Repaired on   Extracted
                                route        global routes
============================== ============ ============= ============
SS setup, core_clk WNS (ps)     +12.1        +11.1         -15.3
SS setup, pclk WNS (ps)         +112.3       +112.4        +116.7
SS hold, worst (ps)             -15.4        +20.3         +17.4
FF hold, core_clk WNS (ps)      -40.0        +10.0         +2.0
FF hold, failing endpoints      1,722        0             0
============================== ============ ============= ============

The clock tree stage repairs hold at SS only, so the 1,722 FF hold misses were expected. Repair on the global
routes added 1,173 hold buffers in three passes.

The one setup miss after extraction ends at ``u_interleaver.g_bank[1].u_sram.u_macro/ce_in``. It had 11.1 ps at
global route and read 26 ps worse on extracted wires. The long net to the SRAM pin is what the estimate undercounts.

Changes for the next run
------------------------

- Each port whose net reaches logic other than a buffer or an inverter gets a BUFx2 at its pin before global
  routing. The clock roots, scan_mode and scan_en are left out, because case analysis holds the last two in both
  modes.
- Setup repair on the global routes keeps 30 ps in hand instead of 10, to cover the 26 ps lost at extraction.

Not checked: the cell count and area of this run were not recorded. The port rule was compared with sign-off only
on the stand-in.
