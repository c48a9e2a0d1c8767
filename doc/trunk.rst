core_clk tree
=============

core_clk enters on the east edge, passes a ``BUFx6f`` port buffer and the scan clock mux (``u_mux_core``), and
reaches one ``BUFx24`` root buffer beside the mux. The mux is built in the RTL from an ``AO22x2`` cell with an
``INVx2`` on the select, because synthesis maps a plain mux to an ``OA222x2`` with the clock on two of its inputs.
The root drives the trunk, one net routed west on M6 and M7, which carries the clock to
the four regional gates (``u_gate_host``, ``u_gate_interleave``, ``u_gate_deinterleave``, ``u_gate_decoder``) at two
tap points, and the root of the always-on branch beside the mux. Each gate drives its own regional tree. pclk and
ring_clk get trees of their own from their muxes, which are placed beside their ports on the west edge.

The tap points come from deferred-merge embedding under Elmore delay. Each region's sink centroid is a leaf, the
merge tree is built bottom up on the trunk wire's resistance and capacitance, and its nodes are embedded top down from
the mux. The two merge points below the root are the taps. The interleave and deinterleave gates stand at theirs,
67 um from the mux. The host and decoder pair stands short of its merge point, as the next section explains.

In releases 1.0 and 1.1 the trunk net carries a rule of double width and spacing on M6 and M7, which asks for a
64 nm wire. The kit's technology LEF allows only widths of 32, 160, 288, 416 and 544 nm on these two layers, so 64 nm
is not a legal width at all, and the router writes the trunk's 76.7 um at the least width of 32 nm as taper and warns
that it did so. In those layouts the trunk's neighbours on M6 stand at least 96 nm away along all but 0.38 um of its
run, although the taper carries no spacing. From release 1.2 the trunk has the spacing rule derived in the next
section. Global routes price the trunk about 16 ps slower than its extracted wire in the placement estimate of run
cts_04, and about 1 ps faster with the extraction rules read (run trunk_01).

The trunk's rule
----------------

From release 1.2 the trunk is a 32 nm wire with a spacing of 96 nm on M6 and M7, one free track on each side. A
wider wire cannot be signed off with this kit, for two reasons:

- The extraction rules hold one width for M6 and M7 (32 nm). A 160 nm trunk would be extracted, timed and reported as
  a 32 nm wire. Drawn at 160 nm it would reach the gates about 16 to 18 ps earlier against the always-on root
  (*Ingot-RTMR design review*, row G1), and hold from the regions to the always-on branch at FF would fall below zero
  with no check seeing it. Global routes show the effect, because they price a rule's width: with release 1.0's rule
  of 64 nm the gates came out 10 ps earlier there, and hold at FF fell to -2.0 ps (run trunk_01).
- The router keeps a wide rule on M6 and M7 only at the least width and writes it as taper, as it does with release
  1.0's rule (the warning is quoted in tools/README.rst). The kit's only wide vias on these layers are those of the
  power grid, so the trunk's six connections down to the cells could not carry a wide wire either.

The spacing follows from the extraction rules. The table gives the coupling to one neighbour and the whole
capacitance on one side of the wire (coupling and fringe) for M6 with nothing on M7 above, which is the trunk's
case along most of its run, the M6 tracks that the rule takes (track pitch 64 nm), and the wire of other nets that
runs beside release 1.1's trunk at each gap.

============ ============== ================ ============== ======================================================
Spacing      Tracks taken   Coupling         One side       Release 1.1: other nets' wire beside the trunk at this
             on M6          (fF/um)          (fF/um)        gap, over its 76.7 um
============ ============== ================ ============== ======================================================
32 nm        1              0.110            0.142          0.14 um of end pieces of three signal nets
96 nm        3              0.035            0.077          59.1 um, 53.4 um of it the interleave gate's output net
                                                            and the root net of its tree
160 nm       5              0.020            0.070          25.0 um of four signal nets
224 nm       7              0.005            0.072          36.7 um
============ ============== ================ ============== ======================================================

Static timing counts couplings as grounded, so the whole capacitance per side sets the delay. It falls by 46% from
the least spacing to 96 nm and by a further 9% at 160 nm, and wider spacings gain nothing. Release 1.1's extracted
trunk has 11.2 fF of wire, 3.4 fF of it coupling, and its Elmore delay from the root buffer is 29.3 to 33.2 ps to the
gates and 3.3 ps to the always-on root with the pins' loads at SS (7.2 to 7.6 ps and 1.0 ps for the wire alone). The
wire's resistance and capacitance have one corner in the extraction rules, so the wire's share of each figure holds
at SS, TT and FF, and only the cells' share changes by corner.

