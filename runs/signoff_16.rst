Sign-off of release 2.1 with its record
=======================================

Run signoff_16 ran ``signoff run signoff/ingot_rtmr_d48_power.toml --record -j 8`` on the layout that ``make
d48-power-layout THREADS=8`` built at commit 59285d8, with the committed views of release 2.1. It ended in SIGNOFF
PASS after 2,255 s and wrote 25 figures to runs/signoff.csv::

    PASS  rtl          7 of 7 items passed, 1787 s
    PASS  gatesim      24 of 24 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 2221 s
    PASS  mutants      2 of 2 items passed, 2255 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ingot_rtmr_d48_power: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals read::

    standard_cell_power_mw  44.586 (at most 45.645)
    die_area_um2            47206 (at least 47205, at most 47206)
    bench_burst_bytes_corrected 192, bench_cycles_per_flit 17, bench_decoder_latency_cycles 15

The run before it, on the first layout of the gated RTL, failed one check: the RTL check's elaboration inferred a
memory ($mem_v2) from the corner turn's cells, which the first patch held as an unpacked array written by three
processes. Each sub-block now holds its cells in a packed register of its own generate block (commit 59285d8). The
synthesized netlist and the layout came out with the same counts and slacks, and ``signoff run --only rtl`` passed
before this run.

``make d48-power-checks`` followed on the same layout, every check passing: equivalence of the final netlist with
release 2.1's RTL (EQUIVALENT in 31 s), the clock report at SS, TT and FF, the router log and the trunk check (0
spacing violations, 0 changed clock nets), the scan shift through all 16 chains (1,773 cycles) and the four-state
check, the read-back of the views, the shift-model check, Vt mix (3.05% SLVT of 88,480 cells), outline (on release
2.0's fixed outline), idle power (10.27%) and the LEF pins (636 pins where release 2.0 has them).

=========================================== =================== =================== ==============
Figure                                      Release 2.1          Release 2.0         Limit
=========================================== =================== =================== ==============
Standard-cell power, TT (sign-off)          44.59 mW             53.70 mW            45.645 mW
Total power with macros, TT                 115.67 mW            124.92 mW
Idle over sustained (idle-power check)      4.52 / 44.03 mW,     6.73 / 52.86 mW,    15%
                                            10.27%               12.74%
Setup, func, SS / shift, SS                 +31.4 ps / +4.20 ns  +95.5 ps / +4.24 ns 0
Hold, SS / TT / FF                          +20.5 / +13.2 /      +26.2 / +14.5 /     0
                                            +8.0 ps              +8.2 ps
core_clk insertion, skew (SS)               323.4, 55.0 ps       336.1, 57.2 ps      350, 80 ps
Gates from the port, spread (SS)            81.8 to 87.6, 5.8 ps 93.2 to 94.5, 1.4   120, 15 ps
pclk insertion, skew (SS)                   267.7, 29.8 ps       251.3, 17.8 ps      350, 80 ps
IR drop VDD / VSS                           1.93% / 1.64%        1.94% / 1.64%       3%
Cells placed, SLVT share                    88,480, 3.05%        99,430, 4.61%       100,000, 25%
=========================================== =================== =================== ==============

Setup at SS fell from +95.5 to +31.4 ps because the recover round gave the slack to slower thresholds down to its
30 ps bound; its worst path is a solver iteration. The power figures rest on the typical-only SRAM views and are
estimates. Not run here: the release run, which rebuilds every release from one clean checkout.
