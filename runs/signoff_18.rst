Sign-off of release 2.1 with sizes recovered on the global routes
=================================================================

Run signoff_18 ran ``signoff run signoff/ingot_rtmr_d48_power.toml --record -j 8`` on the layout that ``make
d48-power-layout THREADS=8`` built at commit b2bb11b, with the committed views of release 2.1 (trial size_02 of
runs/power_01.rst). It ended in SIGNOFF PASS after 2,180 s and wrote 25 figures to runs/signoff.csv::

    PASS  gatesim      24 of 24 items passed, 1788 s
    PASS  rtl          7 of 7 items passed, 1836 s
    PASS  routing      5 of 5 items passed, 1967 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ingot_rtmr_d48_power: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals read standard_cell_power_mw 44.284 (at most 45.645), die_area_um2 47206 (47,205 to 47,206), and the
bench figures 192 bytes, 17 cycles per flit and 15 cycles of decoder latency.

The run before it, signoff_17, on the layout of trial size_01 (commit 49236dc), failed one check of 29: its
electrical check found three ports that meet logic with no buffer between (ring_node_id[2], scan_in[12] and
scan_in[15]), because the size recovery on the global routes had taken out the routing stage's port buffers. Every
other check passed. The recovery now keeps every cell on a port's net (commit b2bb11b).

``make d48-power-checks THREADS=4`` ran beside it on the same layout, every check passing: equivalence of the final
netlist with release 2.1's RTL (EQUIVALENT in 29 s; the size recovery had rebuilt 99 cones of logic), the clock
report at SS, TT and FF, the router log and the trunk check (0 spacing violations, 0 changed clock nets), the scan
shift through all 16 chains (1,773 cycles) and the four-state check, the read-back of the views, the shift-model
check, Vt mix (3.11% SLVT of 88,010 cells), outline (on release 2.0's fixed outline, 50.32%), idle power (10.34%)
and the LEF pins (636 pins where release 2.0 has them).

=========================================== =================== =================== ==============
Figure                                      Release 2.1          Release 2.0         Limit
=========================================== =================== =================== ==============
Standard-cell power, TT (sign-off)          44.28 mW (-17.5%)    53.70 mW            45.645 mW
Total power with macros, TT                 115.37 mW            124.92 mW
Idle over sustained (idle-power check)      4.52 / 43.73 mW,     6.73 / 52.86 mW,    15%
                                            10.34%               12.74%
Setup, func, SS / shift, SS                 +31.5 ps / +4.20 ns  +95.5 ps / +4.24 ns 0
Hold, func, SS / TT / FF                    +21.6 / +13.8 /      +26.2 / +14.5 /     0
                                            +7.7 ps              +8.2 ps
core_clk insertion, skew (SS)               326.3, 57.5 ps       336.1, 57.2 ps      350, 80 ps
core_clk insertion, skew (TT / FF)          259.3, 47.8 /        268.7, 46.6 /       350, 80 ps
                                            225.5, 46.9 ps       237.0, 43.4 ps
Gates from the port, spread (SS)            81.8 to 87.7, 5.9 ps 93.2 to 94.5, 1.4   120, 15 ps
pclk insertion, skew (SS)                   268.0, 30.9 ps       251.3, 17.8 ps      350, 80 ps
IR drop VDD / VSS                           1.93% / 1.64%        1.94% / 1.64%       3%
Cells placed, SLVT share                    88,010, 3.11%        99,430, 4.61%       100,000, 25%
=========================================== =================== =================== ==============

Against run signoff_16 (thresholds only), the standard cells draw 0.30 mW less (44.28 against 44.59 mW), the
sign-off power breakdown reading clock 8.44, sequential 20.08 and combinational 15.76 mW, with leakage at 1.53 mW.
The idle-power check's sustained figure converts to sign-off's by a factor of 1.013 on this layout (1.016 on
release 2.0's). The recover round after routing started from +94.4 ps at SS and ended at +30.8 ps, with 1,585
cells taken from LVT to RVT and 2,360 from SLVT to LVT and no clock-network cell changed; the size recovery before
it resized 1,519 cells, added 322 and removed 617, none of them on a clock network or a port's net. Hold at FF is
+7.7 ps after the timing ECO's repair, against +8.0 ps on signoff_16's layout.

The power, IR and idle-power figures rest on the typical-only SRAM views and are estimates. Not run here: the
release run, which rebuilds every release from one clean checkout (runs/release_2.1.rst).
