Project checks: Vt mix, outline and idle power
==============================================

Three targets of the *Ingot-RTMR specification* (Where each target is measured) are not measured by the sign-off
command, so the project checks them with its own scripts. You run all three with ``make project-checks``, or each
alone with ``make vt-mix``, ``make outline`` and ``make idle-power``. Each prints its figures, ends with a PASS or
FAIL line and stops make on a failure, including a missing file or a report it cannot parse.

The figures below come from the placed database ``build/flow/3_place`` of the flow run on the repository at commit
229009d (3_place.v md5 8b894d8d, 3_place.def md5 0359de56), with the floorplan ``1_floorplan.def`` and the
synthesized netlist of the same run. This layout has no clock tree yet. The routed database, on which idle power
fails at 15.17%, is covered in its own section below.

================================ ===================== ============================================
Figure                           Value                 Limit
================================ ===================== ============================================
SLVT cells                       1,059 of 75,265       at most 25%
                                 (1.41%)
LVT cells                        23,403 (31.09%)
RVT cells                        50,803 (67.50%)
Die                              260.064 x 173.340 um  3:2 within 1%, wider east to west
Width over height                1.5003
Die area                         45,079.5 um2
Starting utilization             51.85%                52% within one point
Idle standard-cell power         3.800 mW (estimate)
Workload standard-cell power     34.091 mW (estimate)
Idle over workload               11.15%                at most 15%
================================ ===================== ============================================

Vt mix
------

``scripts/vt_mix.py`` counts the standard cells of a netlist or DEF by their flavour suffix (``_75t_SL``,
``_75t_L``, ``_75t_R``). The ten macros are left out. Tap, fill and decap cells are counted apart and are not in
the share, because they carry no logic, and fill and decap are added after routing, so counting them would move
the share with the amount of fill rather than with the cells that synthesis and repair choose. On
3_place.def they are 3,955 tap cells. The default input is ``build/flow/3_place.v``, and the target switches to
``build/flow/6_final.v`` once that file is newer than the placement (``CHECK_STAGE``). You can name any file with
``VT_MIX_DESIGN``.

Outline
-------

The floorplan check (``make check-floorplan``) already judges the 3:2 ratio and the utilization, on the placed DEF.
``scripts/outline.py`` runs that same check on ``build/flow/1_floorplan.def``, takes its outline and utilization
verdicts, and adds the die area, the orientation (wider east to west) and a note when the synthesized netlist is
newer than the floorplan. Such a note appeared on an earlier run, when synthesis had been repeated after the
floorplan, and the utilization then read 49.50% against a floorplan sized for the older netlist. The run above has
no such note.

Idle power
----------

``scripts/idle_power.py`` runs the testbench on the placed netlist in the team simulator (``SIM_RUN``), with the
kit's RVT cell models (their UDP tables and specify blocks removed in a build copy), the sequential cell models of
``scripts/gate_cells.sv``, a generated wrapper for every cell of the netlist and the project's macro models. The
harness ``scripts/power_trace.sv`` dumps a VCD of ``dut`` between ``+dump_from_ns`` and ``+stop_ns``. The script
first runs ``+test=idle +seed=2`` to completion and requires BENCH PASS, takes the window from its
``idle_start_ns`` and ``idle_end_ns`` figures (2692 to 7890 ns), and runs it again with the dump. It then runs
``+test=workload +seed=1`` over its whole length, as the sign-off power check takes it, and also requires BENCH
PASS. OpenROAD reads the DEF with the TT Liberty of all three flavours, estimates wire loads from the placement,
reads each VCD at scope ``power_trace/bench/dut`` and reports power. Standard-cell power is the total less the
macro and pad rows. The check fails when either run fails, a VCD is missing, fewer than 95% of the pins are
annotated, a report row is missing, or the ratio is above 15%.

=============== ========== ==========
Group (mW)      Idle       Workload
=============== ========== ==========
Sequential      2.8110     16.2981
Combinational   0.7859     16.1512
Clock           0.2031     1.6424
Macro           1.2890     23.4262
Total           5.0888     57.5173
Standard cells  3.7998     34.0911
=============== ========== ==========

All 331,834 pins were annotated in both windows. The run takes about 8 minutes, most of it in reading the
workload VCD (1.9 GB, deleted after the report).

