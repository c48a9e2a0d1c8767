Release 1.2
===========

Release 1.2 is commit d5ee188. It gives the core_clk trunk a rule that the kit keeps, a 32 nm wire with 96 nm spacing
on M6 and M7, as a metal-only ECO on release 1.1's final database, and brings the shift-mode models to where no port
reads better than the block's own timing. It rests on run signoff_11 (the sign-off of all three releases), run
trunk_01 (the ECO, its trials and its figures before and after), run views_03 (the cause of the shift models'
optimism and the corrected writing), and the review of the change, rows G1 to G4 and H1 to H8 of *Ingot-RTMR design
review*.

What was run on a clean clone beside the locked limits, in this order:

1. ``make signoff TRUNK_ECO_SIGNOFF_FLAGS=--record THREADS=4`` at d5ee188: releases 1.0, 1.1 and 1.2 rebuilt from the
   checkout to GDS and views, each with SIGNOFF PASS and every project check passed on its layout. The records of
   1.0 and 1.1 were compared, and the rows of ingot_rtmr_trunk were written to runs/signoff.csv (run signoff_11).
2. ``signoff run signoff/ingot_rtmr_trunk.toml --release``, with that record::

       PASS  lock         2 of 2 items passed, 2 s
       PASS  rebuilt      6 of 6 items passed, 3 s
       PASS  frozen       7 of 7 items passed, 347 s
       PASS  goals        9 of 9 items passed, 0 s
       PASS  record       25 of 25 items passed, 0 s
       SIGNOFF PASS ingot_rtmr_trunk: 31 passed; not applicable: antenna, levels, faults

The hand-off is what ``make trunk-eco-gds trunk-eco-views`` builds from this commit (GDS, SPEF at each corner, the
SDC of both modes and the final netlist under build/trunk_eco/flow), with the abstract LEF, the functional models at
SS, TT and FF and the shift models at SS and FF committed in views/release_1.2, which the sign-off found equal to the
ones it rebuilt. Ports, pins, outline, netlist and scan chains are release 1.1's, so a chip that placed release 1.1
takes release 1.2 in the same place.

What was not run is listed in runs/signoff_11.rst. Open at the release, and why it goes ahead: the items of releases
1.0 and 1.1 stand as before (the far gate pair, the surviving mutant, the TX FIFO margin, the weaknesses of the
ordered-set logic); the always-on leaf of release 1.1 at 331.3 ps at SS cannot be mended without moving or adding a
cell, and stays 17 ps under the insertion limit; the router holds the other clock nets only because the route step
stops on any that moves; the shift models are exact only at the block's own drivers, loads and budgets. None of
these misses a target of the specification.
