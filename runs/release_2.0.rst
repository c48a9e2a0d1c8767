Release 2.0
===========

Release 2.0 is commit 524d027. It is the derivative ``ingot_rtmr_d48``, release 1.1's function at an interleave
depth of 48, laid out from RTL on its own outline of 266.112 x 177.390 um. It rests on run signoff_15, which rebuilt
that commit and releases 1.0 to 1.2 from a clean clone beside the locked limits, on run d48_01 (the layout), on
runs signoff_12 and signoff_13 (the first sign-off pass and the record), and on rows K1 to K5, L1 to L7 and M1 of
*Ingot-RTMR design review*.

The release commit adds to the layout of run signoff_13 only the die-area goal of the locked limits and testbench
changes (row M1): the lead check fails again on a window wider than two cycles in the workload and ppm runs on the
RTL and in sign-off's gate-level runs, only the idle-power check's netlist run passes ``+wide_lead_window``, and the
resets run aims resets at the TX FIFO writes of words 0, 7 and 15. No RTL, constraint or layout script changed, so
the layout, the netlist and the views are those of run signoff_13, and views/release_2.0 is unchanged.

What was run on that clone, in this order:

1. ``make signoff THREADS=4 D48_SIGNOFF_FLAGS=--release``: releases 1.0, 1.1 and 1.2 rebuilt and signed off with
   their records compared, each with its project checks, then release 2.0 built from its RTL to GDS and views and
   ``signoff run signoff/ingot_rtmr_d48.toml --release`` run on it, with its record compared, followed by ``make
   d48-checks``. The target exited 0 after 2 hours 36 minutes.

   Release 2.0's sign-off::

       PASS  lock         3 of 3 items passed, 2 s
       PASS  rebuilt      6 of 6 items passed, 3 s
       PASS  goals        5 of 5 items passed, 0 s
       PASS  record       26 of 26 items passed, 0 s
       SIGNOFF PASS ingot_rtmr_d48: 30 passed; not applicable: frozen, antenna, levels, faults

   with the die-area goal read as 47206 um2 against 47,205.0 to 47,206.0 um2 (47,205.6 um2 unrounded). The other
   checks and the project's checks are in runs/signoff_15.rst. Every figure equals run signoff_13's.
2. ``signoff run signoff/ingot_rtmr_d48.toml --release`` on its own, on the same build: SIGNOFF PASS, 30 passed,
   record 26 of 26 and goals 5 of 5, in 1840 s.

The hand-off is what ``make d48-layout`` builds from this commit (GDS, SPEF at SS, TT and FF, the SDC of both
modes and the final netlist under build/d48/flow), with the abstract LEF, the functional models at SS, TT and FF
and the shift models at SS and FF committed in views/release_2.0, which the sign-off found equal to the ones it
rebuilt. doc/integration.rst, Release 2.0, says how to place and close it, and doc/trunk.rst gives its trunk figures.

What was not run: no layout-versus-schematic deck exists for ASAP7, so sign-off traced the GDS's metal to the
cells' pins without extracting devices; the kit has no antenna rules; the SRAMs are black boxes with typical-only
timing views, so the power, IR and idle-power figures are estimates; no seed of the bench was run other than the
sign-off's own and the idle-power check's; the project's checks read each layout once, at the corners named in
runs/signoff_15.rst.

Open at the release, and why it goes ahead: the decoder's pair-tag mutant survives at the top level and the
decoder's unit testbench catches it (row V1); a hunt costs 27 flits more than in release 1.x for its confirmation
(row L1); a far end of the other depth that is never locked shows only in STATUS; the RX start margin of the ppm
runs is 3.141 ns against the specification's 3.1 ns; the TX FIFO peaks at 45 of 48 entries (row V4); the
idle-power check's netlist run bounds the TX FIFO write lead only to 56 to 72 cycles (row M1). None of these misses
a target of the specification, and none is a sign-off item, so signoff/pending stays empty.