The milliwatt figures are estimates, because the wire loads come from the placement and not from extraction. The
placed netlist has no clock tree, while the trunk and the always-on branch keep running in idle, so its ratio is
low. The routed figures in the next section include the tree. The route stage writes SS and FF parasitics only,
so ``POWER_SPEF`` is left empty by default and the routed run also uses placement estimates.

The share of core_clk flops behind the regional gates is measured by the clock report script, so this check does
not count it.

A first attempt built the netlist bench in Verilator with a SAIF trace. The traced model came to 695 MB of C++ in
316 files, and the compile was stopped, so Verilator is not used here.

Failing inputs
--------------

Each ``-bad`` target passes only when the check fails on its input from ``tests/cases``.

================== ============================================ ==================================================
Target             Input                                        Result
================== ============================================ ==================================================
vt-mix-bad         vt_mix_slvt.v, 3 SLVT of 8 cells             FAIL vt-mix: SLVT 37.50% of 8 cells
outline-bad        outline_square.def with outline_square.v,    FAIL outline (ratio 1.0000) and FAIL orientation,
                   a square die at 52.00% utilization           with utilization passing
idle-power-bad     idle_power_idle.rpt against                  FAIL at 33.33% of full load
                   idle_power_workload.rpt (forged)
idle-power-bad     idle_power_truncated.rpt as the workload     FAIL, no Combinational, Clock, Macro, Pad or Total
                   report                                       row
================== ============================================ ==================================================

The simulation side was also seen to fail. The placement written before the last RTL and testbench changes failed
the idle run (``ERROR fiber TX block 0 flit 0: parity word ...``), and the script stopped with ``FAIL idle-power:
the idle run did not pass on the netlist``. The synthesized netlist of that moment passed. This case has no make
target, because it depends on a stale layout.

Routed database
---------------

The first routed ``build/flow/6_final`` (6_final.v md5 9475e4f3) descended from the RTL before the interleaver's
second copy of the marker flag (one ``u_interleaver.marker_due`` flop where the current RTL has two). The idle run
failed on it with the same parity-word errors as the stale placement, so ``make idle-power`` failed, as it must,
and no power was taken from it. Its Vt mix was 1,299 SLVT cells of 104,610 (1.24%).

The next routed database (6_final.v md5 9c4d84a7, 6_final.def md5 2607eaa2, repository at commit 8757072) has both
flops and passes the idle and workload runs. It was copied to ``build/checks/final`` and checked there with
``make vt-mix VT_MIX_DESIGN=...`` and ``make idle-power POWER_NETLIST=... POWER_DEF=...``.

============================== ========================= =========================
Figure                         3_place                   6_final
============================== ========================= =========================
SLVT cells                     1,059 of 75,265 (1.41%)   2,479 of 92,409 (2.68%)
LVT cells                      23,403 (31.09%)           24,809 (26.85%)
RVT cells                      50,803 (67.50%)           65,121 (70.47%)
Idle standard cells (mW)       3.7998                    6.9184
Workload standard cells (mW)   34.0911                   45.6123
Idle over workload             11.15%                    15.17% (FAIL)
============================== ========================= =========================

=============== ========== ==========
Group (mW)      Idle       Workload
=============== ========== ==========
Sequential      4.2341     21.2182
Combinational   1.1925     17.1433
Clock           1.4918     7.2515
Macro           1.2890     34.9904
Total           8.2074     80.6027
Standard cells  6.9184     45.6123
=============== ========== ==========

All 366,050 pins were annotated. The check fails on the routed database by 0.17 points::

    FIGURE idle_power_pct 15.17
    FAIL idle-power: idle standard-cell power is 15.17% of full load, limit 15%

As expected, the clock tree raised the idle clock power from 0.20 to 1.49 mW. The largest group in idle is still
sequential power (4.23 mW, 61% of the idle standard-cell power), drawn by the flops that keep their clock in L1
(the always-on branch, the pclk domain and the ring node). The routed DEF also holds 440,257 tap, fill and decap
cells (7,188 of them SLVT), which are not in the Vt share. Counted in, they would give 1.8% SLVT.

The margin is small next to the error of the method. The wire loads are placement estimates, and the workload
run includes link-up and the final drain at lower load, which lowers the full-load figure. A sustained-load window
in the workload run would need a pair of FIGURE lines from the testbench, such as the idle run prints.

Not checked
-----------

The routed figures use wire loads estimated from the placement, because the route stage writes SS and FF
parasitics only. The sign-off figure for workload power was not available either, so the workload figure here has not been
compared with it. Glitch power is not counted, as the simulation has no delays.
