Extraction shared with sign-off, and the SRAM clock feed
========================================================

In runs signoff_07 and signoff_08 sign-off read hold at the SRAM inputs 7 to 9 ps worse at FF than the flow's own
view, and the ECO rounds carried 16 ps of hold uncertainty at the twelve macro clock pins to cover the difference.
This run traced the difference on the layout of signoff_08 (commit 2067db6) and removed it.

The worst path, ``u_deinterleaver.write_data_d[0]`` to the write data of deinterleave SRAM 2, was timed in the
layout tool three ways at FF with the functional constraints: on the router's own extraction, as the ECO rounds did,
on sign-off's SPEF of the same layout, and in OpenROAD on sign-off's SPEF. The two sessions that read sign-off's
SPEF agree with sign-off's report (+4.9 ps), so the timer is not the cause. On the router's extraction the path
reads +14.0 ps. Stage by stage, the clock side loses 0.5 to 2.5 ps at every buffer, and the data side's nets carry
about 6% more capacitance::

    (ps)                         router's extraction   sign-off's SPEF
    clk_macro_5/Y                       209.9               214.0
    SRAM 2 clk pin                      248.3  (slew 88.9)  253.9  (slew 92.2)
    wd_in[0] data arrival               301.5               297.9
    hold slack                          +14.0                +4.9

The macro clock net itself (BUFx8 at the bottom of the macro band, 86 um up on M6 and M7 and a via stack down to the
M4 pin) has nearly the same total resistance and capacitance in both (1470 against 1475 ohm, 12.9 against 13.1 fF),
but sign-off's extraction prices each via with the platform's resistance per cut, which the technology LEF leaves
at zero, and spreads it along the net differently. Sign-off extracts with the open tools' extractor and the kit's
rules after setting those cut resistances; run on the flow's DEF in the same way it gives a SPEF equal to
sign-off's, apart from its date line, in 32 s.

Fix (commit 856ff80): routing, each ECO round and the views write the layout as DEF and extract it in a session of
the open tools with the platform's cut resistances (flow/extract.tcl), then read that SPEF. The 16 ps of macro pin
hold uncertainty is dropped, since the flow now sees what sign-off sees, and the ECO keeps its 8 ps hold margin for
the cells it adds. On the same layout a partial sign-off (slack, electrical, parasitics) then read hold at FF
+8.07 ps, where the flow read +8.1 ps, and setup at SS +95.6 ps.

before (commit 2067db6, run signoff_08)

======================================================== ======= ======== =======
Hold endpoint at FF                                         Flow Sign-off    Diff
======================================================== ======= ======== =======
``u_deinterleaver.g_bank[2].u_sram.u_macro/wd_in[0]``      +14.0     +4.9    -9.1
``u_tx_adapter.u_fifo.g_entry[8].word[113]$_DFF_P_/SI``     +8.1     +7.8    -0.3
``u_tx_adapter.u_fifo.g_entry[29].word[43]$_DFF_P_/SI``     +8.3     +7.9    -0.4
``u_tx_adapter.u_fifo.g_entry[29].word[77]$_DFF_P_/SI``     +8.6     +8.1    -0.5
``u_tx_adapter.u_fifo.g_entry[2].word[39]$_DFF_P_/SI``      +8.1     +8.1    +0.0
``u_tx_adapter.u_fifo.g_entry[24].word[62]$_DFF_P_/SI``     +8.7     +8.2    -0.5
``u_tx_adapter.u_fifo.g_entry[29].word[27]$_DFF_P_/SI``     +8.2     +8.2    +0.0
``u_tx_adapter.u_fifo.g_entry[42].word[98]$_DFF_P_/SI``     +8.7     +8.3    -0.4
``u_rx_adapter.u_fifo.g_entry[19].word[79]$_DFF_P_/SI``     +8.5     +8.4    -0.1
``u_tx_adapter.u_fifo.g_entry[8].word[116]$_DFF_P_/SI``     +8.9     +8.4    -0.5
``u_tx_adapter.u_fifo.g_entry[29].word[15]$_DFF_P_/SI``     +8.7     +8.4    -0.3
``u_tx_adapter.u_fifo.g_entry[29].word[14]$_DFF_P_/SI``     +8.5     +8.4    -0.1
``u_tx_adapter.u_fifo.g_entry[11].word[101]$_DFF_P_/SI``    +8.6     +8.4    -0.2
``u_tx_adapter.u_fifo.g_entry[11].word[7]$_DFF_P_/SI``      +9.0     +8.5    -0.5
``u_rx_adapter.u_fifo.g_entry[29].word[18]$_DFF_P_/SI``     +9.3     +8.5    -0.8
``u_rx_adapter.u_fifo.g_entry[19].word[40]$_DFF_P_/SI``     +9.4     +8.5    -0.9
``u_tx_adapter.u_fifo.g_entry[29].word[57]$_DFF_P_/SI``     +8.8     +8.6    -0.2
``u_tx_adapter.u_fifo.g_entry[45].word[90]$_DFF_P_/SI``     +8.8     +8.6    -0.2
``u_tx_adapter.u_fifo.g_entry[25].word[5]$_DFF_P_/SI``      +8.8     +8.7    -0.1
``u_tx_adapter.u_fifo.g_entry[4].word[61]$_DFF_P_/SI``      +9.4     +8.7    -0.7
======================================================== ======= ======== =======

