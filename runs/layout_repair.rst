Layouts of releases 1.3 and 2.2
===============================

These runs took the repaired RTL of both parts to routed layouts on the outlines and pins of the releases they
replace, and decided the routing layer margin, the TX FIFO entry bands and the trunk budget. Each ran ``make
repair-layout THREADS=4`` or ``make d48-repair-layout THREADS=4`` or a stage of it. The repaired netlists fill
53.8% of release 1.x's core (51.9% in release 1.1) and 52.2% of release 2.0's (50.3% in release 2.1), mostly
because the TX FIFO grows from 48 to 64 words, 2,064 flops more.

Release 1.3: global routing, trial route_05
-------------------------------------------

At release 1.0's placement density of 0.62, global routing left one horizontal edge a track over, at (97.5, 82.7)
um under the deinterleave banks (route_05a). At 0.60 it left two M6 edges a track over at (71.3 to 72.4, 10.8) um,
capacity 7 and usage 8 (route_05b). The eight nets there are the write data of the decoder's delay regfile, whose
pins stand on its west edge next to the host strip, coming down from rows 50 to 75 um, and the M6 straps leave
seven tracks at that corner. From the same tree database, keeping 15% of M6 back instead of 20% routed with no
overflow (route_05c), and 15% on M4 to M7 left one edge over elsewhere (route_05d). The layout keeps 0.60 and M6 at
15% (flow/settings_repair.tcl).

Release 1.3: TX FIFO entry bands, runs repair_01 and repair_02
--------------------------------------------------------------

Run repair_01 (four bands for each TX FIFO entry gate, as in release 1.1) routed with no router marker and gave
+129.2 ps of setup and +8.1 ps of hold at FF, but the host branch, which holds the TX FIFO, reached 345.0 ps of
insertion at SS against the limit of 350 ps. Release 2.2's first layout reached 351.7 ps with the same FIFO (below).
Run repair_02 splits each entry gate into six bands, so that a band's flops stand within the height that four
bands spanned at 48 entries, and reads the ring reset bounds added to constraints/func_ring_node.sdc after
repair_01.

============================ ============ ============
Figure (final layout)         repair_01    repair_02
============================ ============ ============
Setup at SS, func             +129.2 ps    +108.7 ps
Hold at FF, func              +8.1 ps      +7.2 ps
core_clk insertion at SS      345.0 ps     339.9 ps
Trunk to the regional gates   94.2-97.0    91.1-93.2
Router markers                0            0
============================ ============ ============

Release 2.2: runs d48_repair_01 to d48_repair_04 and trial cts_05
-----------------------------------------------------------------

Run d48_repair_01, with release 2.1's settings, routed with no marker and gave +32.0 ps of setup after the
threshold round and +8.1 ps of hold at FF, but the host branch reached 351.7 ps at SS (min 324.2, mean 338.3 over
9,476 sinks) with the far pair of regional gates at 97.8 ps of trunk. The latest leaf's path at the tree stage runs
through the host gate at 96 ps, six buffer levels of the host tree to an entry gate and two more below it. The far
pair stands east of its regions, so the regional trees' buffers carry the clock the rest of the way.

Run d48_repair_02 split the entry gates into six bands as in release 1.3. The latest host leaf at the tree stage
did not move (371.8 ps, late, against 371.0), and global routing left one M2 edge over among the added gates at
(54.7, 38.8) um. Trial cts_05 then ran the tree stage alone on the same placement with four bands and the far pair
pulled in to a trunk budget of 110 ps (cts_05a), 100 ps (cts_05b) and 90 ps (cts_05c): the latest host leaf read
370.3, 369.6 and 351.3 ps late, because the trunk's unbuffered wire is slower than the tree's buffers over the same
way. At 90 ps the near pair, at 100 ps, stays within the gates' 15 ps spread.

