Sign-off with the trees balanced on global routes
=================================================

Run signoff_05 passed, but core_clk skew at SS read 78.4 ps against 80 ps. Its earliest sinks were the interleave
SRAMs' clock pins, which the clock tree stage had estimated 44 to 48 ps later than their extracted wires
(run signoff_04). The tree stage now routes the design globally once the macro buffers are placed, and times the
macro feed and the balancing on the global routes (commit 4c7d746).

A trial from the placed database of run signoff_05 showed two side effects, both mended in the same commit:

- Global routing marks the core_clk and pclk port nets as clock nets, and the routing stage buffered only ports on
  signal nets, so the two clock ports lost their buffers (the mux output then read 31.7 ps at SS instead of 49 ps).
  The port step now passes over supply nets only, and 104 ports got buffers.
- One hold cell that the second functional ECO round added read 336 ps of slew once routed. The ECO sessions now
  hold every slew to 256 ps, a fifth under Liberty's 320 ps, and no slew, capacitance or fanout violator was left.

Run signoff_06 rebuilt commit 4c7d746 from a clean clone (``make handoff``, 4 minutes on eight threads) and ran
``signoff run signoff/ingot_rtmr.toml --record`` on it (16 minutes), then the project's checks as ``make signoff``
runs them::

    PASS  electrical   13 of 13 items passed, 320 s
    PASS  slack        42 of 42 items passed, 328 s
    PASS  ir           2 of 2 items passed, 865 s
    SIGNOFF PASS ingot_rtmr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The checks that do not apply are lock (the clone had no locked copies beside it; CI runs it on every landing),
frozen, rebuilt and faults (the configuration lists none), levels (the block is flat), antenna (the kit has no
antenna rules) and record (this run wrote runs/signoff.csv).

=================================== ============================== ============================== ==============
Figure                              signoff_05                     signoff_06                     Limit
=================================== ============================== ============================== ==============
Setup, func, SS                     +90.0 ps                       +57.3 ps                       0 ps
Setup, shift, SS                    +4.23 ns                       +4.22 ns                       0 ps
Hold, func and shift, SS / TT / FF  +22.8 / +12.5 / +7.7 ps        +19.1 / +13.1 / +7.9 ps        0 ps
Static drop, VDD / VSS              1.97% / 1.76%                  1.97% (13.8 mV) / 1.76%        3%
Power, TT workload window           120.8 mW                       120.7 mW                       none
Cells, logic / placed               69,746 / 89,212                69,746 / 89,322                100,000
core_clk insertion, SS              343.3 ps                       344.7 ps                       350 ps
core_clk skew, SS / TT / FF         78.4 / 58.4 / 50.1 ps          61.2 / 47.5 / 42.9 ps          80 ps
Gates from the port, SS             82.4 to 82.9 ps                82.3 to 82.8 ps                120 ps
Gate arrival spread, SS             0.5 ps                         0.5 ps                         15 ps
pclk insertion and skew, SS         263.0 ps, 16.7 ps              262.1 ps, 16.7 ps              350, 80 ps
SLVT share                          3.86%                          3.29%                          25%
Idle power, TT                      13.89%                         13.86% (6.80 of 49.06 mW)      15%
=================================== ============================== ============================== ==============

At TT core_clk insertion is 268.8 ps and at FF 228.9 ps. The interleave SRAMs now come at 288 ps at SS, and the
earliest sinks are the always-on branch's (283.5 ps). The final netlist was proved EQUIVALENT to the RTL in 13 s,
every scan chain shifts, and no control output is unknown after reset. Outline 1.5003, starting utilization
51.88%, and 14,743 of 15,301 core_clk flops (96.4%) behind the regional gates.

Setup at SS fell from +90.0 to +57.3 ps, on a path from the key-equation solver to the Chien search
(``u_decoder.u_solver_b.delta[8][0]`` to ``u_decoder.u_chien_forney.stage1_root[1][2]``). Both ends are in the
decoder region, whose balancing changed with the global routes, but the path's clock and data delays were not
compared with run signoff_05's. Figures that touch the SRAMs rest on typical-only views and are
estimates, as is the idle-power figure.