- A trunk with neighbours at the least spacing on both sides for its whole run would carry 10 fF more, which puts
  the gates 6.4 to 6.8 ps and the always-on root 0.9 ps later, and the leaves with their gates. That is what the
  rule keeps from happening when wires around the trunk are routed again.
- On release 1.1's layout a 96 nm rule changes 0.14 um of wire and 0.38 um of wire and via pads together, which is
  under 0.1 ps at every pin. A 160 nm rule would take 0.2 fF off, 0.12 to 0.14 ps at the gates, but 53.4 um of the
  wire that it pushes away belongs to the interleave gate's output net and the root net of its tree, which are clock
  nets and stay, so the trunk itself has to leave its tracks. Routed in detail, it went down to M4 for 20 um and
  moved a host tree net with it (run trunk_01).
- The rule takes 3 of the about 73 free M6 tracks in each 5.4 um pitch of the power straps, and the trunk runs along
  the foot of the macro band, where M6 carries the macros' signal wires over them. At the taps the trunk drops
  through vias to the gates and the always-on root, and the rule also keeps 96 nm around their pads on M6 and M7.
- Hold changes with the gates against the always-on branch. At 96 nm the gates move by less than 1 ps either way, and
  release 1.1 has 6.4 ps of hold at FF from the regions to the always-on branch and 34.6 ps the other way.

The rule therefore is 96 nm. A regional gate's output net takes it too only if signal wire runs beside it on M6 or
M7 closer than 96 nm for more than 1 um, since below that the rule changes less than 0.1 fF. In release 1.1 the
host and interleave gate outputs run 64 and 33 um on M6 and M7 with 0.08 and 0.20 um of such neighbours, and the
deinterleave and decoder gate outputs stay on M2 and M3, so no gate output net takes the rule and each region's
leaves move only with their gate. The ECO (eco/trunk_rule.tcl) applies the criterion by query and logs each net's
figure.

Gate position against the 120 ps limit
--------------------------------------

The host and decoder merge point lies 204 um of trunk from the mux. Gates placed there reached 129.5 ps at SS
(run cts_03), over the specification's 120 ps from the port to each gate, and the time a long trunk takes is not
won back behind the gates, whose trees are set by their levels. The pair therefore stands on the embedded path from
the root toward its merge point, at the farthest point that keeps its gates within 110 ps on global routes and
within 10 ps of the near pair. In run signoff_09 that point is (179.5, 79.5) um, 85.3 um from the mux, and the
gates are reached at 94.6 and 94.8 ps at SS, 25 ps inside the limit, with all four within 3.0 ps of each other.
The trade is in the regional trees: the host and decoder trees start 119 um east of their merge point, so their
leaves span more wire, and the host region's latest flops (332.4 ps at SS) set the block's insertion delay, 17.6 ps
under the 350 ps limit. The decision is row C1 of *Ingot-RTMR design review*.

The clock tree stage (``make cts``) runs flow/cts.tcl on the placed database and writes ``4_cts.odb`` and
``4_cts.def``. The embedding and the helper procedures that the stage and the figures script share are in
flow/trunk.tcl.

Building the trees
------------------

The stage works in this order:

1. The SRAM and register file clock pins are disconnected, so that the tree builder sees registers only.
2. The clock muxes are moved beside their ports. The core_clk mux and the core_clk clock gates are taken to SLVT, and
   each functional clock port gets its buffer.
3. The tap points are computed, the always-on root and the trunk's root buffer are added, and the gates hang on the
   trunk at the taps. The far pair is pulled toward the root by halving, with the design routed globally at each
   step. The trunk net gets its rule and is kept out of repair, and the enable flops are placed beside their gates.
4. Each of the 48 TX FIFO entry gates is split into four copies on the same clock, enable and test enable. The
   FIFO is placed by bit, so the 129 flops of an entry span the whole FIFO, about 48 x 140 um. Each copy takes a
   quarter of the entry's flops, sorted by height, and stands at their centroid.
5. The 192 TX FIFO entry gates and the 32 RX FIFO entry gates get their trees in a first call of the tree builder,
   with wide sink clusters (64 sinks, 120 um). The builder weighs the delay behind a gate only once that gate's tree
   exists, so these trees must come first.
