Second clock tree
=================

Run cts_02 is ``make cts`` with the flow/cts.tcl of this record. Make rebuilt synthesis and placement first, so the
netlist has the new scan clock mux and the RTL changes made since cts_01, with 15,300 core_clk flops where cts_01 had
17,350. Figures come from ``make clock-report`` on build/flow/4_cts.odb, with parasitics estimated from placement.
They are estimates, because the wires are not routed and the SRAM views are typical only.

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
region spans 20 ps where cts_01 spanned 200.

The SRAM clock pins have 25 fF and stand against the top of the core, 86 um from the nearest row, so their wire alone
takes about 70 ps. Each macro gets its own buffer below it, fed from higher up the tree until it is no later than
the latest register::

    cts: latest register arrival 381.5 ps
    cts: clk_macro_5 moved up to clknet_3_2_0__022047_, 411.5 -> 355.2 ps

That log is from a trial on the earlier placement. On the final one every macro already met the latest register
from the parent of its leaf.

SLVT tree cells took 43 ps off the host's latest sink. Wide sink clusters for the entry trees (64 sinks, 120 um)
shortened each entry tree by about 20 ps, but the host's latest sink gained only 5 ps, because the regional tree
kept its depth. Balancing now delays only early subtrees, into a 60 ps window
below the latest arrival, where cts_01 raised every branch to the latest one.

Results
-------

At SS::

    clock_report: pass trunk to u_gate_host (ps)                    65.7 (limit 120)
    clock_report: pass gate arrival spread (ps)                      0.4 (limit 15)
    clock_report: branch host                   min  356.0 max  375.7 mean  367.0 ps over 7412 sinks
    clock_report: FAIL core_clk insertion (ps)                     375.7 (limit 350)
    clock_report: pass core_clk skew (ps)                           60.1 (limit 80)
    clock_report: pass pclk skew (ps)                               16.4 (limit 80)

=========================== ========== ============== ============== =========
Figure (SS)                  Limit      cts_01         cts_02         Result
=========================== ========== ============== ============== =========
Mux output arrival                      98.4 ps        31.7 ps
Port to each gate            120 ps     262 to 267     65.3 to 65.7   pass
Gate arrival spread          15 ps      5.1 ps         0.4 ps         pass
core_clk insertion           350 ps     813.5 ps       375.7 ps       miss
core_clk skew                80 ps      349.7 ps       60.1 ps        pass
Flops behind the gates       90%        96.8%          96.4%          pass
pclk insertion               350 ps     395.2 ps       274.0 ps       pass
pclk skew                    80 ps      174.2 ps       16.4 ps        pass
=========================== ========== ============== ============== =========

At TT every limit is met (gates 49.7 to 50.1 ps, core_clk 237.8 to 293.7 ps, pclk 197.5 to 210.5 ps), and at FF
too (gates 41.5 to 41.9 ps, core_clk 195.5 to 250.9 ps, pclk 165.1 to 177.5 ps). Setup and hold were repaired at SS
after the tree::

    cts: core_clk setup WNS     28.6 ps TNS        0.0 ps, hold WNS      7.6 ps TNS        0.0 ps
    cts: pclk     setup WNS    103.9 ps TNS        0.0 ps, hold WNS      4.7 ps TNS        0.0 ps
    cts: ring_clk setup WNS   4214.1 ps TNS        0.0 ps, hold WNS      1.5 ps TNS        0.0 ps

``make clock-report-bad`` moved the decoder gate to the core's southwest corner, and the script failed on it as it
must (decoder gate 355.2 ps, spread 274.2 ps).

Trials
------

Each trial ran the whole stage on a copy of the placed database from before the interleaver change, and was judged by
the figures script at SS. The last row is the final script on the final placement.

==================================================== ============ =========== ============== =========
Trial                                                Gates (ps)   Spread (ps) core_clk (ps)  Skew (ps)
==================================================== ============ =========== ============== =========
AO22 mux, two BUFx24 trunk stages, entry trees first 157 to 167   10.2        373.0 to 452.4 79.4
One trunk stage, gates 30 um around the DME root     118 to 133   15.3        369.8 to 451.7 81.8
Two trunk stages, wide clusters in both calls        157 to 167   10.2        416.4 to 482.2 65.8
Gates beside the mux, no root buffer                 96.2 to 96.6 0.4         402.2 to 463.4 61.2
Gates beside a BUFx24 root buffer                    69.5 to 70.1 0.6         364.8 to 425.5 60.7
As above, SLVT tree cells                            65.2 to 65.8 0.6         352.3 to 413.3 61.0
As above, macro buffers fed higher up                65.2 to 65.8 0.6         324.1 to 382.6 58.5
As above, entry clusters of 64 sinks and 120 um      65.2 to 65.8 0.4         317.0 to 377.9 60.9
The same, final placement (cts_02)                   65.3 to 65.7 0.4         315.6 to 375.7 60.1
==================================================== ============ =========== ============== =========

The row with the macro buffers also gives the entry trees clusters of 32 sinks and 60 um. Removing the root buffer
that the tree builder puts behind each gate, where it drives a single buffer, made the host later (393 ps in the
stage's own timing), so it was taken out again. Moving every leaf buffer later than 340 ps onto its grandparent net
moved 619 leaves in one round and overloaded the upper nets (391 ps), so that trial was stopped.

Open
----

core_clk insertion misses by 26 ps at SS. The latest sinks are TX FIFO entry flops, behind twelve stages: the mux
(32 ps from the port), the root buffer (29 ps), the host gate (26 ps), four buffers of the host tree to the entry
gate (145 ps, about 40 ps of it in wire), the entry gate (29 ps) and four buffers of the entry tree (110 ps). Each
entry's 129 flops are spread over the host region, with 700 to 1,000 um of tree wire, which keeps the entry trees
at four buffers and 89 to 137 ps. Placing each entry's word together, or a stronger entry gate than the ``ICGx2``
that the RTL picks, would be the next step.

Not checked: hold at FF was not repaired or measured in this stage, and the figures are not routed. The sign-off
clocks check wants registers on port paths within 30 ps of the mean arrival on ASAP7, and the balancing window here
is 60 ps wide, so that check may fail until the port registers are pulled toward the mean. The leakage of the SLVT
tree cells was not measured. The routing
stage now puts a tree buffer on each functional clock port ahead of the mux, which adds a stage to every figure
here. With the new mux, ``signoff run --only design,bench`` passes, and all eleven bench runs pass, the scan run
through the mux among them.
