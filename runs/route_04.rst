Electrical items met at sign-off
================================

The flow of commit fb310e1 lifts case analysis from scan_en and scan_mode while repair_design works on their nets,
and its ECO keeps 8 ps of hold in hand. ``make handoff`` ran on the clock tree database that build/flow held at
00:05 (the clock tree stage after dbbd112). Flow figures are from the views stage, one corner a session, on the
extracted SPEF. SRAM figures are estimates.

With the case analysis lifted, the functional ECO round's report of the test nets listed slews the timer had not
shown before, such as::

    hold20665/Y                           320.00  374.14  -54.14 (VIOLATED)

repair_design then resized 29 cells and added one buffer. In the routing stage, with the case analysis lifted the
same way, it had added 8 buffers on 8 nets.

Results
-------

================================ ============== ==============
Figure                            Flow (views)    Sign-off
================================ ============== ==============
Global overflow                   0
Router DRC markers                0
SS setup, core_clk WNS (ps)       +55.4           +61.7 (all)
SS setup, pclk WNS (ps)           +146.9
SS hold, func, worst (ps)         +14.2           met
FF hold, func, worst (ps)         +8.3            met
Shift hold at SS, worst (ps)      -327.6          -320.2
Shift hold at FF, worst (ps)      -227.4          -226.2
Electrical items                                  13 of 13
Logic cells                       90,689
Flops                             20,889
Logic area (um2)                  14,635.8
================================ ============== ==============

Sign-off (``--only slack,electrical``) passed every electrical item and every functional slack item at SS, TT and
FF. It failed only in shift mode::

    fail removal/shift/SS: -0.14624 ns, u_reset_sync_pclk.rst_n_out -> u_tx_adapter.u_fifo.u_reset_sync_read.rst_n_out/RESETN;
         6 of 12 endpoints miss
    fail hold/shift/SS: -0.32019 ns, u_ring_node.request_clear -> u_ring_node.u_sync_request.meta[1]/D;
         549 of 42966 endpoints miss
    fail output_hold/shift/SS: -0.20316 ns, u_ring_node.ring_out_data[24] -> ring_out_data[24]; 166 of 311 miss
    figures: period_ns=0.94118 setup_slack_ns=0.06167 hold_slack_ns=-0.32019

The same three items fail at TT and FF. They are the paths between the clock trees under scan_clk that run
route_02 describes, and the ECO leaves them alone because padding them costs functional setup.

``--only routing`` on the same DEF passed all five items (the router's checker afresh, opens, shorts, inside and
the top layer), with 565,170 um of signal wire.

Open
----

- Shift-mode hold, removal and output hold, above. They need shift-mode exceptions in the constraints or a tree
  balanced under scan_clk.
- The drc and lvs groups of sign-off were not run on this layout.
