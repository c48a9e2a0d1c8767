Hand-off views at SS, TT and FF, with supply pins on M8 and M9
===============================================================

Run views_01 wrote the abstract LEF and the timing models at SS, TT and FF from the routed and signed-off layout of
commit 2067db6 (run signoff_08), with the flow of commit d13c212. The routed database was copied from the build of
signoff_08 and kept as it was, and only the view stage ran::

    make -o build/flow/6_final.odb -o build/flow/6_final.def views release-views views-readback THREADS=4

The view stage took under a minute on four threads. Each corner ran in a session of its own, from the functional
constraints without ``set_driving_cell``. The extraction rules have one corner, so the three sessions extract the
same wires and time the same SPEF (the three files differ only in the numbering of coupling nodes). The SS and FF
models are equal to those of signoff_08 apart from their first line. The copies in views/ are those of this run and
will be replaced by the release run's.

The abstract before and after
-----------------------------

As written by the abstract writer, the LEF had its supply pins on M9 alone and obstructed all of M8 and M9. The
writer grows every shape until neighbours merge, and the 2 um straps, 1.57 um apart, merged into one obstruction over
each layer. A parent could neither land a grid on M8 nor tell the M9 pins from the obstruction over them. The view
stage now copies the M8 straps into the supply pins and takes the M8 and M9 shapes and their vias out of its own
session before it writes the abstract (commit 882898e). The routed database is not changed.

=============================== ====================================== ======================================
Abstract                        signoff_08                             views_01
=============================== ====================================== ======================================
Supply pins                     VDD 35 and VSS 36 straps on M9         VDD 23 and VSS 24 straps on M8 as well
Obstruction on M8               49 rectangles, one of 251 x 166 um     none
Obstruction on M9               one rectangle over all straps          none
First line                      the writer's stamp with its name       the make target and the layout
=============================== ====================================== ======================================

Read-back
---------

``make views-readback`` reads the abstract into a fresh session of the layout tool with the technology LEF, and each
model into the timer, which places it in a top of its own. It ended with no failure on all four views.
``make check-views-bad`` showed it failing, as it must, on an abstract with a PIPE pin on the east edge, VDD without
M8, M7 open and M9 obstructed (tests/cases/views_bad.lef), and on the SS model with its setup arcs turned into hold
arcs.

The abstract is a CLASS BLOCK macro of 260.064 x 173.340 um with 634 signal pins, each on the edge and layer that the
floorplan gives it::

    pclk, pipe_rx_*, pipe_tx_* (267 pins)            west   M4
    core_clk, fiber_rx_*, fiber_tx_* (259 pins)      east   M4
    *_rst_n, ring_*, scan_* (108 pins)               north  M5
    supply VDD (POWER)           M8 23, M9 35
    supply VSS (GROUND)          M8 24, M9 36

The obstructions cover 48% (M7) to 88% (M2) of the outline on M1 to M7, and the threshold-voltage implant layers
(LVTN to SLVTP) are obstructed where cells stand. Every signal pin lies under an obstruction on its own layer, which
for core_clk is the routed stub into the pin. In a trial parent, not part of the flow, the router and OpenROAD both routed five buffers to pins
on the three edges with no DRC marker. The same router also reached a pin of a made-up abstract that was obstructed on
every layer around it, so the trial shows that the pins can be reached, not that a parent router keeps out of the
obstructions.

Each model holds one cell of 634 pins (323 inputs, 311 outputs) and area 26,207.7 um2, with the same arcs at every
corner::

    arc sets by kind             hold 297, max clock tree path 3, min clock tree path 3, period 3,
                                 Reg Clk to Q 590, setup 303, width 3
    pins without an arc: scan_clk, scan_en, scan_in[*], scan_mode, scan_out[*]
    inputs with a setup arc and no hold arc: core_rst_n, pclk_rst_n, pipe_rx_elec_idle, ring_rst_n

The setup arcs of the three resets and of pipe_rx_elec_idle come from the constraints' ``set_max_delay`` bounds on
these asynchronous inputs. OpenSTA also read the three models (645 pins with the buses, 1,202 arc sets each). The
minimum periods in the models are 856.1, 804.0 and 956.0 ps at SS for core_clk, pclk and ring_clk, and the clock
insertion runs from 241.6 to 317.4 ps for core_clk at SS. These figures reach the SRAM clock pins and are estimates.

Port arcs against the block's sign-off
--------------------------------------

The table gives, for each port group, the worst arc of the model (at zero input slew and 5 fF), the block's worst
slack at those ports in run signoff_08, and the slack that the timer gives on the model against the port budgets
of constraints/func.sdc, with the constraints' uncertainty and port driver. For the last column the budgets are
counted from the arrival at signoff_08's reference register (core_clk 283.3, 221.7 and 190.5 ps at SS, TT and FF,
given by ``READBACK_LATENCY``). All figures are in ps, and the difference is the model's slack less sign-off's. The
arcs are setup and hold for inputs, and the latest and earliest clock to output for outputs.

