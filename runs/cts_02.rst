Second clock tree
=================

Run cts_02 is ``make cts`` with the flow/cts.tcl of this record, on a placed database rebuilt by ``make place``
after the scan clock mux was changed in the RTL. The netlist also carries other changes made since cts_01, so it has
15,302 core_clk flops where cts_01 had 17,350. Figures come from ``make clock-report`` on build/flow/4_cts.odb, with
parasitics estimated from placement. They are estimates, because the wires are not routed and the SRAM views are
typical only.

Causes and fixes
----------------

The mux cost 98 ps in cts_01. Synthesis had mapped it to an ``OA222x2`` with the clock on two inputs. The RTL now
builds it from an ``AO22x2`` and an ``INVx2`` on the select, which takes 32 ps from the port at SS. The ``AO22x2``
could not drive the four gates itself (91 ps in one trial), so a ``BUFx24`` root buffer drives them.

A trunk ahead of the gates could not meet the gate limit. The estimate prices the clock wires near M5, and two
``BUFx24`` stages over 230 um reached the gates at 157 to 167 ps. One stage with the gates gathered 30 um around
the DME root reached them at 118 to 133 ps, with a spread of 15.3 ps. The gates now stand beside the root buffer and
see 65 ps. The regional trees carry the distance instead, and with the gates at the root that wire is gated too. The
host's latest sink came 27 ps earlier than with the two-stage trunk.

The 48 TX and 32 RX FIFO entry gates now get their trees in a call of the tree builder of their own, before the
regional trees. The builder then balances each region's directly driven flops against the entry trees, and the host
region spans 18 ps where cts_01 spanned 200.

The SRAM clock pins have 25 fF and stand against the top of the core, 86 um from the nearest row, so their wire alone
takes about 70 ps. Each macro gets its own buffer below it, fed from higher up the tree until it is no later than
the latest register::

    cts: latest register arrival 381.5 ps
    cts: clk_macro_5 moved up to clknet_3_2_0__022047_, 411.5 -> 355.2 ps

SLVT tree cells took 43 ps off the host's latest sink. Balancing now delays only early subtrees, into a 60 ps window
below the latest arrival, where cts_01 raised every branch to the latest one.

Results
-------

At SS::

    clock_report: pass trunk to u_gate_host (ps)                    65.5 (limit 120)
    clock_report: pass gate arrival spread (ps)                      0.6 (limit 15)
    clock_report: branch host                   min  364.0 max  382.6 mean  371.8 ps over 7412 sinks
    clock_report: FAIL core_clk insertion (ps)                     382.6 (limit 350)
    clock_report: pass core_clk skew (ps)                           58.5 (limit 80)
    clock_report: pass pclk skew (ps)                               19.9 (limit 80)

=========================== ========== ============== ============== =========
Figure (SS)                  Limit      cts_01         cts_02         Result
=========================== ========== ============== ============== =========
Mux output arrival                      98.4 ps        32.1 ps
Port to each gate            120 ps     262 to 267     65.2 to 65.8   pass
Gate arrival spread          15 ps      5.1 ps         0.6 ps         pass
core_clk insertion           350 ps     813.5 ps       382.6 ps       miss
core_clk skew                80 ps      349.7 ps       58.5 ps        pass
Flops behind the gates       90%        96.8%          96.4%          pass
pclk insertion               350 ps     395.2 ps       264.9 ps       pass
pclk skew                    80 ps      174.2 ps       19.9 ps        pass
=========================== ========== ============== ============== =========

At TT every limit is met (core_clk 244 to 310 ps, pclk 187 to 204 ps), and at FF too (core_clk 200 to 272 ps,
skew 72.0 ps, pclk 156 to 173 ps). Setup and hold were repaired at SS after the tree::

    cts: core_clk setup WNS     43.6 ps TNS        0.0 ps, hold WNS      9.9 ps TNS        0.0 ps
    cts: pclk     setup WNS    160.6 ps TNS        0.0 ps, hold WNS      7.2 ps TNS        0.0 ps
    cts: ring_clk setup WNS   4256.4 ps TNS        0.0 ps, hold WNS      4.0 ps TNS        0.0 ps

Trials
------

Each trial ran the whole stage on a copy of the placed database and was judged by the figures script at SS.

==================================================== ============ =========== ============== =========
Trial                                                Gates (ps)   Spread (ps) core_clk (ps)  Skew (ps)
==================================================== ============ =========== ============== =========
AO22 mux, two BUFx24 trunk stages, entry trees first 157 to 167   10.2        373.0 to 452.4 79.4
One trunk stage, gates 30 um around the DME root     118 to 133   15.3        369.8 to 451.7 81.8
Two trunk stages, wide clusters in both calls        157 to 167   10.2        416.4 to 482.2 65.8
Gates beside the mux, no root buffer                 96.2 to 96.6 0.4         402.2 to 463.4 61.2
Gates beside a BUFx24 root buffer                    69.5 to 70.1 0.6         364.8 to 425.5 60.7
As above, SLVT tree cells                            65.2 to 65.8 0.6         352.3 to 413.3 61.0
As above, macro buffers fed higher up (cts_02)       65.2 to 65.8 0.6         324.1 to 382.6 58.5
==================================================== ============ =========== ============== =========

The last row also gives the entry trees wide sink clusters (32 sinks, 60 um). Removing the root buffer that the tree
builder puts behind each gate, where it drives a single buffer, made the host later (393 ps in the stage's own
timing), so it was taken out again.

Open
----

core_clk insertion misses by 33 ps at SS. The latest sinks are TX FIFO entry flops, behind thirteen stages: the mux
(32 ps), the root buffer (30 ps), the host gate (26 ps), five buffers of the host tree to the entry gate (163 ps,
about 40 ps of it in wire), the entry gate (21 ps) and four buffers of the entry tree (107 ps). Each entry's 129
flops are spread over the host region, with 700 to 1,000 um of tree wire, which keeps the entry trees at four
levels. Placing each entry's word together, or a deeper entry gate, would be the next step.

Not checked: hold at FF was not repaired or measured in this stage, and the figures are not routed. The routing
stage now puts a tree buffer on each functional clock port ahead of the mux, which adds a stage to every figure
here. With the new mux, ``signoff run --only design,bench`` passes, and all eleven bench runs pass, the scan run
through the mux among them.