after (extraction change alone)

======================================================== ======= ======== =======
Hold endpoint at FF                                         Flow Sign-off    Diff
======================================================== ======= ======== =======
``u_tx_adapter.u_fifo.g_entry[29].word[77]$_DFF_P_/SI``     +8.1     +8.1    +0.0
``u_tx_adapter.u_fifo.g_entry[2].word[39]$_DFF_P_/SI``      +8.1     +8.1    +0.0
``u_tx_adapter.u_fifo.g_entry[24].word[62]$_DFF_P_/SI``     +8.2     +8.2    +0.0
``u_tx_adapter.u_fifo.g_entry[29].word[27]$_DFF_P_/SI``     +8.2     +8.2    +0.0
``u_rx_adapter.u_fifo.g_entry[19].word[40]$_DFF_P_/SI``     +8.2     +8.2    +0.0
``u_rx_adapter.u_fifo.g_entry[19].word[79]$_DFF_P_/SI``     +8.2     +8.2    +0.0
``u_tx_adapter.u_fifo.g_entry[42].word[98]$_DFF_P_/SI``     +8.3     +8.3    +0.0
``u_tx_adapter.u_fifo.g_entry[8].word[116]$_DFF_P_/SI``     +8.4     +8.4    +0.0
``u_tx_adapter.u_fifo.g_entry[29].word[15]$_DFF_P_/SI``     +8.4     +8.4    +0.0
``u_tx_adapter.u_fifo.g_entry[11].word[101]$_DFF_P_/SI``    +8.4     +8.4    +0.0
``u_tx_adapter.u_fifo.g_entry[29].word[14]$_DFF_P_/SI``     +8.5     +8.5    +0.0
``u_rx_adapter.u_fifo.g_entry[29].word[18]$_DFF_P_/SI``     +8.5     +8.5    +0.0
``u_tx_adapter.u_fifo.g_entry[11].word[7]$_DFF_P_/SI``      +8.5     +8.5    +0.0
``u_tx_adapter.u_fifo.g_entry[29].word[57]$_DFF_P_/SI``     +8.6     +8.6    +0.0
``u_tx_adapter.u_fifo.g_entry[45].word[90]$_DFF_P_/SI``     +8.6     +8.6    +0.0
``u_rx_adapter.u_fifo.g_entry[19].word[93]$_DFF_P_/SI``     +8.7     +8.7    +0.0
``u_tx_adapter.u_fifo.g_entry[25].word[5]$_DFF_P_/SI``      +8.7     +8.7    +0.0
``u_tx_adapter.u_fifo.g_entry[4].word[61]$_DFF_P_/SI``      +8.7     +8.7    +0.0
``u_tx_adapter.u_fifo.g_entry[2].word[82]$_DFF_P_/SI``      +8.7     +8.7    +0.0
``u_tx_adapter.u_fifo.g_entry[11].word[70]$_DFF_P_/SI``     +8.7     +8.7    +0.0
======================================================== ======= ======== =======

The flow column of the first table is the router's extraction without the 16 ps of macro pin uncertainty that the
ECO rounds added. The lists were made with tools/correlation/hold_endpoints.tcl, on sign-off's SPEF for the
sign-off column.

The shared extraction moved core_clk insertion at SS from 339.9 ps (on the router's extraction) to 348.5 ps, 1.5 ps
under the limit, set by the clock pins of deinterleave SRAMs 0 to 2. The clock tree now drives the SRAM clock pins
from BUFx16f buffers, and feeds any SRAM that lands within 35 ps of the latest register from higher up, after which
the balancing lifts it back into the window (commit af31cc8). Two intermediate trials (margins of 15 and 30 ps)
left one or two SRAMs at the top (347.9 ps), or overflowed one global routing edge, and were not kept.

=================================== ========================= ==========================
Figure                              Before (signoff_08)       After (commit af31cc8)
=================================== ========================= ==========================
Setup, func, SS                     +95.6 ps                  +134.2 ps (flow view)
Hold, func, FF                      +4.9 ps (sign-off)        +8.1 ps (flow view)
core_clk insertion, SS              339.9 ps (router's        332.4 ps
                                    extraction); 348.5 ps
                                    (shared extraction)
core_clk skew, SS / TT / FF         59.4 / 59.1 / 60.7 ps     55.8 / 48.8 / 47.3 ps
Gates from the port, SS             92.6 to 95.7 ps           91.7 to 94.8 ps
=================================== ========================= ==========================

The after column is the flow's view on the shared extraction and the clock report on the same SPEF. The full
sign-off of this layout is run signoff_09. Figures that touch the SRAMs rest on typical-only views and are
estimates.
