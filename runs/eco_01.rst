Functional ECO of release 1.1 on the routed database
=====================================================

The ECO adds EVENTS bit 3 and the event hold-off to release 1.0's final database without moving or removing any
of its cells. Synthesis of the patched RTL (same script as 1.0) gives 21 registers that 1.0 lacks: 17 functional
registers and the four stages of the two new synchronizer bits. eco/cones.py copies the logic in front of each new
register back to 1.0 registers and ports (98 cells, buffers left out), and eco/add_cells.tcl adds 29 cells by hand
that patch the three 1.0 event toggles and bit 3 of the ring read data. Each patch keeps the 1.0 cone, which
computes the 1.0 value, and adds the difference after it with one XOR or OR. The patch was proved equal to the
patched RTL on the netlist of the first step (7_cells, EQUIVALENT in 25 s) and again on every final netlist since.

The steps are 7_cells (add, place, chain ends, clock leaves, incremental route), 7_repair_func and 7_repair_shift
(repair of the touched nets only, every other 1.0 cell and net held with dont_touch) and 8_final (fill). Each writes
its database. The whole ECO runs in about 3.5 minutes on 6 threads. All figures below are the flow's timing on the
sign-off extraction after 7_repair, at SS for setup and FF for hold, unless a row says otherwise.

What each trial changed
-----------------------

Six trials on the same 1.0 database decided the scripts. Each row names what it read and what followed.

============================================ ========== ======== ===================================================
Trial                                          Setup SS  Hold FF  Finding and fix
============================================ ========== ======== ===================================================
1. 13 new core registers on the nearest        +109.1     +8.1   That leaf's 1.0 registers arrived 15 ps later
   always-on leaf buffer                                          (always-on maximum 299.3 to 314.5 ps).
2. Nearest leaf by register, two a leaf        +102.8     +5.4   Registers up to 114 um from their leaf. A unit's
                                                                  new registers get a leaf buffer of their own.
3. Own leaf buffer, a copy of the nearest      +108.7     +6.2   The TX FIFO write pointer lost 48 ps: a cone tapped
   1.0 leaf on the same parent                                    the core reset synchronizer's own output, which
                                                                  fed a single buffer. Nets that feed only buffers
                                                                  are no longer tapped.
4. As 3, no tap on buffer-only nets            +114.8     +6.2   Worst path now the new hold-off counter. The review
                                                                  (row F3) found the new cells drifted to the die's
                                                                  middle, the RX synchronizer's stages 67 um apart.
5. Registers placed between their 1.0 twin     +134.2     +6.5   A tap behind four hold delay cells had cost the
   and what they read, a leaf per unit, no                        counter 220 ps (trial at +21.2 and +36.3 ps before
   tap behind hold delay cells                                    this fix). The worst path is 1.0's again. A partial
                                                                  sign-off (eco_full1) passed every check but one:
                                                                  ring_in_valid met a patch gate with no buffer.
6. No tap on a functional input's own net      +134.2     +6.4   The patch gate now takes ring_in_valid behind its
                                                                  1.0 hold delay cell. This is the released ECO.
============================================ ========== ======== ===================================================

Release 1.0 reads +134.2 ps and +8.1 ps in the same timing. The hold figure of trials 3 to 5 sits on 1.0 registers
of the always-on branch whose parent clock net gained the new leaf buffer and was routed again. It is above zero
with the 8 ps hold uncertainty included, and the repair does not touch 1.0 nets, so it was left.

Cells and nets
--------------

Trial 6 adds 159 cells: 98 from the cones, 21 registers, 29 patch cells, 3 clock leaf buffers (always-on for the
ring node and for the RX adapter, ring_clk for the ring node), and 8 repair cells (6 buffers for slew and 2 hold
delay cells). The goals of the ECO's sign-off, at most 300 cells added and none moved, were set from the mapped cell
list (150) before the layout step. Run signoff_10 gives the frozen figures of the released layout. The fillers come
out for legalization and are placed again by row and site, which gives the
same names where nothing changed.

The new registers stand beside their units: the ring node's at x 46 to 53 um, y 133 to 156 um, the RX synchronizer's
two stages beside 1.0's overflow synchronizer, and the PIPE-side registers in the RX adapter's input stage. Thirteen
core_clk scan flops end chain 2 (1,397 flops), two pclk flops end chain 12 (1,349) and two ring_clk flops end chain
15 (146). No chain ends on a synchronizer.

The clock figures at SS, TT and FF pass with 1.0's values except the always-on branch's latest register, 330.6 ps
at SS (1.0: 299.3), which is a new register on its own leaf. Insertion stays 332.4 ps and skew 55.8 ps at SS.

Not checked here
----------------

The trials were judged on the flow's timing and, for trial 5, on a partial sign-off. The sign-off of the released
layout is run signoff_10. The databases of trials 1 to 5 were not kept.
