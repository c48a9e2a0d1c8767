First placement of the synthesized netlist
==========================================

The synthesized netlist at interleave depth 48 (77,201 cells, 12,560 um2 of cells), as ``make synth`` had built it
when commit f52376f was made, was taken through the floorplan, power grid, scan swap and placement stages with
``make floorplan pdn scan place``. Timing is at the slow corner (SS, 0.63 V, 100 C) with the derates and
uncertainties of the functional constraints, ideal clocks and wires estimated from placement. The SRAM timing rests
on typical-only views, so every figure that involves an SRAM pin is an estimate.

Floorplan
---------

The die is 266.112 x 177.390 um (ratio 1.5002), with a core of 265.032 x 176.310 um inside a 0.54 um margin. The
netlist's cells and the ten macros (11,704 um2) fill 51.92% of the core. The eight SRAMs stand along the north edge
in four facing pairs (MY then R0) with 10.01 um channels, the deinterleave bank from x = 65.3 um and the interleave
bank ending 20 um short of the east edge. This leaves a west strip of 64.8 um, not the planned 70 um, because the
netlist is smaller than the two banks plus the east clearance allow for. The two register files sit back to back
under the deinterleave bank, flush with the south edge, pins facing out. Placement regions per unit were not
used.

The scan swap turned 22,804 DFFHQN flops into SDFH. The 116 flops of the ``u_sync_*`` synchronizers were kept, and
so were the 18 asynchronous-reset flops of the reset synchronizers, which have no scan twin. No flop needed a D
inverter, because synthesis gave no DFFHQx4.

Endpoints bounded by set_max_delay alone
----------------------------------------

The first run stopped at the constraint check::

    Warning: There are 3 unconstrained endpoints.
      u_ring_node.u_sync_status.meta[4]$_DFF_P_/D
      u_rx_adapter.u_sync_elec_idle_core.meta$_DFF_P_/D
      u_rx_adapter.u_sync_elec_idle_pclk.meta$_DFF_P_/D

All three are fed by ``pipe_rx_elec_idle``, which the functional constraints bound with ``set_max_delay -from``
and no input delay. The timer does time these paths (``report_checks -from`` gives 936.7 ps of slack against the
1000 ps bound), and the early sign-off run passes them as "timed by set_max_delay alone". Only the constraint
check counts them as unconstrained, because no clocked check ends there. The placement script now looks up each
endpoint that the check lists and lets it pass only if a set_max_delay reaches it, and still fails on the others
(``make check-place-bad`` shows it failing on outputs without a delay). The runs in the table below were made
before that change with a local copy of the constraints that added ``set_input_delay 0 -clock pclk`` on
``pipe_rx_elec_idle``. A rerun with the committed constraints after the change gave the same slacks.

Flops traded to RVT
-------------------

In the first complete run, timing-driven placement and repair moved 19,977 of the scan flops from LVT to RVT to
save area and leakage. The clock plan assumes LVT flops, and the slower clock-to-output ate most of the margin. The
fix was to keep RVT and SLVT flops out of repair (``dont_use_cells`` in flow/settings.tcl).

=========================== ============== ==============
Figure                       RVT allowed    LVT flops only
=========================== ============== ==============
core_clk WNS (ps)            +8.2           +90.2
core_clk TNS (ps)            0              0
pclk WNS (ps)                +315.6         +304.5
ring_clk WNS (ps)            +4300.3        +4304.3
Cells after placement        86,333         86,342
Cell area, taps incl. (um2)  14,704         14,710
=========================== ============== ==============

After the fix, 3.0% of the cells are SLVT. Global placement ended at an overflow of 0.099, and legalization moved
cells by 0.3 um on average (86.7 um at most).

Worst core_clk paths
--------------------

Depth counts the gates between the two registers, repair buffers included.

======= ===== =============================================== ===============================================
Slack    Depth Start                                          End
======= ===== =============================================== ===============================================
+90.2    17    u_decoder.u_chien_forney.word_index[1]         u_decoder.u_chien_forney.stage1_numerator[0][1][3]
+90.5    15    u_decoder.u_chien_forney.word_index[0]         u_decoder.u_chien_forney.stage1_root[0][4]
+91.4    13    u_reset_sync_core.rst_n_out                    u_interleaver.fiber_tx_data[7]
+93.1    15    u_decoder.u_solver_a.delta[6][3]               u_decoder.u_chien_forney.stage1_root[0][2]
+93.8    11    u_encoder.remainder_a[21]                      u_encoder.remainder_a[4]
+95.3    13    u_reset_sync_core.rst_n_out                    u_interleaver.fiber_tx_data[1]
+95.6    13    u_reset_sync_core.rst_n_out                    u_interleaver.fiber_tx_data[12]
+95.7    12    u_rx_adapter.h2f_first                         u_encoder.remainder_b[11]
+96.6    17    u_decoder.u_chien_forney.word_index[1]         u_decoder.u_chien_forney.stage1_root[0][1]
+98.3    12    u_rx_adapter.h2f_first                         u_encoder.remainder_a[62]
======= ===== =============================================== ===============================================

The Chien/Forney first stage (word index into the numerator and root sums, through two full adders) and the
synchronized core reset fanning out to the 129 fiber TX registers are the paths to watch once the clock tree adds
its skew. The clock gate enables (``u_clock_control.enable_*``) will lose part of the cycle at the tree, because
the gates take the early clock.

Checks
------

``make check-floorplan`` passed all 15 of its checks on the placed DEF. The early sign-off run on the same DEF
(``signoff run signoff/ingot_rtmr.toml --early build/flow/3_place.def``) passed lock, the tap rule (82,282 of
82,282 cells within reach of a tap), constrained, exceptions and sdc, with the verdict SIGNOFF PARTIAL that such a
run gives at best. check_placement and check_power_grid on VDD and VSS passed inside the placement script.

Not checked
-----------

Hold, clock tree, routing, congestion and IR drop were not looked at in these runs. The scan chains are not
stitched (each SI is tied to its own flop's output). Equivalence of ``3_place.v`` with the RTL was attempted with
``make equiv`` and did not run, because the design file list at that time lacked ``rtl/ingot_gf_inverse.sv``.
