Project checks: Vt mix, outline and idle power
==============================================

Three targets of the *Ingot-RTMR specification* (Where each target is measured) are not measured by the sign-off
command, so the project checks them with its own scripts. You run all three with ``make project-checks``, or each
alone with ``make vt-mix``, ``make outline`` and ``make idle-power``. Each prints its figures, ends with a PASS or
FAIL line and stops make on a failure, including a missing file or a report it cannot parse.

The figures below come from the placed database ``build/flow/3_place`` of the flow run on the repository at commit
229009d (3_place.v md5 8b894d8d, 3_place.def md5 0359de56), with the floorplan ``1_floorplan.def`` and the
synthesized netlist of the same run. This layout has no clock tree yet.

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
ratio is also likely to rise on the routed netlist: the placed netlist has no clock tree, and the trunk and the
always-on branch keep running in idle. Run ``make idle-power`` again once ``6_final`` exists. The route stage writes
SS and FF parasitics only, so ``POWER_SPEF`` is left empty by default and the routed run also uses placement
estimates.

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

A routed ``build/flow/6_final`` (6_final.v md5 9475e4f3) appeared during this work. It descends from the RTL before
the interleaver's second copy of the marker flag (its netlist has one ``u_interleaver.marker_due`` flop, the
placement above has two). On it:

* ``make vt-mix`` passes with 1,299 SLVT cells of 104,610 (1.24%), LVT 27,171 (25.97%), RVT 76,140 (72.78%).
* ``make idle-power`` fails, as it must, because the idle run fails on that netlist with the same parity-word
  errors as the stale placement. No power figure was taken from it.

Run ``make project-checks`` again on the first routed database built from the current RTL.

Not checked
-----------

No routed netlist of the current RTL was available, so the clock tree's share of idle power is not yet in the
ratio. The sign-off figure for workload power was not available either, so the workload figure here has not been
compared with it. Glitch power is not counted, as the simulation has no delays.
