Sign-off of release 1.3
=======================

Run signoff_22 ran ``signoff run signoff/ingot_rtmr_repair.toml --record -j 6`` on the layout of run repair_02
(runs/layout_repair.rst), which ``make repair-layout THREADS=4`` built from the sources of commit b0e98f6, with the
committed views of release 1.3. It ended in SIGNOFF PASS and wrote 23 figures to runs/signoff.csv::

    PASS  mutants      2 of 2 items passed, 2025 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ingot_rtmr_repair: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run before it, signoff_20 on the same layout, failed its crossing check: the ring reset synchronizer's output
reaches the ring node's new core-side reset synchronizer, and no [[crossing]] entry named it. The configuration
now lists it with the other synchronized resets that another domain sees through a synchronizer of its own
(commit 587af16), and signoff_20 was stopped there; every check it had finished besides passed.

``make repair-checks THREADS=4`` ran on the same layout: equivalence of the final netlist with release 1.3's RTL
(EQUIVALENT), the clock report at SS, TT and FF, scan shift through all 16 chains (1,773 cycles) and the four-state
check, the read-back of the views, Vt mix, outline, idle power, the router log, the trunk check, the shift-model
check, the ring node's bounds and the LEF pins (636 pins where release 1.2 has them). The trunk check failed on its
first pass because release 1.3's trunk uses no M7; it now notes a ruled layer that the trunk does not use and fails
only when the trunk uses none (commit 0b005fc), and a second ``make repair-checks`` at commit b0e98f6 passed every
check.

=========================================== ======================= ======================= ==============
Figure                                      Release 1.3             Release 1.2             Limit
=========================================== ======================= ======================= ==============
Setup, func, SS / shift, SS                 +109.7 ps / +4.13 ns    +135.0 ps / +4.24 ns    0
Hold, func, SS / TT / FF                    +25.0 / +13.4 / +5.9 ps +14.1 / +9.2 / +6.5 ps  0
core_clk insertion, skew (SS)               339.9, 56.0 ps          333.0, 56.3 ps          350, 80 ps
core_clk insertion, skew (TT / FF)          271.7, 46.8 /           265.7, 49.3 /           350, 80 ps
                                            238.1, 43.4 ps          232.6, 47.8 ps
Gates from the port, spread (SS)            91.1 to 93.2, 2.1 ps    91.8 to 95.2, 3.5 ps    120, 15 ps
pclk insertion, skew (SS)                   272.6, 21.9 ps          261.1, 15.5 ps          350, 80 ps
Idle over sustained (idle-power check)      7.37 / 52.04 mW,        6.84 / 49.29 mW,        15%
                                            14.17%                  13.88%
IR drop, worst rail                         1.97%                   1.98%                   3%
Cells placed, SLVT share                    96,726, 5.25%           89,842, 6.29%           100,000, 25%
Utilization on release 1.x's outline        53.83%                  51.89%                  52% at start
=========================================== ======================= ======================= ==============

The ring node's bounded paths read, at SS on the extracted wires, 103.4 ps for the request (bound 600 ps), 269.2 ps
for the settings (600 ps), 26.5 ps from ring_rst_n to its synchronizer and 203.5 ps from there to the core-side one
(941 ps each). The one mutant survivor is the decoder's pair tag, as in every release (row V1). The power, IR and
idle-power figures rest on the typical-only SRAM views and are estimates. Not run: a release run from a clean
checkout.
