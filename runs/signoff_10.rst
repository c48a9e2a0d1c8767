Sign-off of release 1.1, the functional ECO
===========================================

Run signoff_10 worked on a clean clone beside the locked limits. ``make signoff THREADS=8`` rebuilt release 1.0 at
commit ecefc10 and ran its sign-off and the project's checks: SIGNOFF PASS with 30 checks passed and the record of
run signoff_09 compared (25 of 25), the equivalence proof, the clock report at SS, TT and FF, the scan shift (1,585
cycles) and four-state checks on the final netlist, the read-back of the six views, Vt mix, outline and idle power
(13.80%). Release 1.0's configuration therefore still passes as before.

On the same build, the ECO ran on release 1.0's final database (make func-eco-layout), and its layout is identical
to that of run eco_01, trial 6 (the DEFs compare equal). A first ``make func-eco-signoff`` at ecefc10 stopped in the
sign-off's design check, because the target did not make the patched testbench. Commit 67da7ec adds that
prerequisite and nothing else that builds, and ``make func-eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` then ran
on the same build::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  bench        18 of 18 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  frozen       5 of 5 items passed, 331 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  crossings    16 of 16 items passed, 412 s
    PASS  slack        42 of 42 items passed, 458 s
    PASS  gatesim      24 of 24 items passed, 651 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ingot_rtmr_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check compared the layout with release 1.0's final DEF: ports, pins, pin order, outline and the placement
of every 1.0 cell are unchanged. Its figures are 159 cells added, 0 removed, 0 resized, 0 moved and 287 nets
rerouted, against the ECO's goals of at most 300 added and none moved. The equivalence check compared the final
netlist with the synthesis of the patched RTL, and ``make func-eco-equiv`` proved it equal to the patched RTL
(EQUIVALENT in 19 s). The project's checks on the ECO layout all passed: the clock report at SS, TT and FF, the
scan shift through the ECO's chains (1,597 cycles), the four-state check, the read-back of release 1.1's six views,
Vt mix (6.29% of 89,842 cells), outline (51.89%) and idle power (13.88%, an estimate).

=================================== ============================== ============================== ==============
Figure                              1.0 (this run, ecefc10)        1.1 (67da7ec)                  Limit
=================================== ============================== ============================== ==============
Setup, func, SS                     +135.0 ps                      +135.0 ps                      0 ps
Setup, shift, SS                    +4.24 ns                       +4.24 ns                       0 ps
Hold, func and shift, SS / TT / FF  +24.0 / +14.4 / +8.1 ps        +13.7 / +8.9 / +6.4 ps         0 ps
Static drop, VDD / VSS              1.98% / 1.77%                  1.98% / 1.77%                  3%
Power, TT workload window           120.9 mW                       121.0 mW                       none
Cells, placed                       89,683                         89,842                         100,000
core_clk insertion, SS / TT / FF    332.4 / 265.2 / 232.0 ps       332.4 / 265.2 / 232.0 ps       350 ps
core_clk skew, SS / TT / FF         55.8 / 48.8 / 47.3 ps          55.8 / 48.8 / 47.3 ps          80 ps
Always-on branch, latest sink, SS   299.3 ps                       331.3 ps                       350 ps
pclk insertion and skew, SS         260.9 ps, 15.5 ps              261.1 ps, 15.5 ps              350, 80 ps
Flops behind the regional gates     96.4%                          96.3%                          90%
Idle power, TT                      13.80%                         13.88% (6.84 of 49.29 mW)      15%
Coverage, lines / branches          98.9% / 97.1%                  99.0% / 97.2%                  90%
Mutants, all / control              29 of 30 / 20 of 20            29 of 30 / 20 of 20            bars 85%, 70%
=================================== ============================== ============================== ==============

Hold at SS and TT fell on the ECO layout because the always-on parent clock net that feeds the new leaf buffers was
routed again, which moved the clock of nearby 1.0 registers. Every figure is above its limit, and the repair leaves
1.0's nets alone, so the change was taken.

What was not run: no layout-versus-schematic deck exists for ASAP7, so sign-off traced the GDS's metal to the cells'
pins; the kit has no antenna rules; the SRAMs are black boxes with typical-only timing views, so every figure that
touches them is an estimate; no mutant was drawn in the logic of release 1.1, where the testbench's own faults
stand in (*Ingot-RTMR design review*, row E1).