6. The regional, always-on, pclk and ring_clk trees are built in a second call. The builder then balances the
   directly driven flops of each region against the entry gates' trees.
7. Each macro clock pin gets a ``BUFx16f`` of its own, placed straight below its macro, because no rows run beside
   the SRAM clock pins. The design is then routed globally, and the trees are timed on the global routes from here
   on, because placement estimates put the SRAM clock pins, whose wires run 86 um on M6 and M7, 44 to 48 ps later
   than the extracted wires give. The buffer is fed from the parent of the nearest leaf net and moved up one level at
   a time until the macro is 35 ps earlier than the latest register. Global routes price the macro wires about 7 ps
   easier against the registers than the extraction does, and the balancing can still lift a macro's feed, so with
   a smaller margin two deinterleave SRAMs set the insertion delay (run extract_01).
8. Early subtrees are delayed by ``BUFx12`` stages into a window from 60 ps below the latest arrival of their clock
   up to that arrival. A subtree is delayed at the highest net whose whole subtree fits, so that no branch ends later
   than the latest one already does.
9. The hand-placed cells are marked dont-touch, the constraints are read again with propagated clocks, and setup
   and hold are repaired at SS.

Tree cells are SLVT (``BUFx8``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24``), as are the port buffers, the core_clk mux
and the core_clk gates. The delay stages, the pclk gates and the registers are LVT. The builder gets ``-max_skew 0``
and ``-no_tree_balance``, so that it spends no skew on data paths and does not delay whole trees to save hold
buffers.

Clock figures
-------------

The figures below were measured by scripts/clock_report.tcl (``make clock-report``) on the final layout of run
signoff_09 (build/flow/6_final.odb) with the extracted parasitics that sign-off also uses. Arrivals are from the
core_clk port. The SRAM views are typical only, so the macro pins' figures are estimates.

============================= ========= ========= ========= =========== ==========
Figure                        SS (ps)   TT (ps)   FF (ps)   Limit (ps)  Result SS
============================= ========= ========= ========= =========== ==========
Mux output                    41.2      31.0      25.4
Port to the host gate         94.6      78.9      71.8      120         pass
Port to the interleave gate   91.7      75.8      68.4      120         pass
Port to the deinterleave gate 92.4      76.5      69.2      120         pass
Port to the decoder gate      94.8      79.0      71.9      120         pass
Gate arrival spread           3.0       3.2       3.5       15          pass
Port to the always-on root    71.0      54.4      45.7
host region leaves            315-332   250-265   218-232
interleave region leaves      277-304   216-251   185-226
deinterleave region leaves    294-329   235-262   202-227
decoder region leaves         285-295   225-235   194-204
always-on branch leaves       294-299   229-232   194-197
core_clk insertion            332.4     265.2     232.0     350         pass
core_clk skew                 55.8      48.8      47.3      80          pass
pclk insertion                260.9     200.5     168.9     350         pass
pclk skew                     15.5      14.2      14.6      80          pass
============================= ========= ========= ========= =========== ==========

A region's leaves include its SRAM and register file clock pins. The skew within a region at SS is 17.8 ps (host),
27.3 ps (interleave), 35.6 ps (deinterleave), 9.7 ps (decoder) and 5.2 ps (always-on). Of the 15,301 core_clk flops,
14,743 (96.4%) sit behind the regional gates, against the specification's 90%. The latest core_clk sinks are TX
FIFO entry flops in the host region, at 332.4 ps. The earliest are interleave flops, at 276.6 ps.

Release 1.2 figures
-------------------

The table compares release 1.1's final layout with release 1.2's, each on its own extraction, as ``make
trunk-eco-checks`` writes it (scripts/clock_compare.py, run signoff_11). Arrivals are from the core_clk port, in ps.

============================= ======= ======= ======= ======= ======= =======
Figure                        1.1 SS  1.2 SS  1.1 TT  1.2 TT  1.1 FF  1.2 FF
============================= ======= ======= ======= ======= ======= =======
Port to the host gate         94.6    95.1    78.9    79.4    71.8    72.3
Port to the interleave gate   91.7    91.8    75.8    75.8    68.4    68.5
Port to the deinterleave gate 92.4    92.5    76.5    76.6    69.2    69.3
Port to the decoder gate      94.8    95.2    79.0    79.5    71.9    72.5
Gate arrival spread           3.0     3.5     3.2     3.7     3.5     4.0
Port to the always-on root    71.0    71.0    54.4    54.4    45.7    45.7
host region leaves            315-332 315-333 250-265 251-266 218-232 218-233
interleave region leaves      277-304 277-304 216-251 216-251 185-226 185-226
deinterleave region leaves    294-330 294-330 235-262 235-262 202-227 202-228
decoder region leaves         285-295 286-295 225-235 226-236 194-204 195-205
always-on branch leaves       294-331 294-331 229-259 229-259 194-222 194-222
core_clk insertion            332.4   333.0   265.2   265.7   232.0   232.6
core_clk skew                 55.8    56.3    48.8    49.3    47.3    47.8
============================= ======= ======= ======= ======= ======= =======

