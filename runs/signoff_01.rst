First complete sign-off run
===========================

The whole flow was rebuilt from a clean clone of commit 5525088 (``make handoff``, 4 min 50 s on eight
threads), and the sign-off command then ran every check on the routed layout, in both modes and at SS, TT and
FF (``signoff run signoff/ingot_rtmr.toml``, 25 min). The lock check printed N/A because the clone had no locked
copy beside it. The verdict was SIGNOFF FAIL, with 23 checks passed.

=================== ======== ===============================================================================
Check               Result   What it said
=================== ======== ===============================================================================
design, bench       pass     eleven runs, cycles_per_flit 17.0, decoder_latency_cycles 15
coverage, mutants   pass     98.9% of lines, 97.1% of branches; 29 of 30 and 20 of 20 mutants caught
gatesim, equiv, rtl pass     rtl rests on random runs for 128 of 64,364 points (syndrome accumulators)
crossings           open     four crossings unlisted: the F2H lock, hunt and drain flags
slack               fail     functional mode met at every corner (setup +119 ps at SS, hold +3.3 ps at FF);
                             shift mode failed hold, removal and output hold at every corner
power, ir           error    the workload was named ``test=workload``, which matches no run name
record              error    no row in runs/signoff.csv yet
clocks, electrical  pass
routing, drc, lvs   pass     router markers 0; drc on 98 of 486 windows, none outside the stock rules
=================== ======== ===============================================================================

The shift-mode misses, at SS::

    removal      -0.187 ns  u_reset_sync_pclk.rst_n_out -> u_tx_adapter.u_fifo.u_reset_sync_read/RESETN; 6 of 12
    hold         -0.264 ns  u_ring_node.request_clear -> u_ring_node.u_sync_request.meta[1]/D; 549 of 42,966
    output_hold  -0.154 ns  u_ring_node.ring_out_data[28] -> ring_out_data[28]; 163 of 311

All three come from paths that shifting does not use. Under scan_clk every functional domain is clocked by one
clock, so paths between domains, which the functional mode bounds as crossings, become hold checks of up to
half a clock tree apart. The scan flops' D pins capture nothing while scan_en is 1, the synchronizers are not on
a chain, the resets are held inactive while the tester shifts, and the tester strobes no functional output. The
shift constraints now say so, each with its reason (commit 20981ea). A trial of those constraints on the same
layout left one scan_in to SI hold path of 1.4 ps at FF. The crossings were mended by registering the hunt flag
(commit 19b172d) and by listing the three flags, and the workload was named as the bench names it.

What this run did not cover: the lock check (no locked copy in the clone), the clock limits of the
specification (they are the project's own script, see the clock tree records), and idle power (project check).
