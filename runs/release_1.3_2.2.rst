Releases 1.3 and 2.2
====================

Releases 1.3 and 2.2 are commit 46e8560, the repaired parts: release 1.3 is ``ingot_rtmr`` with the repair of release 1.1's function,
a drop-in for release 1.2, and release 2.2 is ``ingot_rtmr_d48`` with the same repair on release 2.1's sources, a
drop-in for release 2.1. Both are laid out from RTL on the outline and abstract pins of the release they replace.
They rest on run signoff_25, which rebuilt commit f0b3cf7 and releases 1.0, 2.0 and 2.1 from a clean clone beside the
locked limits, on runs signoff_22 (runs/signoff_22.rst) and signoff_24 (runs/signoff_24.rst), on the layout runs
in runs/layout_repair.rst and on rows Q1 to Q9 of *Ingot-RTMR design review*.

The release commit adds to commit f0b3cf7 only records, documents, a unit testbench of release 2.2's TX FIFO read
register (tests/unit/fifo_read_tb.sv, ``make d48-fifo-read``) and its CI step. None of these is read by a layout
or a sign-off, so the layouts, netlists and views are those of the run, and views/release_1.3 and
views/release_2.2 are unchanged.

What was run on a clean clone with an empty build folder:

1. Layouts first, four threads each (``THREADS=4``), from a clone of commit 2e235de: ``make handoff`` (release
   1.0) and ``make repair-layout`` (release 1.3) side by side, then ``make d48-layout`` (release 2.0) and ``make
   d48-power-layout`` (release 2.1) side by side. The clone was then brought forward to commit 9e03508, which
   changed only release 2.2's RTL patch and views, and ``make d48-repair-layout`` built release 2.2. Make found
   the other four layouts up to date at every later commit of the run, since none changed their sources. The
   final DEFs of releases 1.0, 2.0 and 2.1 have the SHA-256 of their releases (7a074859..., 860e335b... and
   62dfcd0b...), release 1.3's that of run signoff_22's layout (98885438...) and release 2.2's that of run
   signoff_24's (b72fbbe7...).
2. At commit f0b3cf7, from 23:34 by the machine's clock: ``make signoff THREADS=4 REPAIR_SIGNOFF_FLAGS=--release
   D48_REPAIR_SIGNOFF_FLAGS=--release``, which signs off release 1.3 with ``--release`` and runs ``make
   repair-checks``, then release 2.2 with ``--release`` and ``make d48-repair-checks``, then releases 1.0, 2.0 and
   2.1 with their records compared, each with its project checks, and ``make d48-def-released``. The
   target exited 0 after 3 hours 4 minutes (11,037 s).

The first sign-off of the run, release 1.3's, found no locked limits beside the clone and read its lock check as
not applicable; the limits were in place beside the clone from release 2.2's sign-off on, where the lock check
passed, and ``signoff run signoff/ingot_rtmr_repair.toml --only lock`` on the clone then passed for release 1.3
(2 of 2 items).

Release 1.3's sign-off::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  power        5 of 5 items passed, 997 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ingot_rtmr_repair: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Release 2.2's sign-off::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  power        5 of 5 items passed, 993 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS ingot_rtmr_d48_repair: 30 passed; not applicable: frozen, antenna, levels, faults

The record checks compared every figure with runs signoff_22 and signoff_24, so the figures of both releases are
those runs' (README, Releases 1.3 and 2.2). The project's checks of both parts passed: equivalence of the final
netlist with the part's RTL (release 2.2's after the proof of one gate copy's enable, tools/README.rst), the clock
report at SS, TT and FF, scan shift through all 16 chains (1,773 and 1,814 cycles) and the four-state check, the
read-back of the views, Vt mix, outline, idle power (14.17% and 8.36%), the router log, the trunk check, the
shift-model check, the ring node's bounds and the LEF pins against releases 1.2 and 2.0.

The sign-offs of the other releases in the same run, each with its record compared and its project checks passed
(equivalence, clock report at three corners, idle power 13.80%, 12.74% and 10.34%, and the rest as at their
releases)::

    SIGNOFF PASS ingot_rtmr: 30 passed; not applicable: frozen, antenna, levels, faults         (record 25 of 25)
    SIGNOFF PASS ingot_rtmr_d48: 30 passed; not applicable: frozen, antenna, levels, faults     (record 26 of 26)
    d48-def-released: pass, build/d48/flow/6_final.def is release 2.0's (860e335b...)
    SIGNOFF PASS ingot_rtmr_d48_power: 30 passed; not applicable: frozen, antenna, levels, faults (record 27 of 27)

The hand-off of each part is what ``make repair-layout`` and ``make d48-repair-layout`` build (GDS, SPEF at SS,
TT and FF, the SDC of both modes with the ring node bounds, and the final netlist under build/repair/flow and
build/d48_repair/flow), with the abstract LEF, the functional models at SS, TT and FF and the shift models at SS and
FF committed in views/release_1.3 and views/release_2.2. doc/integration.rst says how each drops in.

What was not run: no layout-versus-schematic deck exists for ASAP7, so sign-off traced the GDS's metal to the
cells' pins without extracting devices; the kit has no antenna rules; the SRAMs are black boxes with typical-only
timing views, so the power, IR and idle-power figures are estimates; no seed of the bench was run other than the
sign-off's own, the repair runs' and the idle-power check's; the project's checks read each layout once. The ECOs
of releases 1.1 and 1.2 are not part of ``make signoff`` and did not run.

Open at the release, and why it goes ahead: release 1.3 fills 53.8% of release 1.x's core and release 2.2 51.5% of
release 2.0's, against the specification's starting 52%, because each keeps the outline it replaces; release 1.3's
idle power is 14.17% of full load against 15%; loopback_full_rate passes on the released RTL too; the TX FIFO's
5 spare words rest on a derived worst case; blocks read out after a fall are not held on their pair-0 answer; and
the decoder's pair-tag mutant survives as in every release (row V1). None misses a target, and none is a sign-off
item, so signoff/pending stays empty.
