First full sign-off pass of release 2.0
=======================================

Run signoff_12 ran ``signoff run signoff/ingot_rtmr_d48.toml -j 4`` in every mode on the first routed layout of
the derivative at commit 6e6b51d (run d48_01), before its testbench patch was in. It ended in SIGNOFF FAIL with 21
checks passed and eight failed::

    PASS  lock         3 of 3 items passed, 0 s
    ERROR coverage     1 of 2 items passed, 37 s
    PASS  size         2 of 2 items passed, 40 s
    ERROR bench        0 of 1 items passed, 41 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  placement    4 of 4 items passed, 156 s
    PASS  grid         7 of 7 items passed, 163 s
    PASS  crossings    16 of 16 items passed, 189 s
    ERROR power        0 of 1 items passed, 347 s
    ERROR ir           0 of 1 items passed, 347 s
    PASS  lvs          7 of 7 items passed, 396 s
    ERROR gatesim      0 of 2 items passed, 405 s
    PASS  equiv        6 of 6 items passed, 409 s
    ERROR mutants      0 of 1 items passed, 541 s
    PASS  parasitics   3 of 3 items passed, 673 s
    PASS  electrical   13 of 13 items passed, 673 s
    PASS  slack        42 of 42 items passed, 683 s
    PASS  corners      11 of 11 items passed, 685 s
    PASS  macros       11 of 11 items passed, 701 s
    PASS  rtl          7 of 7 items passed, 1195 s
    PASS  routing      5 of 5 items passed, 1333 s
    PASS  exceptions   3 of 3 items passed, 1506 s
    PASS  constrained  19 of 19 items passed, 1506 s
    PASS  clocks       16 of 16 items passed, 1506 s
    PASS  sdc          23 of 23 items passed, 1507 s
    PASS  drc          3 of 3 items passed, 1965 s
    ERROR goals        0 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ingot_rtmr_d48 (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, power, ir,
    goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every failure but the record had one cause, the one of row L2: the testbench copy was release 1.1's, which
instantiates ``ingot_rtmr``, and the checks that simulate stopped with::

    error run: the bench does not build: %Error-MODMISSING: build/d48/tb/ingot_rtmr_tb.sv:38:3: Cannot find file
    containing module: 'ingot_rtmr'

so the bench, coverage, mutants, gate-level runs, the workload's power and the IR drop, and the goals on the bench's
figures were not measured. The record fails on the first run of a configuration, which has no row in
runs/signoff.csv. Each miss was listed in signoff/pending (commit 0b1a4ef) and the fix followed as one class: the
derivative's testbench patch was merged, make now needs it, and the bench was run again on the RTL with the hunt
confirmation. Its align_worst run then failed once, because the patch still bounded lock by the hunt alone::

    ERROR worst-case hunt: no lock within 167689 core cycles

Lock came 1,224 cycles after the find, the confirmation that *Ingot-RTMR specification*, Hunt confirmation, states,
and the bound now adds it (168,913 cycles). All twelve runs then passed (18 of 18 items, align_worst locked at
168,589 cycles).

The layout checks passed on this first pass with these figures:

================================== ===================== ==========
Figure                             signoff_12            Limit
================================== ===================== ==========
Setup, func, SS / TT / FF          +95.5 / +299.9 / +330.4 ps  0 ps
Setup, shift, SS                   +4.24 ns              0 ps
Hold, func and shift, SS / TT / FF +26.2 / +14.5 / +8.2 ps  0 ps
Cells, synthesized / placed        77,770 / 99,430       150,000 synthesized
Die area                           47,205.6 um2          none yet
DRC violations                     0                     0
================================== ===================== ==========

The SRAM figures rest on typical-only views and are estimates.
