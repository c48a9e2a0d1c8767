Marker folded into the interleaver input register
=================================================

After the interleave depth went to 32 and the marker flag was split into one copy for each of macros 0 and 2
(commit 8b66b76), placement missed core_clk by 244 ps on four endpoints. All four ran from
``u_interleaver.marker_due[0]`` to the write data of interleave macro 0::

    -243.7  u_interleaver.marker_due[0]$_DFF_P_ -> u_interleaver.g_bank[0].u_sram.u_macro/wd_in[110]
      58.5  QN of the flag flop
    25 repair buffers in a chain (rebuffer3098 .. rebuffer3171), 866 ps
     148.1  AO32x1 that selects the marked word
      31.8  wire to the SRAM pin

A copy of the flag for each macro did not shorten the net, because one flag still selects the marker on every
bit where the marker has a one, and those bits reach pins spread along the 84 um edge of the macro. Repair then
strings load buffers along the edge. The marker is now added as the word enters the interleaver's input
register (``enc_q``), one cycle ahead of the bank write, so every SRAM takes its write data straight from a flop,
as the other 64 bits already did. The marker lands only on address 16, which only macros 0 and 2 write, so the
fiber output is unchanged: the interleave unit bench passed all eight tests at depth 32 and the eleven top-level
runs passed.

Both runs below used the committed floorplan, grid, scan swap and placement scripts with the committed
constraints, on a synthesis of the RTL of the commit named.

=============================== ======================= =======================
Figure                           8b66b76 (flag per        1498cb7 (marker in
                                 macro)                   enc_q)
=============================== ======================= =======================
Synthesized cells                 69,863                   70,188
Cells after placement             about 75,000             75,012
core_clk WNS (ps)                 -243.7                   -8.8
core_clk TNS (ps)                 -356.5                   -10.9
core_clk failing endpoints        4                        2
pclk WNS (ps)                     +165.9                   +159.6
Design area, utilization          25,192 um2, 56%          25,167 um2, 56%
=============================== ======================= =======================

The two remaining endpoints run from the deinterleaver's write address register ``address_d[8]`` to the
address pins of deinterleave macros 2 and 3 (-8.8 and -2.1 ps). They are within the placement target of -47 ps
and are left to the repair after the clock tree. Hold, the clock tree and routing were not run in this record.
