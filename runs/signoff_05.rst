First sign-off pass
===================

Run signoff_05 rebuilt commit 9de0d34 from a clean clone (``make handoff``, 3.5 minutes on eight threads), ran
``signoff run signoff/ingot_rtmr.toml --record`` on it (about 17 minutes), and then the project's checks as
``make signoff`` runs them. Run signoff_06 replaced its record in runs/signoff.csv. The commit adds the second
functional ECO round of run signoff_04, which cleared the last slew miss. ``make bumps`` on the clean build wrote
the committed signoff/ingot_rtmr.bumps.toml unchanged.

::

    PASS  electrical   13 of 13 items passed, 419 s
    PASS  slack        42 of 42 items passed, 426 s
    PASS  ir           2 of 2 items passed, 837 s
    SIGNOFF PASS ingot_rtmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply are lock (the clone had no locked copies beside it; CI runs it on every landing),
frozen, rebuilt and faults (the configuration lists none), levels (the block is flat), antenna (the kit has no
antenna rules) and record (the run wrote runs/signoff.csv).

=================================== ============================== ==========================
Figure                              signoff_05                     Limit
=================================== ============================== ==========================
Setup, func, SS                     +90.0 ps                       0 ps
Setup, shift, SS                    +4.23 ns                       0 ps
Hold, func and shift, SS / TT / FF  +22.8 / +12.5 / +7.7 ps        0 ps
Static drop, VDD / VSS              1.97% (13.8 mV) / 1.76%        3%
Power, TT workload window           120.8 mW                       none
Cells                               69,746 logic, 89,212 placed    100,000
Router markers, DRC, LVS            0, pass, pass                  none, pass, pass
Coverage, lines / branches          98.9% / 97.1%                  90%
Mutants caught, all / control       29 of 30 / 20 of 20            85% / 70%
=================================== ============================== ==========================

The project's checks on the same layout:

=================================== ============================== ==========================
Figure                              Measured                       Limit
=================================== ============================== ==========================
core_clk insertion, SS / TT / FF    343.3 / 267.4 / 227.5 ps       350 ps
core_clk skew, SS / TT / FF         78.4 / 58.4 / 50.1 ps          80 ps
Gates from the port, SS             82.4 to 82.9 ps, spread 0.5    120 ps, 15 ps
pclk insertion and skew, SS         263.0 ps, 16.7 ps              350 ps, 80 ps
core_clk flops behind the gates     96.4% (14,743 of 15,301)       90%
SLVT share                          3.86% of 89,212 cells          25%
Outline, starting utilization       1.5003, 51.88%                 3:2, 52%
Idle power, TT                      13.89% (6.82 of 49.10 mW)      15%
Final netlist against the RTL       EQUIVALENT in 15 s             proof
Scan shift, four-state check        pass, pass                     pass
=================================== ============================== ==========================

The clock figures read the final SPEF. The SRAM views are typical only, so paths and power that touch the macros
are estimates, as is the idle-power figure.

Weak points: core_clk skew at SS has 1.6 ps to spare, and the SRAM clock pins are its earliest sinks (run
signoff_04 gives the cause). Setup at SS fell from +118.9 ps in run signoff_02 to +90.0 ps here, and the worst
path was not traced to a cause.
