Shift hold at the scan chain heads
==================================

Run signoff_02 left shift-mode hold at the head of scan chain 1 (scan_in[1] to the SI pin of
``u_tx_adapter.u_fifo.g_entry[25].word[57]``) 23 to 25 ps short at every corner, where the flow's shift ECO read
+8 ps at FF with estimated wires. The ECO now makes a second hold repair in shift mode with 40 ps in hand, cut to
the SI pins that the sixteen scan_in ports reach (commit 1077a80). It added 4 hold buffers.
A first trial put the 40 ps margin on every SI pin and added 18,901 buffers, which would have taken the block past
the specification's cell ceiling, so it was dropped.

The layout of run signoff_02 was rebuilt from the routed database onward (``make handoff``, 2 min) and judged by
``signoff run signoff/ingot_rtmr.toml --only slack,routing`` (9 min).

=============================== ================== ==================
Figure                           signoff_02          signoff_03
=============================== ================== ==================
Hold, shift, SS / TT / FF        -23.4 / -24.7 /     +20.7 / +13.3 /
                                 -25.3 ps            +6.4 ps
Hold, func, SS / TT / FF         +16.7 / +11.1 /     +16.7 / +11.1 /
                                 +6.0 ps             +6.0 ps
Setup, func, SS                  +118.9 ps           +118.9 ps
Slack items passed               39 of 42            42 of 42
Router markers                   0                   0
=============================== ================== ==================

Only slack and routing were run on this layout. The other checks of run signoff_02, the IR drop among them, were
not repeated, and runs/signoff.csv still holds the figures of signoff_02.
