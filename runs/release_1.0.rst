Release 1.0
===========

Release 1.0 is commit be4ea2b. It rests on run signoff_09, which rebuilt that commit from a clean clone beside the
locked limits, and on the runs whose changes it carries: extract_01 (the flow extracts as sign-off does, and the
SRAM clock feed), views_01 (the hand-off views and their read-back), and the testbench cases of the closure work,
whose outcomes are rows R1 to R10, S1 to S4, V1 to V6 and C1 and C2 of *Ingot-RTMR design review*.

What was run on that clone, in this order:

1. ``make signoff THREADS=8``: synthesis, the flow to GDS and the hand-off views, then the equivalence proof of the
   final netlist, the clock report at SS, TT and FF, the scan shift and four-state checks, the read-back of the
   views, and the Vt mix, outline and idle-power checks. All passed. Its sign-off step was given ``--record`` and
   ``--release`` together, which the command refuses, so the target returned 2 with every other step passed.
2. ``signoff run signoff/ingot_rtmr.toml --record``: SIGNOFF PASS, 29 checks passed, figures written to
   runs/signoff.csv.
3. ``signoff run signoff/ingot_rtmr.toml --release``, with the record just written::

       PASS  lock         2 of 2 items passed, 0 s
       PASS  rebuilt      4 of 4 items passed, 2 s
       PASS  goals        4 of 4 items passed, 0 s
       PASS  record       25 of 25 items passed, 0 s
       SIGNOFF PASS ingot_rtmr: 30 passed; not applicable: frozen, antenna, levels, faults

What was not run: no layout-versus-schematic deck exists for ASAP7, so sign-off traced the GDS's metal to the cells'
pins without extracting devices; the kit has no antenna rules; the SRAMs are black boxes with typical-only timing
views, so every figure that touches them is an estimate; the flat timing of a parent was not run, since the block
has no hierarchy; the shift mode has no timing model among the hand-off views.

The hand-off is what ``make handoff`` builds from this commit (GDS, SPEF at each corner, the SDC of both modes and
the final netlist under build/flow), together with the committed abstract LEF and the Liberty models at SS, TT and
FF in views/, which the sign-off found equal to the ones it rebuilt. doc/integration.rst says how to use them, and
doc/trunk.rst gives the trunk plan with its latency per branch and the idle-power figure.

Open at the release, and why it goes ahead: the trunk's rule of double width and spacing is written by the router
as taper at the least width, and the trunk meets its limits as built; the far gate pair stands short of its merge
point, as row C1 decides; one mutant survives, above both mutation bars, and the decoder's unit testbench catches
it; a host that sends two ordered sets in a row inside a flit breaks the PIPE receive rule, and the block does not
flag it. None of these misses a target of the specification.
