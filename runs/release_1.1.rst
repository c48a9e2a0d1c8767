Release 1.1
===========

Release 1.1 is commit 67da7ec. It adds EVENTS bit 3, ordered sets in a row inside a flit, and the event hold-off,
as a functional ECO on release 1.0's final database, and changes nothing else in the datapath. It rests on run
signoff_10 (its sign-off), run eco_01 (the ECO scripts and their trials), run views_02 (the shift-mode models of
both releases), run scan_02 (the scan shift and four-state checks on final netlists), and the review of the change,
rows E1, E2 and F1 to F4 of *Ingot-RTMR design review*.

What was run on a clean clone beside the locked limits, in this order:

1. ``make signoff THREADS=8`` at commit ecefc10: release 1.0 rebuilt to GDS and views, SIGNOFF PASS with its record
   compared, and every project check passed.
2. ``make func-eco-signoff THREADS=8 SIGNOFF_FLAGS=--record``: a first try at ecefc10 stopped because the target
   did not make the patched testbench. At 67da7ec, which adds that prerequisite, the same build gave SIGNOFF PASS
   (30 passed, the frozen check judged, the rows of ingot_rtmr_eco written to runs/signoff.csv), the equivalence
   proof and every project check on the ECO layout.
3. ``signoff run signoff/ingot_rtmr_eco.toml --release``, with that record::

       PASS  lock         2 of 2 items passed, 3 s
       PASS  rebuilt      6 of 6 items passed, 4 s
       PASS  frozen       5 of 5 items passed, 336 s
       PASS  goals        6 of 6 items passed, 0 s
       PASS  record       25 of 25 items passed, 0 s
       SIGNOFF PASS ingot_rtmr_eco: 31 passed; not applicable: antenna, levels, faults

The hand-off is what ``make func-eco-gds func-eco-views`` builds from this commit (GDS, SPEF at each corner, the SDC
of both modes and the final netlist under build/func_eco/flow), with the abstract LEF, the functional models at SS,
TT and FF and the shift models at SS and FF committed in views/release_1.1, which the sign-off found equal to the
ones it rebuilt. Ports, pins and outline are release 1.0's. The integration notes give the new bit and the three
chains that the ECO lengthens.

What was not run is listed in runs/signoff_10.rst. Open at the release, and why it goes ahead: the items of release
1.0 (the trunk's rule, the far gate pair, the surviving mutant, the TX FIFO margin) stand as before; hold at FF has
6.4 ps to spare, down from 8.1; the weaknesses of the new logic listed in the design review (one-cycle ordered set
blocks, rows right after a core reset release or during a ring reset, a row reported again after a clear within the
hold-off) lie outside the PIPE rules or are stated in the interface. None of these misses a target of the
specification.
