Sign-off at RTL freeze
======================

The flow was rebuilt from a clean clone of commit 20981ea (``make handoff``, 3 min 52 s on eight threads, with the
shift ECO on the new shift constraints), and ``signoff run signoff/ingot_rtmr.toml --record`` then judged the
routed layout in both modes at SS, TT and FF (21 min). runs/signoff.csv holds the recorded figures. The verdict
was SIGNOFF FAIL: every check passed except slack (shift hold), ir, and crossings, where only a pending row that
no longer applied failed (it is removed). The lock check printed N/A because the clone had no locked copy beside
it; CI runs it.

Against run signoff_01:

=============================== ================== ==================
Figure                           signoff_01          signoff_02
                                 (5525088)           (20981ea)
=============================== ================== ==================
Setup, func, SS                  +119.2 ps           +118.9 ps
Hold, func, FF / TT / SS         +3.3 / +12.2 /      +6.0 / +11.1 /
                                 +26.3 ps            +16.7 ps
Hold, shift, SS                  -264.4 ps (549)     -23.4 ps (3)
Removal, shift                   6 endpoints miss    met
Output hold, shift               163 to 166 miss     met
Crossings unlisted               4                   0
Power at TT, workload window     not run             120.8 mW
Static IR drop                   not run             VDD 9.10%, VSS 15.42%
Router markers, DRC              0, 0                0, 0
Logic cells, placed cells        69,856, 90,791      69,746, 90,555
=============================== ================== ==================

The shift hold misses left are all at the head of scan chain 1::

    hold/shift/FF  -0.025305 ns  scan_in[1] to u_tx_adapter.u_fifo.g_entry[25].word[57]/SI; 5 of 22,159

The shift ECO repairs only SI pins that flops drive, and leaves the scan inputs alone, so the first flop of this
chain sees scan_in[1] through its input buffer alone. A hold buffer at that SI pin is the fix, as a scripted ECO
round; it is not made yet.

The IR drop misses by a wide margin. The worst VSS point lies under the south register file, where the nearest
VSS bump row (y = 50 um) is 35 um away along the thin M9 straps, and the worst VDD point lies at the east edge,
past the last VDD bump column (x = 223 um). The grid from M5 up was drawn for a feed along all its top straps, and
with the bump model it needs wider M8 and M9 straps or straps at the bump rows. This is open.

The project's own checks on the same layout (clone of 20981ea, with the clock script's mux query of the next
commit):

=============================== ===================== ============ ========
Figure                           Value                 Limit        Result
=============================== ===================== ============ ========
core_clk insertion, SS / TT / FF 402.4 / 328.7 / 291.9  350 ps       SS miss
core_clk skew, SS / TT / FF      62.6 / 69.9 / 78.6     80 ps        pass
Gates from the port, SS          83.1 to 83.8 ps        120 ps       pass
Gate spread                      0.7 ps                 15 ps        pass
pclk insertion, skew, SS         278.8 ps, 14.2 ps      350, 80 ps   pass
core_clk flops behind the gates  96.4%                  90%          pass
SLVT share                       3.32% of 90,555        25%          pass
Outline, starting utilization    1.5003, 51.88%         3:2, 52%     pass
Idle over full load, TT          14.02%                 15%          pass
=============================== ===================== ============ ========

The clock figures use parasitics estimated from placement on the routed database, and the idle figure uses the
placement's wire loads, so both are estimates. The clock port buffer that routing adds (20 ps at SS) and the
routed wires put the latest host sinks 40 ps later than on the clock tree database (362.8 ps there).
