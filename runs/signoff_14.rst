Sign-off of releases 1.0 to 2.0 from one checkout
=================================================

Run signoff_14 worked on a clean clone of commit 559b791 beside the locked limits, with ``make signoff THREADS=4``
and no sign-off flags, so every release's record was compared. The target built and signed off each release in
turn, and ran the project's checks on each layout. The whole run took about 2 hours 41 minutes (from 06:10 to
08:51 by the machine's clock) and ended with no failed step:

1. Release 1.0 rebuilt from the RTL to GDS and views: SIGNOFF PASS with 30 checks passed and the record compared
   (25 of 25), then every project check on its layout (idle power 13.80%, Vt mix 6.29% of 89,683 cells).
2. The release 1.1 ECO on that database: SIGNOFF PASS with 31 checks passed, the frozen check judged and the record
   compared (25 of 25), then every project check on its layout (idle power 13.88%).
3. The release 1.2 trunk rule ECO on release 1.1's database: SIGNOFF PASS with 31 checks passed and the record
   compared (25 of 25), then every project check on its layout.
4. Release 2.0 from its own RTL (release 1.1's patch and its own) to GDS and views on its fixed outline::

       PASS  lock         3 of 3 items passed, 2 s
       PASS  rebuilt      6 of 6 items passed, 3 s
       PASS  size         2 of 2 items passed, 33 s
       PASS  placement    4 of 4 items passed, 52 s
       PASS  bench        18 of 18 items passed, 97 s
       PASS  coverage     3 of 3 items passed, 171 s
       PASS  equiv        6 of 6 items passed, 184 s
       PASS  mutants      2 of 2 items passed, 322 s
       PASS  lvs          7 of 7 items passed, 380 s
       PASS  slack        42 of 42 items passed, 475 s
       PASS  gatesim      24 of 24 items passed, 603 s
       PASS  drc          3 of 3 items passed, 740 s
       PASS  ir           2 of 2 items passed, 878 s
       PASS  routing      5 of 5 items passed, 887 s
       PASS  clocks       16 of 16 items passed, 1183 s
       PASS  goals        3 of 3 items passed, 0 s
       PASS  record       26 of 26 items passed, 0 s
       SIGNOFF PASS ingot_rtmr_d48: 30 passed; not applicable: frozen, antenna, levels, faults

   (the excerpt leaves out the other 13 checks, each PASS), then ``make d48-checks``, every one passing: the
   equivalence proof of the final netlist with the derivative's RTL (EQUIVALENT in 19 s), the clock report at SS,
   TT and FF, the router log (no rule tapered or dropped) and the trunk check (0 spacing violations, 68.212 um of
   the ruled wire on M6 and 9.408 um on M7), the scan shift through all 16 chains (1,773 cycles) and the
   four-state check on the final netlist, the read-back of the views, the shift-model check (no model slack better
   than the flow's by more than 0.5 ps at SS and FF), Vt mix, outline and idle power.

The final DEFs of releases 1.0, 1.1 and 1.2 that this run built are byte for byte those of their releases (SHA-256
7a074859..., 1fc339ad... and af10b6bc...). Release 2.0's sign-off compared its 26 figures with the record of run
signoff_13 and passed (26 of 26), and its views in views/release_2.0 equal the ones it rebuilt.

=================================== ============================== ==============
Figure of release 2.0               signoff_14 (559b791)           Limit
=================================== ============================== ==============
Die, width x height, area           266.112 x 177.390 um, 47,206   3:2, 52%
                                    um2 (1.5002, 52.05%)
Cells, synthesized / final          77,770 / 99,430                150,000 synth.
Setup, func, SS                     +95.5 ps                       0 ps
Hold, func and shift, FF            +8.2 ps                        0 ps
Power, TT workload window           124.9 mW                       none
Burst corrected                     192 bytes                      192 or more
Hunt lock, align_worst              1.6859e+05 cycles              168,913
RX start margin, ppm runs           3.141 ns                       3.1 ns
TX FIFO peak                        45 of 48                       48
core_clk insertion, SS / TT / FF    336.1 / 268.7 / 237.0 ps       350 ps
core_clk skew, SS / TT / FF         57.2 / 46.6 / 43.4 ps          80 ps
pclk insertion and skew, SS         251.3 ps, 17.8 ps              350 ps, 80 ps
Gate spread, SS / TT / FF           1.4 / 1.5 / 1.6 ps             15 ps
SLVT share                          4.61% of 99,430 cells          25%
Idle power, TT                      12.74%                         15%
=================================== ============================== ==============

The power, IR and idle-power figures rest on the typical-only SRAM views and are estimates. The hunt figure is as the
sign-off prints it, rounded; run signoff_13's bench read 168,588 cycles, and the record check passed on it.

What was not run: ``signoff run --release`` for release 2.0, which waits for its outline to join the locked limits
as a die-area goal; the project's checks read each layout once, at the corners named above, and no other seed of
the bench was run than the sign-off's own.
