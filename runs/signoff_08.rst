Sign-off with more hold margin at the SRAM inputs
=================================================

Run signoff_07 passed with hold at FF 1.0 ps from its limit, from ``u_interleaver.enc_q[18]`` to the write data of
interleave SRAM 1. On the same path the flow's fast-corner view read +8.4 ps. The two reports differ in the SRAM's
clock pin, which sign-off put 4.8 ps later, and in clock reconvergence pessimism (arrivals in ps, from the two hold reports)::

    flow view   clk_macro_2/Y 186.5  ->  u_macro/clk 219.9   CRPR -18.2   slack  +8.4
    sign-off    clk_macro_2/Y 189.0  ->  u_macro/clk 227.1   CRPR -19.2   slack  +1.0

The ECO rounds now give the twelve macro clock pins 16 ps of hold uncertainty, twice the clocks' own, so that hold
repair leaves the SRAM inputs about 8 ps more (commit 2067db6). The constraints themselves are unchanged. The flow's
fast-corner view then read 14.0 ps at the worst SRAM input, and setup at SS stayed at +85.1 ps.

Run signoff_08 rebuilt commit 2067db6 from a clean clone (``make handoff``, eight threads), ran
``signoff run signoff/ingot_rtmr.toml --record`` on it, then the project's checks as ``make signoff`` runs them::

    PASS  slack        42 of 42 items passed
    SIGNOFF PASS ingot_rtmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply are the same as in run signoff_07.

=================================== ============================== ============================== ==============
Figure                              signoff_07                     signoff_08                     Limit
=================================== ============================== ============================== ==============
Setup, func, SS                     +95.6 ps                       +95.6 ps                       0 ps
Setup, shift, SS                    +4.14 ns                       +4.14 ns                       0 ps
Hold, func and shift, SS / TT / FF  +23.0 / +13.6 / +1.0 ps        +23.0 / +14.4 / +4.9 ps        0 ps
Static drop, VDD / VSS              1.97% / 1.76%                  1.97% (13.8 mV) / 1.76%        3%
Power, TT workload window           121.4 mW                       121.4 mW                       none
Cells, logic / placed               69,746 / 90,666                69,746 / 90,685                100,000
core_clk insertion, SS              340.4 ps                       339.9 ps                       350 ps
core_clk skew, SS / TT / FF         59.8 / 59.4 / 61.1 ps          59.4 / 59.1 / 60.7 ps          80 ps
Gates from the port, SS             92.6 to 95.7 ps                92.6 to 95.7 ps                120 ps
Gate arrival spread, SS             3.1 ps                         3.2 ps                         15 ps
pclk insertion and skew, SS         261.8 ps, 15.6 ps              261.8 ps, 15.6 ps              350, 80 ps
SLVT share                          5.23% of 90,666 cells          5.23% of 90,685 cells          25%
Idle power, TT                      13.59%                         13.60% (6.75 of 49.64 mW)      15%
=================================== ============================== ============================== ==============

The worst hold path at FF is now ``u_deinterleaver.write_data_d[0]`` to the write data of deinterleave SRAM 2, at
+4.9 ps, where the flow's view read +14.0 ps. That SRAM's clock pin is fed from a tree buffer about 137 um away, and
sign-off reads it 9.1 ps worse, more than the 7.4 ps of the interleave SRAM that set the margin. Why sign-off's
extraction puts the SRAM clock pins later was not traced. The final netlist was proved EQUIVALENT to the RTL in 19 s,
all 16 chains shift, and no control output is unknown after reset. Figures that touch the SRAMs rest on
typical-only views and are estimates, as is the idle-power figure.