Run d48_repair_03 (four bands, budget 90 ps) left two M6 edges over at the top west corner of the decoder's delay
regfile, (77.5 to 78.7, 11.4) um, capacity 3, the same place as release 1.3's, and run d48_repair_04 keeps 15% of
M6 back as release 1.3 does (flow/settings_d48_repair.tcl).

Release 2.2: the power goal, runs d48_repair_05 and d48_repair_06
-----------------------------------------------------------------

Run signoff_21 on layout d48_repair_04 read 46.226 mW of standard-cell power against release 2.1's goal of 45.645
mW (runs/signoff_21.rst). The TX FIFO's eight read group registers, 1,032 flops on pclk that load on every edge,
drew 2.0 mW, and only the group of the next read index is ever taken, so run d48_repair_05 clocked each group
register, in both crossing FIFOs, through a clock gate of its own. The tree stage built no tree below the new gates,
each of which drove its 129 flops directly, and the regional trees were balanced to them: core_clk insertion read
442.3 ps at SS and skew 118.8 ps. Run d48_repair_06 gave the group gates trees of their own first, as the fine
gates have. Insertion came to 346.1 ps, but the trunk's merge topology changed with the host region's new sinks:
the host gate stood alone as the far tap at 82.7 ps and the other three gates at 101.7 to 102.2 ps, 19.5 ps apart
against the 15 ps limit. The power of that layout was not measured. Release 2.2 went back to layout d48_repair_04,
rebuilt from the same sources, and the power goal stands open in signoff/pending.

Release 2.2: one read register in the TX FIFO, run d48_repair_07
----------------------------------------------------------------

Run d48_repair_07 lays out release 2.2 from RTL at commit 9e03508, where the TX FIFO reads through one register
that takes the word at the next read index on every pclk edge (``ingot_async_fifo`` parameter ``WORD_REGISTER``, set
in ``ingot_tx_adapter`` only), in place of its eight group registers and the group select behind them. The head
word is the same in every cycle, and the register is 129 flops where the groups were 1,032. The RX FIFO keeps its
group registers, so the core_clk regions and their sinks are those of run d48_repair_04: the host region has 9,476
flops in both, and the regional gates came to 88.5 to 99.3 ps at the tree stage on global routes. Settings are
those of d48_repair_04.

The pclk path into the new register, from the read pointer through the FIFO's valid compare, the read enable and
the next read index to the 64-way select, is the worst of the layout, at +29.8 ps of setup at SS in the flow's final report
(d48_repair_04: +33.5 ps, on a core_clk path). The timing repair rebuilt the logic that drives the enable of TX
FIFO entry 23's gate for the original and two copies but not for the third, so the project's equivalence job
first refused to fold that copy; the job now proves such a pair of nets equal before it folds (tools/README.rst),
and the final netlist is EQUIVALENT.

============================== ================== ==================
Figure (final layout)           d48_repair_04      d48_repair_07
============================== ================== ==================
Setup at SS, func (flow)        +33.5 ps           +29.8 ps
Regional gates at SS            83.0 to 89.9 ps    84.1 to 90.8 ps
core_clk insertion, skew, SS    337.9 ps, 55.4 ps  337.5 ps, 63.5 ps
pclk insertion, skew, SS        309.6 ps, 27.8 ps  272.0 ps, 21.3 ps
Idle power over full load, TT   11.16%             8.36% (3.51 of 41.96 mW)
Standard-cell power, TT         46.226 mW          42.588 mW
SLVT share                      3.49% of 93,927    3.39% of 92,292
Utilization                     52.19%             51.50%
============================== ================== ==================

The standard-cell power is from ``signoff run --only power,clocks,slack,electrical`` on the layout (all four
passed), summed over the cells of the power report without the macros, which gives 46.226 mW for run signoff_21's
report; run signoff_24 signed the layout off (runs/signoff_24.rst). The TX FIFO drew 3.33 mW where it drew 5.20 mW,
and pclk's tree is smaller. The idle figure fell because the group registers were clocked in idle too. The layout
was rebuilt byte for byte on a clean clone (final DEF SHA-256 b72fbbe7...).
