Power of release 2.0, the baseline of release 2.1
=================================================

Run power_baseline ran sign-off's power check alone on release 2.0's final layout::

    signoff run signoff/ingot_rtmr_d48.toml --only power -j 4 --out build/signoff_baseline

The layout is the one that ``make d48-layout`` builds at release 2.0's commit 524d027. A clean clone of that commit
rebuilt it, and its final DEF has SHA-256 860e335b61245843f531aef6538093ad016d632cb1d6d9da2fedb55b77f6fe18, the
same as the layout that the check read. The release run of 2.1 compares release 2.0's rebuilt DEF with this value.

The check passed (5 of 5 items) and printed::

    figures: power_mw=124.92 internal_power_mw=67.507 switching_power_mw=20.896 leakage_power_mw=1.5186
    clock_power_mw=10.206 sequential_power_mw=24.802 combinational_power_mw=18.695 macro_power_mw=71.219
    pad_power_mw=0 workload_ns=8064 workload_energy_nj=1007.4

Standard-cell power, power_mw less macro_power_mw, is 53.701 mW over the sustained window of the workload run (8,064
ns at TT). Release 2.1's goal is 15% below that, 45.645 mW or less. The macro figure holds the stated 35 mW of the ten
macros and their Liberty power (36.2 mW). The SRAM views are typical only, so every figure here is an estimate.

Breakdown
---------

``scripts/power_breakdown.py`` sums power/instances.tsv by unit, cell class and threshold. A cell on a clock network
(traced from the four clock ports through buffers, inverters, gates and muxes) counts as a clock buffer. A logic cell
with no unit in its name is given the unit of the registers it feeds::

    python3 scripts/power_breakdown.py --instances build/signoff_baseline/power/instances.tsv \
      --netlist build/d48/flow/6_final.v

=============================== ======= ========== ================ ========== =========
Unit (mW)                       Flops   Logic      Clock buffers    Gates      Total
=============================== ======= ========== ================ ========== =========
Interleave corner turn          4.845   2.852      2.079            0          9.777
Deinterleave corner turn        4.815   2.771      2.095            0          9.681
TX adapter                      4.793   2.462      1.800            0.170      9.225
RX adapter                      3.635   1.762      1.090            0.020      6.507
Decoder                         2.283   2.888      1.173            0.007      6.351
Deinterleaver, other            2.432   0.717      0.832            0.016      3.998
Encoder                         0.602   1.983      0.162            0          2.746
Top level (port and repair)     0       2.737      0                0          2.737
Interleaver, other              1.036   0.515      0.411            0.011      1.973
Ring node                       0.353   0.010      0.338            0          0.701
Clock control                   0.008   0          0                0          0.008
Total                           24.802  18.695     9.981            0.225      53.701
=============================== ======= ========== ================ ========== =========

By threshold: LVT flops 24.802 mW (22,968 cells), RVT logic 16.004 mW (69,423), SLVT clock cells 10.136 mW (2,130),
SLVT logic 1.610 mW (2,455), LVT logic 1.081 mW (2,413). Leakage of all standard cells is 0.230 mW at TT, so a
threshold change saves mostly through the internal power of the cells that it touches.

A flop that is clocked in every cycle and holds its value draws 1.33 uW (the ring node's counters, the decoder's
flags). The corner turn cells draw 1.57 uW each, so their clock pins, not their data, set their power.

Loads in the sustained window
-----------------------------

A harness beside the bench (``make d48-bank-loads``, scripts/bank_loads.sv) counted, over the 8,568 core_clk cycles
of the window, the cycles in which each candidate bank loads (RTL of release 2.0, workload run, seed 1):

==================================================== ============ ========
Bank                                                 Cycles       Share
==================================================== ============ ========
Corner turn sub-block (each of three per direction)  2,856        33.3%
Decoder regional gate open                           4,721        55.1%
Key-equation solvers (load or iteration)             1,701        19.9%
Chien and Forney stages (active)                     3,213        37.5%
Syndrome results (last word of a pair)               504          5.9%
Ring node counters (a pair's counts)                 504          5.9%
Ring node snapshot (a request)                       0            0%
==================================================== ============ ========

Every other bank of 32 flops or more with an enable in the RTL loads in half the cycles or more (encoder remainders
and syndrome accumulators, in 16 of 17).

Idle-power figures
------------------

The project's idle-power check on the same layout (``make d48-project-checks``) read::

    group (mW)             idle   workload
    Sequential           4.2508    25.2882
    Combinational        1.0359    19.4645
    Clock                1.4471     8.1036
    standard cells       6.7338    52.8552
    FIGURE idle_power_pct 12.74

Its sustained figure, 52.855 mW, is 1.6% under sign-off's 53.701 mW for three reasons. It times the wires from the
placement's estimate on the final DEF, where sign-off extracts the routed wires at TT; the clock group shows this
most (8.10 against 10.21 mW), because the clock nets are long, on M5 to M7, and the trunk has its spacing rule. It
simulates the bench on the netlist with zero-delay cell models under its own harness, where sign-off runs its own
gate-level simulation, so glitches and the activity of some nets differ (sequential 25.29 against 24.80 mW,
combinational 19.46 against 18.70 mW). The window is the same, 2,767 to 10,831 ns. Release 2.1's cut is judged on
sign-off's figure, and a figure of the script converts to sign-off's by the factor 53.701 / 52.855 = 1.016.

The idle run's power by unit (the same tables, from the check's idle instance power) puts 6.73 mW in these places:
RX adapter 3.01 mW (its pclk registers, and 1.18 mW of D-pin power in the RX FIFO storage, whose write word follows
the PIPE data), TX adapter 1.96 mW (0.99 mW in the 774 pclk registers of the read side's group select), the fiber
input stage 0.59 mW (256 always-on flops), the ring node 0.61 mW and the clock networks that stay on 1.42 mW. Of
the registers that clock in L1, only the ring node's counters, snapshot and shadow have an enable in the RTL; the
PIPE, FIFO read-side and fiber input registers load in every cycle.

Estimates and idle budget
-------------------------

============================================ ============== =========== ==========================================
Lever                                        Sustained (mW) Idle (mW)   Basis
============================================ ============== =========== ==========================================
1: six corner turn gates, hold path removed  9.2            0           6,144 flops clocked in a third of the
                                                                        cycles (5.5), their leaf buffers (2.8),
                                                                        the hold muxes (about 1.0)
2: decoder banks (syndromes, solvers,        0.57           0           1.33 uW a flop times the share of cycles
   Chien and Forney stages)                                             saved: 128 x 94%, 442 x 35%, 842 x 18%
2: ring node counters, snapshot, shadow      0.18           0.18        134 flops at core_clk, 70 at ring_clk
3: thresholds and sizes after routing        0.3            0.02        internal power of the 4,868 LVT and SLVT
                                                                        logic cells and of oversized cells
Total                                        10.2 (19%)     0.20
============================================ ============== =========== ==========================================

The expected sustained figure is 43.5 mW on sign-off's measure and 42.8 mW on the script's, and the expected idle
figure 6.53 mW, which is 15.3% of 42.8 mW. The idle budget at 15% of the expected load is 6.42 mW, and with a
margin of half a point for the script's scatter between layouts, 6.21 mW. The levers as planned therefore miss the
idle limit by about 0.3 mW, because the registers that draw most of the idle power have no enable. This is
confirmed or refuted on the first placed layout (run power_01).
