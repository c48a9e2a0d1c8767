Trial synthesis at interleave depths 48 and 32
==============================================

The whole design was synthesized twice from the RTL of commit dfbeb66, once with ``INTERLEAVE_DEPTH`` at 48 and
once at 32. The override was given to synthesis only, and the RTL default was left alone. Both runs used the
functional constraints (``constraints/func.sdc``) and the ASAP7 slow-corner libraries, LVT first, then RVT and
SLVT, with the SRAM views last. Registers were kept by name and every flop is an LVT DFFHQN that the layout can
swap for a scan flop. The units were kept apart with optimisation across their borders, so that cells can be
counted by unit. A flat run of the same RTL at depth 48 gave the same total, 77,201 cells.

You can repeat a run with the synthesis script in tools/ (see tools/README.rst) and the words
``hierarchy=1 param=INTERLEAVE_DEPTH=32``. The unit table comes from its ``units.rpt``.

design.json at that commit did not list ``rtl/ingot_gf_inverse.sv`` and ``rtl/ingot_corner_turn.sv``, which the
Chien/Forney unit, the interleaver and the deinterleaver instantiate. Both runs added them by hand.

Results
-------

Cells exclude the ten SRAM macros. Area is the standard-cell area in um2. The macros add 11,466 um2 at both depths
(eight fakeram_256x128 at 1,375.9 um2 and two fakeregfile_64x64 at 229.3 um2).

====================== ======== ======== ========== ======== ======== ==========
Unit                    Cells 48 Flops 48  Area 48    Cells 32 Flops 32  Area 32
====================== ======== ======== ========== ======== ======== ==========
u_decoder                23,324    1,966    2,992.7   23,538    1,966    3,024.7
u_deinterleaver          15,038    3,875    2,181.9   11,014    2,848    1,589.1
u_interleaver            13,973    3,540    2,023.8    9,747    2,512    1,402.2
u_tx_adapter             12,283    7,488    2,788.3   12,303    7,488    2,800.4
u_rx_adapter              8,253    5,140    1,886.8    8,241    5,140    1,882.9
u_encoder                 3,035      261      474.1    3,007      261      469.0
u_ring_node               1,360      398      198.3    1,359      398      197.7
u_clock_control              28        4        3.4       28        4        3.5
Gates and synchronizers      20        8        6.0       20        8        6.0
Top-level glue              749      258      101.3      756      258      101.4
**Total**                78,063   22,938   12,656.6   70,013   20,883   11,476.9
====================== ======== ======== ========== ======== ======== ==========

The planned size is 50,000 instances. Depth 32 comes nearer, at 70,013 cells (40% over the plan), against 78,063
(56% over) at depth 48. Both stay under the specification's ceiling of 100,000 cells. The depth changes only the
interleaver and the deinterleaver, by 8,250 cells together.

Most of the excess over the plan is storage in flops. The two crossing FIFOs hold 32 and 48 entries of 129 bits,
which is 10,320 flops, and they make the host adapters 20,500 cells at either depth. The decoder is the largest
logic unit at about 23,000 cells.

Timing
------

The synthesis estimate of the layout misses core_clk at both depths, by 669 ps at 48 and 681 ps at 32. The worst
path at both runs from ``u_decoder.u_chien_forney.active`` through a chain of sixteen XOR gates to
``stage1_numerator``. The synthesis run then reports the clock out of reach and times the other paths against
what it can reach, so the other misses are not known yet. The SRAM timing in these figures rests on typical-only
views and is an estimate. A run of the same script on the working tree shortly before this commit, with other
edits to the decoder units, missed core_clk by 7 ps at depth 48 and 1 ps at depth 32.

Not checked
-----------

No layout, equivalence proof or gate-level simulation was run on these netlists. Clock tree, scan and repair
buffers are not in the counts. They are expected to add to the cell count at placement.
