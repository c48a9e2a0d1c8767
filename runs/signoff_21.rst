Sign-off of release 2.2: the power goal missed
==============================================

Run signoff_21 ran ``signoff run signoff/ingot_rtmr_d48_repair.toml --record -j 8`` on the layout of run
d48_repair_04 (runs/layout_repair.rst) at commit b0e98f6. It ended in SIGNOFF FAIL after about 1,850 s, with 28
checks passed and one failed::

    PASS  mutants      2 of 2 items passed, 1854 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail standard_cell_power_mw: 46.226 (at most 45.645)
    SIGNOFF FAIL ingot_rtmr_d48_repair (not signed off): 28 passed; failed: goals

Release 2.1's goal, standard-cell power 15% below release 2.0's, holds for release 2.2 as its drop-in, and the
repaired layout drew 1.94 mW more than release 2.1's 44.28 mW. ``make power-breakdown`` on the run put 11.7 mW in
the TX adapter (flops 6.03, logic 2.94, clock buffers 2.56, gates 0.21). Of its flops, the 8,256 storage flops drew
3.0 mW and the eight read group registers, 1,032 flops on pclk that load on every edge, 2.0 mW; at 48 entries the
FIFO had six such registers. Only the group of the next read index is ever taken, so runs d48_repair_05 and
d48_repair_06 clocked each group register through a gate of its own; both broke the clock tree's limits and were
taken back (runs/layout_repair.rst). The goal stands in signoff/pending with this run's figure.

Every other figure met its limit: setup +33.5 ps at SS and +4.04 ns in shift, hold +24.3 / +13.8 / +8.1 ps at
SS, TT and FF, IR drop 1.96%, 93,927 cells placed, and one mutant survivor, the decoder's pair tag (row V1). The
idle-power check on the same layout read 11.16% (5.09 of 45.58 mW).

Run signoff_23 ran the same configuration, ``--record -j 6``, at commit ae744df on the same layout, which ``make
d48-repair-layout`` had rebuilt from the sources of commit b0e98f6 (those of release 2.2 at ae744df too) in a clean
build folder, byte for byte as run d48_repair_04 (5_eco.def SHA-256 26848f94...), with the power goal in
signoff/pending::

    OPEN  goals        5 of 6 items passed, 0 s
            fail standard_cell_power_mw: 46.226 (at most 45.645) [open: ...]
    SIGNOFF OPEN ingot_rtmr_d48_repair (not signed off): 28 passed; open: goals

``make d48-repair-checks`` passed every check on that layout: EQUIVALENT, the clock report at SS, TT and FF
(insertion 337.9 / 269.5 / 235.6 ps, gates 83.0 to 89.9 ps apart by 6.9 ps), scan shift (1,960 cycles) and the
four-state check, read-back, Vt mix (3.49% SLVT of 93,927), outline (52.19% on release 2.0's), idle power (11.16%),
router log and trunk check, shift-model check, ring node bounds (104.7, 419.8, 34.3 and 319.5 ps) and LEF pins.
The power, IR and idle-power figures rest on the typical-only SRAM views and are estimates. Not run: a release run.
