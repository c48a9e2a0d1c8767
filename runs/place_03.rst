Narrower gaps between the SRAM backs
====================================

The west strip came out at 64.8 um in run place_01, short of the planned 70 um. The SRAMs carry no pins on their
back edges, so the gaps between back-to-back SRAMs (three of them along the band) were narrowed from 2.16 to
0.216 um in a trial run, which widened the strip to 70.6 um. Both banks moved about 6 um east. To keep neighbours from overlapping
once the site-grid rounding can exceed the gap, the floorplan now places each SRAM from the previous one's edge,
rounded up. The netlist and constraints were those of place_01, and the committed constraints were used.

=============================== =============== =============== =================
Figure                           2.16 um, old     0.216 um        2.16 um, new
                                 rounding                         rounding
=============================== =============== =============== =================
West strip (um)                  64.8             70.6            64.7
core_clk WNS (ps)                +90.2            -215.7          +36.5
core_clk TNS (ps)                0                -11,378.0       0
core_clk failing endpoints       0                72              0
pclk WNS (ps)                    +304.5           +247.1          +312.0
Cells after placement            86,342           86,298          86,452
=============================== =============== =============== =================

With the narrow gaps, all ten worst paths ran from ``u_interleaver.marker_due`` to the write data of the
interleave SRAMs (``wd_in``), for example::

    -215.7  u_interleaver.marker_due$_DFF_P_ -> u_interleaver.g_bank[3].u_sram.u_macro/wd_in[77]
     51.8   QN of the marker flop
    12 repair buffers in a chain (load_slew7009 .. load_slew7031), 699 ps
    143.3   XOR2x2 that puts the marker on the word
    182.3   wire from the XOR to the SRAM pin

The marker flag selects the marker XOR on every write-data bit where the marker has a one, and that word goes to
all four interleave SRAMs, whose pins run along 84 um of each channel edge. In the runs at 2.16 um the same path
had 343 ps of slack. The path is this fragile because one register drives every bank. The RTL should give each
bank its own copy of the flag (or its own write-data register under the bank), as the plan's corner turns
intend. The 2.16 um gaps were restored, and the west strip stays at 64.7 um.

The rerun at 2.16 um with the new rounding moved the interleave bank by a few nanometres and changed core_clk
slack from +90.2 to +36.5 ps, with the encoder's remainder registers now the worst paths. Slack at this stage
therefore moves by tens of picoseconds with small changes to the floorplan, and single runs should be compared
with that in mind.

Not checked: channels with placement rows (a smaller halo and soft blockages in the channels) were not tried. They
would let the XOR and later hold buffers sit next to the SRAM pins, at the price of routing room in the channels.
