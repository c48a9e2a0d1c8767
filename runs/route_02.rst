ECO rounds and the first sign-off of the final DEF
==================================================

With port buffers and a 30 ps setup margin (commit 7e5d02e), the same clock tree database as in run route_01 was
routed again and taken through the ECO, fill, GDS and view stages (``make handoff``). Timing is from the views
stage, one corner a session, on the SPEF that the session extracts with the kit's RC rules. SRAM figures are
estimates, because their views are typical only.

Routing
-------

183 ports got a buffer. The first global routes overflowed on 3,085 gcell edges, and two extra rounds left none.
The tightest gcell (96%) moved to (77.5, 8.0) um, beside the pins of the decoder's two register files on the south
edge. Detailed routing and the fresh check ended with no marker. On extracted wires core_clk had +61.3 ps at SS and
the worst FF hold slack was +1.1 ps.

Shift-mode hold
---------------

The functional ECO round added 54 hold buffers (FF hold from +1.1 to +5.1 ps) and changed nothing else. Shift mode
then showed hold misses that no earlier stage had looked at::

    eco shift: before: ss hold  scan_clk  WNS    -494.3 ps  TNS  -170329.0 ps  failing 724
    eco shift: before: ff hold  scan_clk  WNS    -291.9 ps  TNS  -112908.7 ps  failing 849

Under scan_clk every register hangs on one clock, but the core, pclk and ring trees reach their registers at
different times. Paths between the trees (synchronizer inputs, reset synchronizers, functional outputs on the
pclk reference) then fail hold by up to half a nanosecond.

A plain hold repair in shift mode fixed them with 8,030 buffers and ruined functional setup, because the same D,
reset and output paths are functional paths too. One reset path to a recovery check ran through 16 new BUFx4
cells. Leaving the register pins other than SI out of that repair still padded the functional outputs. The
committed round (bd74af9) repairs only SI pins and the scan outputs.

=================================== ============== ================ ==================
Functional timing after the ECO      Shift repair    Register pins     Register pins and
                                     unrestricted    left out          outputs left out
=================================== ============== ================ ==================
Shift-mode hold buffers              8,030           2,748             84
SS setup, core_clk WNS (ps)          -253.5          +61.3             +61.3
SS setup, pclk WNS (ps)              -470.4          -303.5            +110.1
FF hold, worst (ps)                  +5.2            +5.1              +5.1
Shift hold at SS, worst (ps)         +19.8           -494.0            -494.3
=================================== ============== ================ ==================

Sign-off
--------

``signoff run signoff/ingot_rtmr.toml --only slack,electrical`` on build/flow/6_final.def (104,610 logic cells,
22,938 flops, 16,689.8 um2) passed setup in every mode and corner and hold in func, and failed these items::

    fail removal/shift/SS: -0.39459 ns, u_reset_sync_pclk.rst_n_out -> u_reset_sync_pclk_core.meta/RESETN
    fail hold/shift/SS: -0.49256 ns, u_ring_node.request_clear -> u_ring_node.u_sync_request.meta[1]/D;
         688 of 47064 endpoints miss
    fail output_hold/shift/SS: -0.21654 ns, u_ring_node.ring_out_data[16] -> ring_out_data[16]; 166 of 311 miss
    fail slew/func/SS: 5 pins over; worst load_slew20614/A 0.3884 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: core_clk, pclk, ring_clk
    figures: period_ns=0.94118 setup_slack_ns=0.074277 hold_slack_ns=-0.49256

The same three shift items fail at TT and FF. Sign-off's setup slack (+74.3 ps) was 13 ps better than the views
stage's (+61.3 ps).

The five slew misses are on the nets of scan_en and scan_mode (the clock gates' SE pins and the clock mux), which
repair_design leaves alone because case analysis holds them. The flow's own limit report does not list them for
the same reason.

Changes for the next run
------------------------

- The three functional clock ports get a BUFx12f tree buffer, which delays every register of its clock alike.
- repair_design runs with ``-case_ports`` in the routing stage and the functional ECO round.
- The shift-mode misses on D, reset and output paths stay open. They need either shift-mode exceptions in the
  constraints (with scan_en at 1 no D pin captures, and the resets are held inactive while shifting) or a tree
  whose branches are balanced under scan_clk.

Not checked: the drc, lvs, routing and antenna groups of sign-off were not run on this layout.