The trunk has 11.29 fF of wire in release 1.2, 3.24 fF of it coupling, against 11.22 and 3.42 fF in release 1.1.
The rule took 0.18 fF of coupling off, but the new route takes one more jog and its vias between the two M6 runs of
the far pair, and the extraction puts the far gates 0.4 to 0.6 ps later. The always-on branch's latest registers, at 331.3 ps at SS,
are release 1.1's ring node registers; the cause is in runs/trunk_01.rst. pclk does not change (261.1 ps and
15.5 ps at SS).

Release 2.0 figures
-------------------

Release 2.0 (``ingot_rtmr_d48``) builds the same trunk from its own placement, with release 1.2's rule taken when
the tree is built. Its die is 6 um wider and 4 um taller. The deferred-merge taps put the far pair 76.2 um of trunk
from the mux, against 85.3 um in release 1.0, and the trunk holds 68.2 um of M6 and 9.4 um of M7. The router wrote
none of it as taper, and no other shape comes within 96 nm (``make d48-checks``). The trunk has 9.98 fF of wire,
1.68 fF of it coupling. The figures are from scripts/clock_report.tcl on the final layout with its extracted
parasitics (run signoff_13), in ps from the core_clk port.

============================= ======= ======= =======
Figure                        SS      TT      FF
============================= ======= ======= =======
Port to the host gate         93.2    77.3    70.1
Port to the interleave gate   94.3    78.5    71.4
Port to the deinterleave gate 94.5    78.8    71.7
Port to the decoder gate      93.8    78.0    70.8
Gate arrival spread           1.4     1.5     1.6
Port to the always-on root    72.2    55.5    46.7
host region leaves            314-336 250-268 216-234
interleave region leaves      286-332 226-269 195-237
deinterleave region leaves    279-299 222-244 194-219
decoder region leaves         283-286 224-228 194-198
always-on branch leaves       306-313 238-243 201-207
core_clk insertion            336.1   268.7   237.0
core_clk skew                 57.2    46.6    43.4
============================= ======= ======= =======

The always-on branch is one tree: release 1.1's ring node registers are placed with the ring node, and its leaves
span 6.4 ps at SS, against 37 ps in release 1.2 (294 to 331 ps). pclk reaches its sinks in 233.5 to 251.3 ps at SS (17.8 ps
of skew). With both links in L1 its standard cells draw 12.74% of their sustained power (6.73 of 52.86 mW at TT,
an estimate).

Idle power
----------

With both links in L1 and the ring running, the standard cells draw 6.79 mW at TT against 49.24 mW in the sustained
workload, 13.80% against the specification's 15% (run signoff_09, an estimate because the SRAM views are typical
only). ``make idle-power`` (scripts/idle_power.py) simulates the final netlist in the testbench's idle run and its
workload run, takes activity over the idle window (2692 to 7890 ns, after both links have entered L1) and the
sustained window (2120 to 7496 ns), and times power at TT on the final layout's parasitics. Macro power is left out
of both figures. The clock network draws 1.56 mW in the idle window and 6.97 mW under load: behind closed gates only
the trunk, the always-on branch, the pclk tree to the FIFO entry gates and the ring node keep switching.

Running the figures
-------------------

``make clock-report`` runs the script once for each of SS, TT and FF, one session a corner, and fails if any limit
is missed or any figure cannot be computed. Set ``CLOCK_DB`` to time another database, and ``CLOCK_SPEF`` to a SPEF to
read extracted parasitics (the word CORNER in its path is replaced by each corner's name). ``make signoff`` gives it
the final layout and the slow corner's SPEF, which serves all three corners because the extraction rules have one
corner. ``make clock-report-bad`` moves the decoder
gate to the southwest corner of a copy of the database (tests/cases/clock_gate_moved.tcl) and shows the script
failing on the gate's latency and the gate spread.
