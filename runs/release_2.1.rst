Release 2.1
===========

Release 2.1 is commit f56fb0c. It is release 2.0's part ``ingot_rtmr_d48`` with less standard-cell power, a drop-in
for release 2.0: the same function, top module, abstract pins, outline, macros, bumps, clocks, modes, constraints
and port budgets. It rests on run signoff_19, which rebuilt that commit and releases 1.0 to 2.0 from a clean clone
beside the locked limits, on runs power_baseline, power_01 and signoff_18, and on rows P1 to P4 of *Ingot-RTMR
design review*.

The release commit adds to the layout of run signoff_18 only its record and the CI steps of the ring node unit
test, so the layout, the netlist and the views are those of run signoff_18, and views/release_2.1 is unchanged.

What was run on a clean clone of that commit beside the locked limits, with an empty build folder, in this order:

1. ``make signoff THREADS=4 D48_POWER_SIGNOFF_FLAGS=--release``, from 00:41 by the machine's clock: releases 1.0,
   1.1 and 1.2 rebuilt and signed off with their records compared, each with its project checks; release 2.0 built
   from its RTL, signed off with its record compared and checked; ``make d48-def-released``; then release 2.1 built
   from its RTL to GDS and views, ``signoff run signoff/ingot_rtmr_d48_power.toml --release`` on it, and ``make
   d48-power-checks``. From 02:27, while release 1.2's ECO was being signed off, ``make d48-layout THREADS=4`` and
   ``make d48-power-layout THREADS=4`` built the layouts of releases 2.0 and 2.1 on the same clone side by side, so
   that ``make signoff`` found them up to date when it reached them. The target exited 0 after 3 hours 28 minutes (12,461 s).

   Release 2.1's sign-off::

       PASS  lock         2 of 2 items passed, 2 s
       PASS  rebuilt      6 of 6 items passed, 4 s
       PASS  power        5 of 5 items passed, 867 s
       PASS  gatesim      24 of 24 items passed, 1155 s
       PASS  rtl          7 of 7 items passed, 1209 s
       PASS  sdc          23 of 23 items passed, 1444 s
       PASS  goals        6 of 6 items passed, 0 s
       PASS  record       27 of 27 items passed, 0 s
       SIGNOFF PASS ingot_rtmr_d48_power: 30 passed; not applicable: frozen, antenna, levels, faults

   with the goals read as standard_cell_power_mw 44.284 (at most 45.645, 17.5% below release 2.0's 53.701 of run
   power_baseline) and die_area_um2 47206, and power_mw 115.37, setup at SS +31.5 ps and hold +7.7 ps: every
   figure equals run signoff_18's.

The sign-offs of the other releases in the same run::

    SIGNOFF PASS ingot_rtmr: 30 passed; not applicable: frozen, antenna, levels, faults         (record 25 of 25)
    SIGNOFF PASS ingot_rtmr_eco: 31 passed; not applicable: antenna, levels, faults            (record 25 of 25)
    SIGNOFF PASS ingot_rtmr_trunk: 31 passed; not applicable: antenna, levels, faults          (record 25 of 25)
    SIGNOFF PASS ingot_rtmr_d48: 30 passed; not applicable: frozen, antenna, levels, faults     (record 26 of 26)
    d48-def-released: pass, build/d48/flow/6_final.def is release 2.0's (860e335b61245843f531aef6538093ad016d632cb1d6d9da2fedb55b77f6fe18)

The final DEFs of releases 1.0, 1.1 and 1.2 that this run built are byte for byte those of their releases (SHA-256
7a074859..., 1fc339ad... and af10b6bc..., as in run signoff_15), and release 2.0's is the one built at its release
commit. Release 2.1's final DEF has the SHA-256 of the layout of run signoff_18 (62dfcd0b...), built there on eight
threads and here on four, and its six views equal views/release_2.1 (rebuilt, 6 of 6).

The project's checks of every release followed its sign-off in the same run and passed: for release 2.1 (``make
d48-power-checks``), equivalence of the final netlist with its RTL, the clock report at SS, TT and FF, the router
log and the trunk check, the scan shift through all 16 chains and the four-state check, the read-back of the views,
the shift-model check, Vt mix, outline, idle power and the LEF pins against release 2.0's. Their figures equal run
signoff_18's (runs/signoff_18.rst).

The hand-off is what ``make d48-power-layout`` builds from this commit (GDS, SPEF at SS, TT and FF, the SDC of both
modes and the final netlist under build/d48_power/flow), with the abstract LEF, the functional models at SS, TT and
FF and the shift models at SS and FF committed in views/release_2.1. doc/integration.rst, Release 2.1, says how it
drops in for release 2.0.

What was not run: no layout-versus-schematic deck exists for ASAP7, so sign-off traced the GDS's metal to the
cells' pins without extracting devices; the kit has no antenna rules; the SRAMs are black boxes with typical-only
timing views, so the power, IR and idle-power figures are estimates; no seed of the bench was run other than the
sign-off's own and the idle-power check's; the project's checks read each layout once.

Open at the release, and why it goes ahead: release 2.1 fills 50.3% of release 2.0's core, under the
specification's starting 52%, because the drop-in keeps release 2.0's outline; COUNT after a core reset in
mid-traffic is read by the ring node's unit testbench, not by the locked top-level bench (row P2); and the items
open at release 2.0 stay open (the decoder's pair-tag mutant, row V1; the hunt confirmation's 27 flits, row L1; a
never-locked far end of the other depth shows only in STATUS; the RX start margin of 3.141 ns; the TX FIFO peak of
45 of 48, row V4; the idle-power netlist run's lead window, row M1). None misses a target of the specification,
and none is a sign-off item, so signoff/pending stays empty.
