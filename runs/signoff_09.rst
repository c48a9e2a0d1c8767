Sign-off of release 1.0 on the fixed outline, with the lock in place
====================================================================

Run signoff_09 rebuilt commit be4ea2b from a clean clone that stands beside the locked limits, so that
``signoff lock`` compares the project's copies with them. ``make signoff THREADS=8`` built the flow to GDS and the
views, then ran the project's checks on the same layout: the equivalence proof of the final netlist, the clock
report at SS, TT and FF on the final SPEF, the scan shift through all 16 chains, the four-state check, the read-back
of the views, and the Vt mix, outline and idle-power checks. All of them passed. The sign-off itself ran as
``signoff run signoff/ingot_rtmr.toml --record`` and then ``--release``, because the command refuses the two
flags in one run (make signoff's own sign-off step stopped with that message, so the target returned 2).

The recording run ends in SIGNOFF PASS, with the lock, the die-area goal and the comparison of the committed views
judged for the first time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        42 of 42 items passed, 428 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ingot_rtmr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The checks that do not apply are those of a flat block with no ECO (frozen, levels), of a kit without antenna rules,
of a project that lists no faults of its own, and, in a recording run, the comparison with the record. The
release run that followed is recorded in runs/release_1.0.rst.

Compared with run signoff_08 the flow now extracts as sign-off does and drives the SRAM clock pins differently
(run extract_01), the outline is fixed, and the bench has twelve runs with the cases of the closure work. The RTL
is unchanged since commit 19b172d.

=================================== ============================== ============================== ==============
Figure                              signoff_08                     signoff_09                     Limit
=================================== ============================== ============================== ==============
Setup, func, SS                     +95.6 ps                       +135.0 ps                      0 ps
Setup, shift, SS                    +4.14 ns                       +4.24 ns                       0 ps
Hold, func and shift, SS / TT / FF  +23.0 / +14.4 / +4.9 ps        +24.0 / +14.4 / +8.1 ps        0 ps
Static drop, VDD / VSS              1.97% / 1.76%                  1.98% (13.8 mV) / 1.77%        3%
Power, TT workload window           121.4 mW                       120.9 mW                       none
Die area                            45,079.5 um2 (derived)         45,079.5 um2 (fixed)           45,079 to 45,080
Cells, logic / placed               69,746 / 90,685                69,746 / 89,683                100,000
core_clk insertion, SS              339.9 ps (router's             332.4 ps                       350 ps
                                    extraction)
core_clk skew, SS / TT / FF         59.4 / 59.1 / 60.7 ps          55.8 / 48.8 / 47.3 ps          80 ps
Gates from the port, SS             92.6 to 95.7 ps                91.7 to 94.8 ps                120 ps
Gate arrival spread, SS             3.2 ps                         3.0 ps                         15 ps
pclk insertion and skew, SS         261.8 ps, 15.6 ps              260.9 ps, 15.5 ps              350, 80 ps
SLVT share                          5.23% of 90,685 cells          6.29% of 89,683 cells          25%
Idle power, TT                      13.60%                         13.80% (6.79 of 49.24 mW)      15%
Coverage, lines / branches          98.9% / 97.1%                  98.9% / 97.1%                  90%
Mutants, all / control              29 of 30 / 20 of 20            29 of 30 / 20 of 20            26, 14
=================================== ============================== ============================== ==============

The worst hold path at FF is now a TX FIFO chain input, at +8.1 ps, the ECO's repair margin, and the flow's view
gave the same figure. The final netlist was proved EQUIVALENT to the RTL in 12 s. Figures that touch the SRAMs
rest on typical-only views and are estimates, the IR drop and the idle power among them. The one surviving mutant
is the stuck-at on the decoder's pair tag (*Ingot-RTMR design review*, row V1).
