Placement regions for the host-side units
=========================================

The floorplan plan puts the RX and TX adapters, the ring node and the encoder in the west strip. The unconstrained
placement of run place_01 put the TX adapter there (x 4 to 37 um for the middle 80% of its cells), the RX adapter
in the middle of the die (x 117 to 155 um), the encoder at x 163 to 177 um and the ring node's registers along the
north edge. Two runs held units in the west strip (x up to 60.3 um, the deinterleave bank less its halo) with an
inclusive region. Only registers and named cells carry a unit's name in the flat netlist, so only those joined the
region, and the unnamed logic followed them by wire. Both runs used the same netlist, settings and local
constraints as place_01, with the region added to the placement script for the trial only.

============================= ============ ============================ ==============================
Figure                         No region    Adapters, ring, encoder      Adapters only
============================= ============ ============================ ==============================
Cells in the region            0            13,367                       12,708
Cells after placement          86,342       95,810                       89,186
core_clk WNS (ps)              +90.2        -509.3                       -561.1
core_clk TNS (ps)              0            -38,598.5                    -52,692.3
core_clk failing endpoints     0            295                          147
pclk WNS (ps)                  +304.5       +54.9                        +247.2
Final overflow                 0.099        0.097                        0.099
============================= ============ ============================ ==============================

With all four units held, the worst paths were the ring node's core-side counter snapshots (26 gates from
``u_ring_node.request_seen`` to ``snap_corrected[25]``), now far from the decoder counts that feed them. With the
adapters alone, the worst path ran from ``u_rx_adapter.h2f_data[105]`` to ``u_encoder.remainder_b[3]``
(20 gates): the encoder stayed near the interleaver, and the hop from the RX FIFO to it crossed the die in one cycle.
The plan gives such long hops one or two pipeline registers, which the RTL does not have yet, so the regions
were dropped and the flow places without them. They can be tried again once the encoder input and the ring
counter paths have their pipeline registers.

Not checked: the pclk tree spread that the regions were meant to shorten was not measured, since no clock tree was
built.
