Shift-mode timing models at SS and FF
=====================================

Run views_02 added a timing model of the shift mode at SS and at FF to the hand-off views, because the functional
models of run views_01 carry no scan arcs. The flow is that of commit 561855a, and the layout is release 1.0's
(commit be4ea2b, run signoff_09). The final database, DEF, netlist, views, reports and logs were copied from the
release 1.0 build, and only the view stage ran::

    make -o build/flow/6_final.odb -o build/flow/6_final.def -o build/flow/6_final.v \
      views release-views views-readback check-views-bad THREADS=4

``make -n views`` with the same ``-o`` options listed view sessions alone. The view stage took 3 minutes 17 s on four
threads, with eleven sessions of one corner each. Each shift model was written like the functional models, from
constraints/shift.sdc without ``set_driving_cell``, on the SPEF of its corner.

The view rules now take the layout, the view folder and the release folder from ``VIEW_SOURCE``, ``VIEW_DIR`` and
``VIEW_RELEASE``. With the defaults the rebuilt abstract and the SS, TT and FF functional models equal the
committed copies in views/ byte for byte (cmp), so the headers and outputs of release 1.0 are unchanged. The shift
models were written twice and came out the same both times. Release 1.1's views were not built.

Read-back
---------

``make views-readback`` read all six views back with no failure, and the reports of the abstract and the three
functional models are identical to those of the release 1.0 build. Each shift model holds one cell of 634 pins
(323 inputs, 311 outputs) and 1,256 arc sets, all of them on scan_clk::

    arc sets by kind             hold 313, max clock tree path 1, min clock tree path 1, period 1,
                                 Reg Clk to Q 622, setup 317, width 1
    pins without an arc: core_clk, pclk, ring_clk, scan_en, scan_mode
      scan_in[*] setup           16 of 16 pins
      scan_in[*] hold            16 of 16 pins
      scan_out[*] Reg Clk to Q   16 of 16 pins

The same 48 scan arc sets were found at SS and at FF. ``make check-views-bad`` filed the SS functional model as the
shift model, and the read-back failed on it as it must, with every scan_in pin missing its setup and hold arcs from
scan_clk and every scan_out pin its clock-to-output arc.

The table compares the shift models with the flow's own timing of the same layout, SPEF and constraints. The model
slack is the read-back's, with the budgets counted from sign-off's reference arrival of scan_clk (412.1 ps at SS,
266.1 ps at FF, run signoff_09) given by ``READBACK_LATENCY``. The flow slack is the worst over each port group. All
figures are in ps, as setup / hold.

====================== ====== ================= ================= ==============
Ports                  Corner Flow slack        Model slack       Difference
====================== ====== ================= ================= ==============
scan_in (16)           SS     4237.1 / 137.4    4289.8 / 145.4    +52.7 / +8.0
scan_out (16)          SS     4339.5 / 94.6     4349.4 / 163.7    +9.9 / +69.1
functional outputs     SS     4387.2 / 4847.7   4380.5 / 4924.9   -6.7 / +77.2
functional inputs      SS     no path           4080.6 / 14.1
scan_in (16)           FF     4428.6 / 46.9     4457.6 / 55.6     +29.0 / +8.7
scan_out (16)          FF     4483.4 / 19.5     4489.5 / 69.1     +6.1 / +49.6
functional outputs     FF     4549.1 / 4884.6   4546.1 / 4931.1   -3.0 / +46.5
functional inputs      FF     no path           4367.0 / -8.6
====================== ====== ================= ================= ==============

The make target counts from the midpoint of the model's insertion (316.5 ps at SS, 217.7 ps at FF), and its reports
read the scan_in hold 49.8 and 7.2 ps and the functional inputs' hold -81.5 and -57.0 ps.

What the shift model covers
---------------------------

The shift models time the scan chains at their ports, setup and hold at scan_in and clock to output at scan_out,
against scan_clk. They also give clock to output at the 295 functional outputs against scan_clk, setup alone at the
three resets and pipe_rx_elec_idle from their bounds in the constraints, and the period, pulse width and insertion
of scan_clk (189.5 to 443.4 ps at SS and 128.7 to 306.8 ps at FF, estimates because the tree reaches the SRAM clock
pins).

At the 297 functional inputs the models carry setup and hold arcs that the block does not have. With the full shift
constraints at SS the flow found no timed path from any of them, since the constraints cut every path into a
scan flop's D pin. The model writer warned that it leaves out exceptions with ``-through`` or ``-to``,
so those paths stay in the model. doc/integration.rst tells a parent to cut these checks.

What was not checked
--------------------

- The models read the scan ports better than the flow does, by up to 53 ps on setup and 69 ps on hold. The cause
  was not traced. It is likely the same as in run views_01, where one arrival cannot stand for the late and early
  arrivals from which the budgets count, on a scan_clk tree whose insertion spans 254 ps at SS. Until it is traced,
  doc/integration.rst asks a parent to keep that margin.
- The functional inputs were checked for timed paths at SS only.
- scan_en and scan_mode have no arc in any model, because each mode holds them constant. The change of scan_en
  between shift and capture is not timed, and capture is not a timed mode of the block.
- The shift models were not compared with sign-off, which does not time them, nor read in a real parent.
- The models hold no paths inside the block, no power and no noise data.

The trunk's rule
----------------

The routing log of release 1.0 and the kit's technology LEF were also read for the trunk's rule of double width and
spacing. The router warns that wires of wide rules on M6 and M7 keep the least width and are written as taper
(tools/README.rst quotes the warnings), and the width tables of M6 and M7 allow only 32, 160, 288, 416 and 544 nm,
so the rule's 64 nm wire is not a legal width. doc/trunk.rst and the specification now give that as the cause in
place of the cuts under a wide wire.
