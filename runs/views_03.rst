Shift-model ports against the flow
==================================

Run views_03 traced why the shift-mode models of run views_02 read the scan ports better than the flow's own timing
of the same layout, and added a way to write them so that no port does. The layout is release 1.0's (commit
be4ea2b, run signoff_09), taken from the release 1.0 build with its final database, DEF, netlist and SPEF. Release
1.1's final database, DEF and netlist were copied from the release 1.1 build for the byte comparison below. Every
session ran on four threads, one at a time.

``make shift-model-check`` now times every scan_in, scan_out and functional output port in the flow (the final
database, the corner's SPEF and constraints/shift.sdc, read as the view stage reads them) and in the model (placed
in a top of its own, with the budgets, drivers, loads and uncertainty of constraints/shift.sdc), edge by edge, setup
and hold, at SS and FF. The budgets at the model are counted from one scan_clk arrival, the flow's own mean by
default. The check fails where a model slack is better than the flow's by more than 0.5 ps, or where any figure is
missing. Counted from sign-off's reference arrival (412.1 ps at SS, 266.1 ps at FF, run signoff_09), the committed
models of release 1.0 fail 2,090 of the 2,616 figures, and those of release 1.1 fail 2,088 on their own layout.

Cause
-----

Three terms add up, and the model writer's check arcs themselves are within 8 ps of the flow. The first is the
reference register. The flow sets the port budgets with ``-reference_pin`` at the register nearest the mean arrival
(u_interleaver.enc_q[36]$_DFF_P_/CLK), and counts the long input budgets from its late arrival and the short ones
from its early arrival. Its midpoint is 428.3 ps at SS, 15.9 ps above the mean, because no register lies nearer.
At the outputs the flow also takes the clock reconvergence pessimism between that register and the launching one::

       458.29 ^ u_interleaver.enc_q[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      5000.00 5458.29 v input external delay                      (scan_in[0], setup)
         0.00  398.36 ^ input external delay                      (scan_in[0], hold)
        27.46 10125.83   clock reconvergence pessimism             (scan_out[0], setup)

A parent counts every budget from one arrival (412.10 ps), so the model reads input setup 46.2 ps better and input
hold 13.7 ps better at SS, whatever the port.

The second is the port drivers. In the flow the BUFx4 driver of scan_clk sees the RC net behind the pin, with
28.40 ps of delay and 35.48 ps of wire to the first buffer at SS (late). A parent sees the model's lumped pin load
of 31.28 fF, with 43.38 ps of driver delay and an ideal edge into the model's arcs. The same holds at the scan_in
pins, where scan_in[8] has 21.7 fF.

The third is the model writer, which leaves the derates out of the clock-to-output arcs. A model written with every
derate set to 1.0 has the same clock-to-output tables as the committed one and different setup and hold tables.
The outputs' late arcs are therefore about 5% short and their early arcs about 5% long.

The arithmetic of two ports at SS, from the reports of the flow and of the model at a parent, in ps:

====================== ======= ======= ============================================================================
Port and check         Flow    Model   Difference
====================== ======= ======= ============================================================================
scan_in[0] setup, fall 4311.90 4371.64 +59.74 = +46.19 (458.29 - 412.10, reference) + 17.46 (capture clock at the
                                       pin, 42.88 - 25.42) - 2.52 (model check -54.89 against the flow's 330.99 -
                                       408.02 + 19.62) - 1.39 (data driver, 14.03 against 12.64)
scan_out[0] hold, rise 139.62  202.27  +62.65 = +18.73 (458.29 - 27.46 - 412.10, reference) + 17.46 (launch clock at
                                       the pin) + 26.47 (early clock to output, 579.49 against the flow's derated
                                       553.02)
====================== ======= ======= ============================================================================

For every figure, four sessions of the flow's layout split the difference into the terms: budgets counted from
412.10 and 266.10 ps without the reference register, then scan_clk driven as the parent drives the pin (its driver
delay as source latency, its slew at the pin), then the scan_in pins likewise. What is left is the model's own
reading. Each cell gives the range over the port group in ps, positive where the model reads better.

======== ===== ====== ============== ============== ============== ============ ==============
Ports    Check Corner Difference     Reference      scan_clk pin   scan_in pins Model arcs
======== ===== ====== ============== ============== ============== ============ ==============
scan_in  setup SS     +47.7 to +62.2 +46.2          +12.5 to +16.0 -21.0 to 0   0 to +7.4
scan_in  hold  SS     +0.5 to +16.8  +13.7          -13.4 to -9.4  0 to +15.5   -0.6 to +0.1
scan_out setup SS     -7.4 to +34.8  -28.5 to +13.7 -13.4 to -9.4  0            +27.4 to +35.7
scan_out hold  SS     +50.9 to +95.0 +4.0 to +46.2  +12.5 to +16.0 0            +26.9 to +34.3
outputs  setup SS     -10.0 to +27.2 -28.5 to +13.7 -13.4 to -9.4  0            +15.6 to +34.2
outputs  hold  SS     +48.4 to +80.8 +4.0 to +46.2  +12.5 to +16.0 0            +15.0 to +32.9
scan_in  setup FF     +27.6 to +37.3 +25.9          +7.6 to +11.5  -8.5 to 0    0 to +2.9
scan_in  hold  FF     +3.4 to +14.1  +14.0          -10.7 to -6.3  0 to +7.4    -0.1 to 0
scan_out setup FF     -2.4 to +24.9  -15.3 to +14.0 -10.7 to -6.3  0            +16.4 to +22.7
scan_out hold  FF     +24.8 to +54.6 -3.4 to +25.9  +7.6 to +11.5  0            +16.1 to +21.5
outputs  setup FF     -4.2 to +21.1  -15.3 to +14.0 -10.7 to -6.3  0            +9.5 to +19.7
outputs  hold  FF     +22.6 to +46.8 -3.4 to +25.9  +7.6 to +11.5  0            +9.1 to +19.0
======== ===== ====== ============== ============== ============== ============ ==============

"outputs" are the 295 functional outputs. The reference term at the outputs varies with the clock reconvergence
pessimism of each launching register. The term sessions were scratch runs and are not part of the flow.

Fix
---

None of the three terms can be put into the model through the writer: it drops the port budgets and with them the
reference register, it times the pins from an ideal edge, and it has no option for the derates of the clock-to-output
arcs. With ``VIEW_SHIFT_PORTS=flow`` the shift-model rule therefore writes the model as before, times every port in
the flow and in the written model with flow/shift_ports.tcl, and then flow/views.tcl adds to each port's setup or
hold check, or to its late or early clock-to-output arc, the slack by which the model read better, edge by edge and
rounded up to 0.01 ps. A constant added to a table moves every lookup by that constant, so the model then reads the
flow's slack exactly at the drivers and loads of constraints/shift.sdc. Figures where the model was already no
better are left as written, and the functional inputs and resets are not touched. The header of such a model names
the arrival its budgets count from (``VIEW_SHIFT_ARRIVAL``, by default the flow's mean).

Without the variable the models are written as before. ``make views`` rebuilt release 1.0's six views equal to
views/ and, with release 1.1's ``VIEW_SOURCE``, ``VIEW_DIR`` and ``VIEW_RELEASE``, release 1.1's six views equal to
views/release_1.1 (cmp, all twelve).

As a trial, the shift models were written with ``VIEW_SHIFT_PORTS=flow`` from release 1.0's layout, counting from
the flow's mean (412.47 ps at SS, 266.25 ps at FF). The fold shifted 1,046 tables of 327 ports at SS and 1,047 at
FF. ``make shift-model-check`` passed on them, ``make shift-model-check-bad`` failed on the committed models and on a
flow table with a figure removed, as it must, and the read-back of both trial models found no failure. The table
gives the worst slack of each group and the largest gain of any figure, in ps, against the same mean.

======== ====== ===== =========== =================== ================== =========== ==========
Ports    Corner Check Flow, worst Model, worst before Model, worst after Gain before Gain after
======== ====== ===== =========== =================== ================== =========== ==========
scan_in  SS     setup 4237.09     4289.39             4237.09            +61.80      0.00
scan_in  SS     hold  137.42      145.80              137.42             +17.13      0.00
scan_out SS     setup 4339.52     4349.72             4339.52            +35.21      +0.01
scan_out SS     hold  94.56       163.34              94.56              +94.65      0.00
outputs  SS     setup 4387.22     4380.87             4380.87            +27.61      +0.01
outputs  SS     hold  4847.68     4924.49             4847.68            +80.45      +0.01
scan_in  FF     setup 4428.60     4457.47             4428.60            +37.15      0.00
scan_in  FF     hold  46.86       55.74               46.86              +14.24      0.00
scan_out FF     setup 4483.35     4489.61             4483.35            +25.06      0.00
scan_out FF     hold  19.52       68.94               19.52              +54.41      0.00
outputs  FF     setup 4549.12     4546.27             4546.27            +21.28      +0.01
outputs  FF     hold  4884.65     4930.95             4884.65            +46.60      +0.01
======== ====== ===== =========== =================== ================== =========== ==========

Counted from sign-off's 412.1 and 266.1 ps instead, the largest gains of the committed models are those that
doc/integration.rst now gives as the margins of releases 1.0 and 1.1.

What was not checked
--------------------

- Release 1.2's models were not written, because its layout does not exist. The trial ran on release 1.0's layout
  and its models were not committed.
- The fold is exact only at the drivers, loads and budgets of constraints/shift.sdc. With another driver, slew or
  load at a parent the tables move by the same constant, which is right for the reference term and only close for
  the pin and derate terms. No other driver was tried.
- A parent that applies its own derates to the model's arcs adds pessimism on top. That case was not timed.
- The flow's mean arrival (412.47 ps at SS) differs from sign-off's reference arrival (412.1 ps) by 0.4 ps, because
  sign-off measures in its own session. Sign-off was not run on the trial.
- The functional inputs keep their setup and hold arcs, which the block does not have (run views_02).
- The read-back's own slack lines count from the midpoint of the model's insertion and were not compared.