============ ====== ================ ================= ================= ==============
Ports        Corner Model arcs       Sign-off slack    Model slack       Difference
============ ====== ================ ================= ================= ==============
fiber_rx     SS     -60.7 / 207.1    183.4 / 45.1      195.4 / 70.3      +12.0 / +25.2
pipe_rx      SS     -18.2 / 205.6    318.2 / 32.3      329.7 / 58.1      +11.5 / +25.8
ring_in      SS     251.3 / 136.9    4232.6 / 49.2     4236.4 / 66.4     +3.8 / +17.2
fiber_tx     SS     545.9 / 447.0    215.2 / 158.0     222.1 / 161.6     +6.9 / +3.6
pipe_tx      SS     435.0 / 327.9    364.7 / 87.0      365.2 / 89.1      +0.5 / +2.1
ring_out     SS     339.0 / 303.2    4565.9 / 87.3     4567.5 / 88.0     +1.6 / +0.7
fiber_rx     TT     -53.7 / 169.6    255.0 / 25.8      263.4 / 45.2      +8.4 / +19.4
pipe_rx      TT     -34.6 / 157.1    398.7 / 18.7      405.8 / 39.7      +7.1 / +21.0
ring_in      TT     144.1 / 120.7    4384.5 / 26.1     4389.7 / 36.9     +5.2 / +10.8
fiber_tx     TT     392.6 / 327.8    312.5 / 101.0     316.1 / 101.9     +3.6 / +0.9
pipe_tx      TT     315.1 / 244.7    432.8 / 60.2      431.8 / 59.7      -1.0 / -0.5
ring_out     TT     250.1 / 228.9    4610.7 / 58.4     4612.2 / 58.3     +1.5 / -0.1
fiber_rx     FF     -51.0 / 154.7    291.5 / 7.6       302.3 / 28.7      +10.8 / +21.1
pipe_rx      FF     -42.4 / 131.6    444.5 / 12.0      450.3 / 26.7      +5.8 / +14.7
ring_in      FF     85.8 / 111.8     4467.9 / 13.9     4472.6 / 21.5     +4.7 / +7.6
fiber_tx     FF     308.2 / 262.3    372.0 / 71.1      370.4 / 66.7      -1.6 / -4.4
pipe_tx      FF     247.3 / 198.1    470.0 / 41.0      471.0 / 41.6      +1.0 / +0.6
ring_out     FF     201.3 / 187.8    4636.0 / 41.3     4637.5 / 40.7     +1.5 / -0.6
============ ====== ================ ================= ================= ==============

The outputs agree within 7 ps. At the inputs the model reads setup 4 to 12 ps and hold 8 to 26 ps better than
sign-off. The arcs themselves match the flow's own timing of the same SPEF. At SS, fiber_rx_data[0] may change no
earlier than 182.43 ps after a clock edge at the port and must settle no later than 97.70 ps after the next one, in
both the model and the flow, and at FF fiber_rx_data[91] has a hold arc of 154.7 ps against 154.71 ps in the flow.
The gap comes from the budgets. Sign-off counts the maximum input budget from the late arrival at its reference
register and the minimum budget from the early one, and a single arrival cannot carry both. At FF the flow counted
the minimum budget of fiber_rx_data[91] from 173.0 ps, where the mean arrival that sign-off reports is 190.5 ps.
Sign-off's own extraction adds a few ps more (run signoff_08). A parent that times these models against the budgets from the mean arrival must
therefore keep about 26 ps of hold at the PIPE and fiber inputs, or count the minimum budgets from the earliest
insertion that the models give.

What was not checked
--------------------

- The shift mode has no model. The scan ports have no arcs in the functional models, and shift timing stands only in
  the block's sign-off (setup +4.14 ns and hold +4.9 ps at FF, run signoff_08).
- The models hold no paths inside the block, no power (neither leakage nor internal energy) and no noise data. The
  abstract holds no antenna figures, so a parent cannot check antennas at the block's pins.
- The model writer warned that it leaves out exceptions with -through or -to. In constraints/func.sdc these are the
  bounds between clocks, which lie inside the block, so no port arc is affected. That was read from the constraints,
  not tested.
- The reset and RxElecIdle arcs were not compared with sign-off, which times them as bounded asynchronous paths.
- The views were read back once each. The models were not timed in a real parent, and the abstract was routed only
  in the trial above.
- Every figure that reaches an SRAM rests on its typical-only view and is an estimate. The port paths in the table do
  not pass through an SRAM.
