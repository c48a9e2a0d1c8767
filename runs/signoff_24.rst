Sign-off of release 2.2
=======================

Run signoff_24 ran ``signoff run signoff/ingot_rtmr_d48_repair.toml --record -j 8`` on the layout of run
d48_repair_07 (runs/layout_repair.rst), which ``make d48-repair-layout THREADS=4`` built from the sources of commit
9e03508, with the committed views of release 2.2, at commit d23ee70, whose pending list is empty. It ended in
SIGNOFF PASS and wrote its figures to runs/signoff.csv::

    PASS  mutants      2 of 2 items passed, 1796 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ingot_rtmr_d48_repair: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals read standard_cell_power_mw 42.588 (at most 45.645, release 2.1's goal) and die_area_um2 47206. Runs
signoff_21 and signoff_23 (runs/signoff_21.rst) on layout d48_repair_04, with the TX FIFO's eight read group
registers, read 46.226 mW.

``make d48-repair-checks THREADS=4`` ran on the same layout at commit 9e03508. Every check passed but the
equivalence of the final netlist, which stopped before the proof: the clock gate fold refused the third copy of TX
FIFO entry 23's gate, whose enable the layout's timing repair had left on the first AND3 while the original and two
copies moved to a rebuilt AND4. With the proof of such pairs added to the equivalence job (commit 7f306b9,
tools/README.rst), ``make d48-repair-equiv EQUIV_NETLIST=build/d48_repair/flow/6_final.v`` proved the pair equal and
the final netlist EQUIVALENT to release 2.2's RTL. The other checks: the clock report at SS, TT and FF, scan shift
through all 16 chains (1,814 cycles) and the four-state check, the read-back of the views, Vt mix, outline, idle
power, the router log, the trunk check, the shift-model check, the ring node's bounds and the LEF pins (636 pins
where release 2.0 has them).

=========================================== ======================= ======================= ==============
Figure                                      signoff_24              signoff_21              Limit
                                            (d48_repair_07)         (d48_repair_04)
=========================================== ======================= ======================= ==============
Setup, func, SS / shift, SS                 +31.7 ps / +4.23 ns     +33.5 ps / +4.04 ns     0
Hold, func, SS / TT / FF                    +26.5 / +15.1 / +8.2 ps +24.3 / +13.8 / +8.1 ps 0
core_clk insertion, skew (SS)               337.5, 63.5 ps          337.9, 55.4 ps          350, 80 ps
core_clk insertion, skew (TT / FF)          268.3, 54.9 /           269.5, 46.5 /           350, 80 ps
                                            233.8, 52.7 ps          235.6, 45.1 ps
Gates from the port, spread (SS)            84.1 to 90.8, 6.7 ps    83.0 to 89.9, 6.9 ps    120, 15 ps
pclk insertion, skew (SS)                   272.0, 21.3 ps          309.6, 27.8 ps          350, 80 ps
Standard-cell power, TT                     42.588 mW               46.226 mW               45.645 mW
Idle over sustained (idle-power check)      3.51 / 41.96 mW,        5.09 / 45.58 mW,        15%
                                            8.36%                   11.16%
IR drop, worst rail                         1.94%                   1.96%                   3%
Cells placed, SLVT share                    92,292, 3.39%           93,927, 3.49%           100,000, 25%
Utilization on release 2.0's outline        51.50%                  52.19%                  52% at start
=========================================== ======================= ======================= ==============

The ring node's bounded paths read, at SS on the extracted wires, 101.1 ps for the request (bound 600 ps), 346.2 ps
for the settings (600 ps), 37.6 ps from ring_rst_n to its synchronizer and 175.4 ps from there to the core-side one
(941 ps each). The one mutant survivor is the decoder's pair tag, as in every release (row V1). The power, IR and
idle-power figures rest on the typical-only SRAM views and are estimates.
