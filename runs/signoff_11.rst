Sign-off of release 1.2, the trunk rule ECO
===========================================

Run signoff_11 worked on a clean clone of commit d5ee188 beside the locked limits, with ``make signoff
TRUNK_ECO_SIGNOFF_FLAGS=--record THREADS=4``. The target now builds and signs off every release in turn, and the
whole run took 2 hours 1 minute (7,258 s) and ended with exit status 0:

1. Release 1.0 rebuilt to GDS and views: SIGNOFF PASS with 30 checks passed and the record compared (25 of 25),
   then the equivalence proof, the clock report at SS, TT and FF, the scan shift (1,585 cycles) and four-state
   checks on the final netlist, the read-back of the six views, Vt mix, outline and idle power (13.80%).
2. The release 1.1 ECO on that database, whose final DEF equals the one of run signoff_10's build: SIGNOFF PASS
   with 31 checks passed, the frozen check judged and the record compared, then the equivalence proof and every
   project check on its layout (scan shift 1,597 cycles, idle power 13.88%).
3. The release 1.2 ECO on release 1.1's database, with its judgement on global routes and on the extracted route
   passing, then its sign-off with ``--record``::

       PASS  lock         2 of 2 items passed, 3 s
       PASS  rebuilt      6 of 6 items passed, 3 s
       PASS  bench        18 of 18 items passed, 126 s
       PASS  coverage     3 of 3 items passed, 245 s
       PASS  equiv        6 of 6 items passed, 315 s
       PASS  mutants      2 of 2 items passed, 341 s
       PASS  frozen       7 of 7 items passed, 346 s
       PASS  slack        42 of 42 items passed, 516 s
       PASS  routing      5 of 5 items passed, 742 s
       PASS  drc          3 of 3 items passed, 939 s
       PASS  ir           2 of 2 items passed, 1128 s
       PASS  goals        9 of 9 items passed, 0 s
       N/A   record       23 figures were written to runs/signoff.csv, not compared
       SIGNOFF PASS ingot_rtmr_trunk: 30 passed; not applicable: antenna, levels, faults, record

   and the project's checks on the 1.2 layout, every one passing: the netlist compared equal to release 1.1's,
   the equivalence proof of the final netlist with the patched RTL (EQUIVALENT in 22 s), the router log check (0 um
   of taper, no warning), the trunk check (0 spacing violations, 2,087 clock nets compared with release 1.1 and
   none changed, 3 signal nets rerouted), the clock report at SS, TT and FF with release 1.1's beside it, the scan
   shift (1,597 cycles) and four-state checks, the read-back of the six views, the shift-model check (largest gain
   of any port over the flow 0.01 ps), Vt mix (6.29% of 89,842 cells), outline (51.89%) and idle power (13.88%, 6.84
   of 49.29 mW, an estimate).

The frozen check compared the layout with release 1.1's final DEF and found ports, netlist, clock tree, base layers,
pins, pin order and outline unchanged. Its figures are 0 cells added, removed, resized or moved and 4 nets
rerouted, against goals of none and at most 8. The release 1.2 DEF of this run equals the one of run trunk_01.

=================================== ============================== ============================== ==============
Figure                              1.1 (this run)                 1.2 (d5ee188)                  Limit
=================================== ============================== ============================== ==============
Setup, func, SS                     +135.0 ps                      +135.0 ps                      0 ps
Setup, shift, SS                    +4.24 ns                       +4.24 ns                       0 ps
Hold, func and shift, SS / TT / FF  +13.7 / +8.9 / +6.4 ps         +14.1 / +9.2 / +6.5 ps         0 ps
Static drop, VDD / VSS              1.98% / 1.77%                  1.98% / 1.77%                  3%
Power, TT workload window           121.0 mW                       121.0 mW                       none
core_clk insertion, SS / TT / FF    332.4 / 265.2 / 232.0 ps       333.0 / 265.7 / 232.6 ps       350 ps
core_clk skew, SS / TT / FF         55.8 / 48.8 / 47.3 ps          56.3 / 49.3 / 47.8 ps          80 ps
Gates from the port, SS             91.7 to 94.8 ps                91.8 to 95.2 ps                120 ps
Gate spread, SS / TT / FF           3.0 / 3.2 / 3.5 ps             3.5 / 3.7 / 4.0 ps             15 ps
Trunk wire, of it coupling          11.22 fF, 3.42 fF              11.29 fF, 3.24 fF              none
Idle power, TT                      13.88%                         13.88%                         15%
=================================== ============================== ============================== ==============

Hold at FF is set by a scan hop on the always-on branch in release 1.2 (into u_ring_node.latency_max[5]), which the
trunk does not clock. The clock report's full table of both releases side by side is in
doc/trunk.rst, Release 1.2 figures (build/trunk_eco/flow/reports/clock_compare.txt). ``signoff run
signoff/ingot_rtmr_trunk.toml --release`` followed on the same clone; runs/release_1.2.rst gives its outcome.

What was not run: no layout-versus-schematic deck exists for ASAP7, so sign-off traced the GDS's metal to the cells'
pins; the kit has no antenna rules; the SRAMs are black boxes with typical-only timing views, so every figure that
touches them is an estimate; the shift models were compared with the flow at the drivers, loads and budgets of
constraints/shift.sdc only.
