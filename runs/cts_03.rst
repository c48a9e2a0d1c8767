Third clock tree: a routed trunk, and split FIFO entry gates
============================================================

Run cts_03 first measured the clock figures of the signed-off layout of run signoff_03 (commit 1077a80) on its
extracted parasitics, since ``make clock-report`` had read wires estimated from placement. Two trials then built the
planned trunk, and a third split the TX FIFO entry gates. Each trial was rebuilt from the placed database to the
hand-off views with ``make handoff`` (about 4 minutes) and measured by ``make clock-report`` with ``CLOCK_SPEF`` set
to the final SPEF.

Extracted parasitics
--------------------

On the extracted wires the layout of signoff_03 read 379.1 ps of core_clk insertion at SS (402.4 ps estimated)
and 97.6 ps of skew (62.6 ps estimated). The estimate had priced the macro clock wires too slowly, so the interleave
SRAMs came out 281 ps early once extracted::

    clock_report: branch interleave             min  281.4 max  354.1 mean  346.8 ps over 2515 sinks
    clock_report: FAIL core_clk insertion (ps)                     379.1 (limit 350)
    clock_report: FAIL core_clk skew (ps)                           97.6 (limit 80)

``make signoff`` now gives the clock figures the final SPEF. The extraction rules have one corner, so the slow
corner's SPEF serves SS, TT and FF.

Trunk to the tap points
-----------------------

The trunk trial (runs/cts_03_trunk.patch on commit efd6ff8) took the deferred-merge embedding of run cts_01 back
into flow/trunk.tcl. It merged host with decoder and interleave with deinterleave, and put each pair of gates at
its merge point: (70.9, 69.4) um, 204 um of wire from the mux, and (194.0, 83.0) um, 67 um away. The root buffer's
net ran straight to the far pair, and a buffer sized on estimated delays fed the near pair. The trunk nets got a
rule of double width and spacing on M6 and M7.

In the first run, repair at global routing cut the trunk at x = 141 um with a slew buffer, and the far gates came
out at 189 ps. The second run kept the trunk nets out of repair (dont-touch). Its trunk net then ran 184 um on M6
and 18 um on M7 under the rule, and the far gates read 129.5 ps: the mux takes 49 ps from the port, and the root
buffer and 204 um of wire take the rest. The near pair's buffer had been sized on estimated wires, which had priced
the far branch 137 ps, and it came out 10 ps later than the far pair.

The host region's latest sink also came 16 ps later than with the gates at the root. The host tree from the tap is
shorter, but by less than the trunk adds, because the latest sinks are the TX FIFO entries, whose delay lies behind
their entry gates.

Split entry gates
-----------------

The latest sinks are TX FIFO entry flops. The FIFO is placed by bit, so each entry's 129 flops span the whole FIFO,
about 48 x 140 um, and each entry gate drove four levels of tree. A first trial pulled each entry's flops 60% of the
way to their centroid after global placement. It took the host's latest sink from 383.8 to 330.9 ps on the clock
tree database, but global routing then overflowed on 2,660 edges over the FIFO, because each bit's write and read
wires now crossed the whole FIFO, so it was dropped.

The clock tree stage now splits each TX FIFO entry gate instead (commit 22af7cc). Copies of the gate on the same
clock, enable and test enable take a quarter of the entry's flops each, sorted by height, and stand at their
centroid. The 48 gates became 192, and the entry trees lost a level.

Results
-------

=================================== ========== ============ =========== ============ ============
Figure at SS, extracted              Limit      signoff_03   Trunk, run 2  Split gates  Result
=================================== ========== ============ =========== ============ ============
Port to each gate                    120 ps     82.3-82.7    129.5-139.5  81.9-83.0    pass
Gate arrival spread                  15 ps      0.3          10.0         1.1          pass
core_clk insertion                   350 ps     379.1        395.6        334.5        pass
core_clk skew                        80 ps      97.6         71.5         72.0         pass
pclk insertion                       350 ps     279.1        273.0        261.3        pass
pclk skew                            80 ps      15.5         15.3         14.9         pass
=================================== ========== ============ =========== ============ ============

With the split gates every limit also holds at TT (core_clk 258.8 ps, skew 51.4 ps, gates 62.2 to 63.4 ps) and
FF (218.9 ps, 41.2 ps, 51.7 to 52.9 ps). At the routing stage, setup at SS read +120.3 ps and hold at FF +8.1 ps.

The trunk was not kept. With the split gates the host would still end about 16 ps later behind a trunk, near the
350 ps limit, and the far gates miss the 120 ps limit by 10 ps before the near pair is matched. Together with the
trunks of runs cts_01 (262 to 267 ps with buffers every 60 um) and cts_02 (118 to 167 ps), this is the third trunk
that missed the gate limit. The gates stay beside the root buffer, and doc/design_review.rst (row C1) gives the
measured figures.

Not checked here: the trials ran no sign-off. Run signoff_04 judges the layout with the split gates.
