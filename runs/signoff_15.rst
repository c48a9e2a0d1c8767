Release run of release 2.0, with releases 1.0 to 1.2 rebuilt
============================================================

Run signoff_15 worked on a clean clone of commit 524d027 beside the locked limits, whose derivative limits now hold
the die-area goal of 47,205.0 to 47,206.0 um2. It ran ``make signoff THREADS=4 D48_SIGNOFF_FLAGS=--release``, so
releases 1.0, 1.1 and 1.2 were signed off with their records compared, and release 2.0's sign-off was
``signoff run signoff/ingot_rtmr_d48.toml --release``, which compares the record too. The whole run took
2 hours 36 minutes (from 13:12 to 15:48 by the machine's clock) and exited 0:

1. Release 1.0 rebuilt from the RTL to GDS and views: SIGNOFF PASS with 30 checks passed and the record compared,
   then every project check on its layout (scan shift 1,585 cycles, idle power 13.80%, Vt mix 6.29% of 89,683
   cells).
2. The release 1.1 ECO on that database: SIGNOFF PASS with 31 checks passed, then every project check on its
   layout (idle power 13.88%).
3. The release 1.2 trunk rule ECO on release 1.1's database: SIGNOFF PASS with 31 checks passed, then every project
   check on its layout, the trunk check (0 spacing violations, 0 changed clock nets) and the shift-model check.
4. Release 2.0 from its own RTL to GDS and views on its fixed outline, signed off with ``--release``::

       PASS  lock         3 of 3 items passed, 2 s
       PASS  rebuilt      6 of 6 items passed, 3 s
       PASS  bench        18 of 18 items passed, 111 s
       PASS  coverage     3 of 3 items passed, 194 s
       PASS  equiv        6 of 6 items passed, 210 s
       PASS  mutants      2 of 2 items passed, 349 s
       PASS  slack        42 of 42 items passed, 553 s
       PASS  gatesim      24 of 24 items passed, 681 s
       PASS  ir           2 of 2 items passed, 1163 s
       PASS  clocks       16 of 16 items passed, 1312 s
       PASS  goals        5 of 5 items passed, 0 s
       PASS  record       26 of 26 items passed, 0 s
       SIGNOFF PASS ingot_rtmr_d48: 30 passed; not applicable: frozen, antenna, levels, faults

   (the excerpt leaves out the other 18 checks, each PASS). The goal lines of report.json::

       die_area_um2/min                 pass   47206 (at least 47205)
       die_area_um2/max                 pass   47206 (at most 47206)
       bench_cycles_per_flit            pass   17 (at most 17)
       bench_decoder_latency_cycles     pass   15 (at most 17)
       bench_burst_bytes_corrected      pass   192 (at least 192)

   ``make d48-checks`` followed, every check passing: the equivalence proof of the final netlist with the derivative's RTL (EQUIVALENT in 28 s), the clock report at
   SS, TT and FF (core_clk insertion 336.1 / 268.7 / 237.0 ps and skew 57.2 / 46.6 / 43.4 ps), the router log (no
   rule tapered or dropped) and the trunk check (0 spacing violations), the scan shift through all 16 chains (1,773
   cycles) and the four-state check, the read-back of the views, the shift-model check, Vt mix (4.61% SLVT of 99,430
   cells), outline (1.5002, 52.05%) and idle power (12.74%).

Then, on the same clone and build, ``signoff run signoff/ingot_rtmr_d48.toml --release`` was run once more on its
own, from 15:53, while a CI trial ran beside it. It gave SIGNOFF PASS again, 30 passed with the record compared (26
of 26) and goals 5 of 5, the die-area goal among them, in 1840 s.

The final DEFs of releases 1.0, 1.1 and 1.2 that this run built are byte for byte those of their releases (SHA-256
7a074859..., 1fc339ad... and af10b6bc...). Release 2.0's figures equal run signoff_13's (the record check passed
26 of 26, and the figures line printed the same values), and its views equal views/release_2.0 (rebuilt, 6 of 6).
The testbench change of commit 671300a touches no RTL, constraint or layout script, so the layout is that of run
d48_01.

The lead check, strict again, read the TX FIFO write lead at 66 to 66 cycles in each of sign-off's eight gate-level
runs of the workload (the synthesized and final netlists, four start states each), and the resets run aimed 36
resets at TX FIFO writes. The idle-power check's workload run passed ``+wide_lead_window`` and its log reads::

       0.000 ns lead windows wider than two cycles are reported and not failed (+wide_lead_window)
       12158.110 ns lead fiber block end to TX FIFO write (F2H_WRITE_CYCLES): measured only to 56 to 72 cycles,
       allowed by +wide_lead_window

=================================== ============================== ==============
Figure of release 2.0               signoff_15 (524d027)           signoff_13
=================================== ============================== ==============
Die area                            47,205.6 um2 (goal met)        47,205.6 um2
Setup, func, SS                     +95.5 ps                       +95.5 ps
Hold, func and shift, FF            +8.2 ps                        +8.2 ps
Power, TT workload window           124.9 mW                       124.9 mW
Burst corrected                     192 bytes                      192 bytes
Hunt lock, align_worst              1.6859e+05 cycles              168,588 cycles
RX start margin, ppm runs           3.141 ns                       3.141 ns
TX FIFO peak                        45 of 48                       45 of 48
Idle power, TT                      12.74%                       12.74%
=================================== ============================== ==============

The power, IR and idle-power figures rest on the typical-only SRAM views and are estimates. What was not run: no
other seed of the bench than the sign-off's own and the idle-power check's; the project's checks read each layout
once, at the corners that runs/signoff_14.rst names.
