Sign-off with the bump grid and the split entry gates
=====================================================

Run signoff_04 rebuilt commit 83d2daf from a clean clone (``make handoff``, 3.5 minutes on eight threads) and ran
``signoff run signoff/ingot_rtmr.toml --record`` on it (about 18 minutes), then the project's checks as
``make signoff`` runs them. Run signoff_05 replaced its record in runs/signoff.csv. The commit has the grid of run
pdn_01 and the split TX FIFO entry gates of run cts_03.

Every check passed but one::

    FAIL  electrical   11 of 13 items passed, 456 s
            fail slew/func/SS: 1 pins over; worst hold10625/Y 0.3306 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold10625/Y 0.3306 ns (at most 0.32)

The routing stage's hold repair had left 40 slew misses on delay cells that drive long wires, up to 497 ps. The
functional ECO round repaired all of them with ``repair_design``, but one hold cell that the same round added was
timed on estimated wires, and it drove 326 ps once routed. The ECO's functional round now runs twice (commit
9de0d34). The second round starts from the routed and extracted result of the first, and on this layout it left
no slew, capacitance or fanout violator at SS or FF. It rewired 30 nets, and setup and hold did not move.

=============================== ============ ============ ============
Figure                           signoff_02   signoff_04   Limit
=============================== ============ ============ ============
Setup, func, SS                  +118.9 ps    +90.0 ps     0 ps
Hold, func, SS / TT / FF         +16.7 /      +22.8 /      0 ps
                                 +11.1 /      +12.5 /
                                 +6.0 ps      +7.7 ps
Static drop, VDD / VSS           9.10 /       1.97 /       3%
                                 15.42%       1.76%
Power, TT workload window        120.8 mW     120.8 mW
Placed cells                     90,555       89,212       100,000
Slew misses at SS                0            1            0
=============================== ============ ============ ============

Project checks on the same layout: ``make equiv`` on the final netlist, EQUIVALENT in 15 s; the clock figures on
the final SPEF pass at every corner (at SS core_clk 343.3 ps and skew 78.4 ps, gates 82.4 to 82.9 ps, pclk
263.0 ps and 16.7 ps); scan shift and the four-state check pass; SLVT 3.86% of cells; outline 1.5003 at
51.88%.

The skew at SS has 1.6 ps to spare. The interleave SRAMs' clock pins are its earliest sinks: the clock tree
stage estimated them at 311 to 315 ps, and the extracted wires read 265 to 274 ps, 44 to 48 ps earlier, because the
estimate prices their 86 um pin wires like the rest of the tree.

Setup at SS fell from +118.9 to +90.0 ps. The worst path (``u_rx_adapter.h2f_first`` to
``u_encoder.remainder_b[6]``) was not traced to a cause in this run.
