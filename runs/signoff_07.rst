Sign-off with the core_clk trunk
================================

Run signoff_07 judges the layout of run cts_04 (commit d25fff5), in which the four regional gates hang on a routed
M6 and M7 trunk at the two tap points from deferred-merge embedding, the far pair short of its merge point. The
commit was rebuilt from a clean clone (``make handoff``, eight threads), and
``signoff run signoff/ingot_rtmr.toml --record`` ran on it (17 minutes), then the project's checks as
``make signoff`` runs them::

    PASS  electrical   13 of 13 items passed, 545 s
    PASS  slack        42 of 42 items passed, 552 s
    PASS  ir           2 of 2 items passed, 999 s
    SIGNOFF PASS ingot_rtmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply are lock (the clone had no locked copies beside it; CI runs it on every landing),
frozen, rebuilt and faults (the configuration lists none), levels (the block is flat), antenna (the kit has no
antenna rules) and record (this run wrote runs/signoff.csv).

=================================== ============================== ============================== ==============
Figure                              signoff_06                     signoff_07                     Limit
=================================== ============================== ============================== ==============
Setup, func, SS                     +57.3 ps                       +95.6 ps                       0 ps
Setup, shift, SS                    +4.22 ns                       +4.14 ns                       0 ps
Hold, func and shift, SS / TT / FF  +19.1 / +13.1 / +7.9 ps        +23.0 / +13.6 / +1.0 ps        0 ps
Static drop, VDD / VSS              1.97% / 1.76%                  1.97% (13.8 mV) / 1.76%        3%
Power, TT workload window           120.7 mW                       121.4 mW                       none
Cells, logic / placed               69,746 / 89,322                69,746 / 90,666                100,000
Wire length                         583,328 um                     609,178 um                     none
core_clk insertion, SS              344.7 ps                       340.4 ps                       350 ps
core_clk skew, SS / TT / FF         61.2 / 47.5 / 42.9 ps          59.8 / 59.4 / 61.1 ps          80 ps
Gates from the port, SS             82.3 to 82.8 ps                92.6 to 95.7 ps                120 ps
Gate arrival spread, SS             0.5 ps                         3.1 ps                         15 ps
pclk insertion and skew, SS         262.1 ps, 16.7 ps              261.8 ps, 15.6 ps              350, 80 ps
SLVT share                          3.29%                          5.23%                          25%
Idle power, TT                      13.86% (6.80 of 49.06 mW)      13.59% (6.75 of 49.64 mW)      15%
=================================== ============================== ============================== ==============

The final netlist was proved EQUIVALENT to the RTL in 17 s, all 16 chains shift (1,585 cycles), and no control
output is unknown after reset. Outline 1.5003, starting utilization 51.88%, and 14,743 of 15,301 core_clk flops
(96.4%) behind the regional gates. Port registers stay within 18.9 ps of the mean core_clk arrival at SS, against
47.1 ps.

Hold at FF is thin. Sign-off's worst is +1.0 ps, from ``u_interleaver.enc_q[18]`` to the write data of interleave
SRAM 1, where the flow's fast-corner view read its worst SRAM write data path at +7.6 ps. The flow's hold repair
keeps 8 ps in hand, so sign-off reads these SRAM inputs about 7 ps worse than the flow does. The cause was not
traced. The SRAM views are typical only, so every figure that touches them, this one included, is an estimate, as is
the idle-power figure.

The SLVT share rose from 3.29% to 5.23% and the placed cells by 1,344. The SLVT gates and mux account for about 200
cells. The rest was not broken down by stage.
