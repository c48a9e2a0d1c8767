===============================
Ingot-RTMR integration notes
===============================

``ingot_rtmr`` is a flat hard block for one x4 port of the fabric extender,
and a chip carries one copy per port. It connects to the host PHY over PIPE on
the west edge, to the optical SerDes on the east edge, and to the register
ring and the tester on the north edge. This document lists what you must
provide around it. The ports themselves are defined in *Ingot-RTMR interface*,
and the design behind them in *Ingot-RTMR specification*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 18 28

   * - Clock
     - Source
     - Edge
     - Period
     - Uncertainty (setup / hold)
   * - core_clk
     - SerDes transmit PLL
     - east
     - 0.941176 ns
     - 30 / 8 ps
   * - pclk
     - host PHY
     - west, mid-height
     - 1.000 ns
     - 30 / 8 ps
   * - ring_clk
     - register ring
     - north
     - 10 ns
     - 300 / 8 ps
   * - scan_clk
     - tester
     - north
     - 10 ns
     - 300 / 8 ps

The three functional clocks are asynchronous to each other, and every path
between them inside the block goes through a synchronizer or a crossing FIFO.
The fiber link must be frequency-locked to core_clk, because the block does no
rate matching on the fiber side, and core_clk must be within ±300 ppm of
1.0625 GHz, the range over which the TX FIFO is sized (*Ingot-RTMR
specification*, Rate budget). The interleave depth is 32, so the fiber
segment's error bursts must stay within 128 bytes (8 words) for the code to
correct them. Each host's pclk must be within ±300 ppm of 1 GHz, so the
pclk of the two hosts on a fiber may be 600 ppm apart, as PCIe allows. All
timing is on the rising edge. scan_clk is used only in shift mode and need not
run in functional mode. From release 1.1 the ring_clk period
must not exceed 10.1 ns, with jitter within its 300 ps of uncertainty, because
the event hold-off is sized for it (*Ingot-RTMR specification*, Event
hold-off).

The block's constraints bound each crossing to one period of its source clock.
Releases 1.3 and 2.2 read a second functional constraints file after the
first, which bounds the ring node's request paths (toggle and clear) and its
settings paths (bypass and PREAMBLE_LEN) into core_clk to 600 ps with
set_max_delay, in place of the ring_clk period. The core side reads the clear
two core_clk cycles after it sees the toggle, and takes PREAMBLE_LEN only once
two successive samples agree, so every bit launched at one ring_clk edge must
reach its synchronizer within one core_clk period (941 ps) of the others. The
600 ps leave room for the core_clk skew between the synchronizers and their
capture window. The same file bounds ring_rst_n to its reset synchronizer,
and that synchronizer's output to the ring node's reset synchronizer on
core_clk, to one core_clk period each, because the core side must see a ring
reset before a core reset released 6 ns after it has ended. If you time the
block again in your own constraints, keep these bounds.

Each clock port feeds a buffer and a clock mux beside the port, and then its
own tree. The insertion delays below were measured on the final layout of run
signoff_09 with its extracted parasitics. The port budgets count from the
mean arrival at the block's registers (the reference register of each clock),
which sign-off gives as the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Insertion delay, SS / TT / FF
     - Skew, SS / TT / FF
     - Reference arrival, SS / TT / FF
   * - core_clk
     - 332.4 / 265.2 / 232.0 ps
     - 55.8 / 48.8 / 47.3 ps
     - 286.6 / 226.5 / 195.9 ps
   * - pclk
     - 260.9 / 200.5 / 168.9 ps
     - 15.5 / 14.2 / 14.6 ps
     - 235.0 / 179.8 / 150.4 ps
   * - ring_clk
     - serves the ring node alone
     -
     - 208.8 / 163.5 / 139.3 ps
   * - scan_clk (shift)
     - not measured
     -
     - 412.1 / 316.5 / 266.1 ps

core_clk reaches its four regional gates over a trunk, as *Ingot-RTMR core_clk
tree* describes. The SRAM figures rest on typical-only views and are
estimates.

Release 1.2 routes the trunk again with a spacing rule of 96 nm on M6 and M7.
Its gates arrive 0.0 to 0.6 ps later than in release 1.1 at every corner, and
each region's leaves with them (run trunk_01), and the always-on branch does
not change. In releases 1.1 and 1.2 the latest always-on registers, the event
hold-off of the ring node that release 1.1 added, are clocked at 331.3 ps at
SS, 32 ps after release 1.0's always-on branch, because one new leaf buffer
serves registers 70 um apart. That stays inside the insertion and skew limits.

Port budgets
============

The budgets are external delays against the clock of each interface, with a
minimum of 0 ns, so that hold is checked against the same edge. In functional
mode (constraints/func.sdc) they count from the reference arrival of the
interface's clock given above. In shift mode (constraints/shift.sdc) the
functional ports carry nothing, their registers run on scan_clk, and inputs
and outputs are timed against scan_clk with the scan budget of 5.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - pipe_*
     - pclk
     - 400 ps
     - 400 ps
   * - fiber_*
     - core_clk
     - 450 ps
     - 420 ps
   * - ring_*
     - ring_clk
     - 5.0 ns
     - 5.0 ns
   * - scan_*
     - scan_clk
     - 5.0 ns
     - 5.0 ns

Every input, clocks and resets included, is modelled as driven by
BUFx4_ASAP7_75t_L, and every output is loaded with 5 fF. Every functional
output is driven straight from a flop. At SS in run signoff_09 the fiber
outputs keep 231 ps of setup slack against their 420 ps budget, and the ring
outputs 88 ps of hold slack.

The block is flat, with no hierarchy of its own, so no budget is split between
levels inside it and a flat timing check across a hierarchy does not apply.
The port budgets above are the whole interface to the chip.

Host PHY
========

Inside a flit your PHY must send at most one ordered set block between two
data blocks, which a PCIe data stream does because it carries only a SKP
ordered set there. A flit with two ordered set blocks in a row can reach the
far host with shifted or missing words (*Ingot-RTMR interface*, Receive).
Release 1.0 raises no event for it, and release 1.1 sets EVENTS bit 3.

Ring registers
==============

Release 1.1 adds EVENTS bit 3, ordered sets in a row inside a flit. It is
written 1 to clear like bits 0 to 2, and it reads 0 in release 1.0. ID reads
the same in both releases, so your software must learn the release from
elsewhere before it relies on bit 3.

In release 1.1 an event of any EVENTS bit can wait behind another event before
it crosses to ring_clk. Events therefore reach EVENTS later than in release
1.0, and a bit cleared soon after its event can set again. Both bounds are
given in *Ingot-RTMR interface*, Events. In exchange, release 1.1 reports every
event, where release 1.0 can lose two events of one bit that come less than a
ring_clk period apart.

Resets
======

Each reset is asserted asynchronously and released inside the block through a
two-flop synchronizer in its own domain, so you may release it at any time
relative to its clock. The clocks that must see a reset must run while it is
low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Set by
     - Clocks that must run
   * - core_rst_n
     - 6 ns
     - core_clk
     - core_clk, pclk, ring_clk
   * - pclk_rst_n
     - 6 ns
     - core_clk
     - pclk, core_clk
   * - ring_rst_n
     - 30 ns
     - ring_clk
     - ring_clk

The derivation is in *Ingot-RTMR specification*, Resets, and the testbench
applies each reset at exactly these lengths. The resets may be asserted and
released in any order and one at a time. A reset of one domain alone does not
stop the others, and what it does to them is given in the same section.

After pclk_rst_n rises, your PHY must start its first flit at the fourth pclk
edge or later, because PIPE RX words are ignored until the release has passed
the block's pclk reset synchronizer (*Ingot-RTMR interface*, Receive). The
host need not retrain its PIPE link for a core reset alone, because the
block keeps its RX flit framing through it. A pclk reset loses the flits in
both crossing FIFOs, and the flit that was leaving for the fiber is completed
with zero words. The host's link layer must recover those flits.

Static inputs
=============

ring_node_id
   Numbers the copy on its ring (eight copies share one ring). It is not
   synchronized, so it must be stable before ring_rst_n is released and must
   not change while the ring runs.
scan_mode
   0 in functional use. It selects scan_clk in the three clock muxes and holds
   every clock gate open, so it may only change while the clocks are stopped
   or every reset is asserted.
pipe_rx_elec_idle
   Asynchronous. It is synchronized inside the block, and a pulse shorter than
   two pclk cycles may be missed.

Physical
========

The block's outline is fixed: a die of 260.064 x 173.340 um (45,079.5 um2),
wider east to west in a 3:2 ratio, with its origin at the lower left corner.
The core is inset by 0.54 um on every side (258.984 x 172.260 um).
The outline was set at RTL freeze, where the netlist filled 52% of the core,
and the floorplan takes it as given, so a later synthesis does not move it.
The pins are on three edges: 267 on the west edge on M4 (pclk and pipe_*),
259 on the east edge on M4 (core_clk and fiber_*), and 108 on the north edge
on M5 (ring_*, scan_*, ring_clk, scan_clk, ring_node_id and the three
resets). Signals use M1 to M7, and M8 and M9 carry the block's supply straps,
which are its VDD and VSS pins. The block contains eight fakeram_256x128 and
two fakeregfile_64x64 macros.

Power
=====

The static IR model feeds the block at VDD and VSS bumps, each on a 50 um
square pitch, with VSS half a pitch off VDD in both directions. In the block's
coordinates the VDD bumps stand at (17.5 + 50i, 25 + 50j) um and the VSS bumps
at (42.5 + 50i, 50j) um. Each bump is a 16 um square pad, taken as an ideal
source along the M9 straps of its net under it, and a bump whose pad reaches
over the block's edge feeds the straps under the part inside. The block's M8
and M9 straps are aligned to this map, so your bump array must place the block
at this offset, or at one that differs from it by a multiple of 50 um in each
direction. Macro power is taken as 4 mW per 256x128 macro and 1.5 mW per 64x64
macro (35 mW for the ten macros). The standard-cell power comes from the
workload run's activity. Under this model run signoff_09 read a static drop
of 1.98% (13.8 mV) on VDD and 1.77% on VSS, at a total power of 120.9 mW at
TT, an estimate because the SRAM views are typical only.

Static IR drops of the levels of a hierarchy add, so the 3% per-rail limit is
shared between them. Under this model the block is fed straight from the bumps
with no chip grid in series, and it uses the whole 3% from bump to cell. If
your chip places a redistribution layer or a top-level grid between the bumps
and the block, its drop must come out of the same 3%. The block's share then
shrinks by that amount, and its IR figure must be checked again against the
smaller share.

Scan
====

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], shifted by
scan_clk at up to 100 MHz. The tester drives scan_mode high before it starts
scan_clk and holds it high for the whole test, and raises scan_en for each
shift. scan_mode selects scan_clk in the three clock muxes and holds every
clock gate open. Capture is not a timed mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock domain
     - Length (flops)
   * - 0 to 9
     - core_clk
     - 1,384 each
   * - 10
     - core_clk
     - 1,385
   * - 11
     - pclk
     - 1,346
   * - 12 to 14
     - pclk
     - 1,347 each
   * - 15
     - ring_clk
     - 144

A full load takes 1,385 shift cycles. Every scan flop inverts, so a chain of
odd length (10, 12, 13 and 14) returns its input inverted. The stitching writes
the chains and their polarity to build/flow/scan_chains.txt. Both ends of every
chain are gated with scan_mode, which keeps scan_out low in functional mode.
Synchronizer and reset-synchronizer flops are not scanned. The chains were
shifted end to end in a netlist simulation (``make scan-sim``).

Release 1.1 adds 17 scan flops at the ends of three chains, each in its own
clock domain, so every scan port and the chain count stay as in release 1.0.
The four new synchronizer flops are not scanned, and no chain ends on a
synchronizer stage. The chains that change are given below, and the others
keep their 1.0 lengths. A full load takes 1,397 shift cycles, and chain 2 now
returns its input inverted.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock domain
     - Length in 1.0
     - Length in 1.1
     - Flops added
   * - 2
     - core_clk
     - 1,384
     - 1,397
     - 13 (ring node and RX adapter, always-on branch)
   * - 12
     - pclk
     - 1,347
     - 1,349
     - 2 (RX adapter input stage)
   * - 15
     - ring_clk
     - 144
     - 146
     - 2 (ring node)

The ECO writes its chains to build/func_eco/flow/scan_chains.txt.

Hand-off views
==============

The block is handed off as an abstract LEF, a functional Liberty timing model for each corner and a shift-mode
model at SS and FF, committed in views/ and written again by every build. ``make views`` writes them under
build/flow/views, ``make release-views`` copies them into views/, and the sign-off run compares the committed copies
with the ones it rebuilt. ``make views-readback`` reads each one back with the tool that uses it. Every copy now in
views/ comes from the layout of run signoff_09. That sign-off compared the abstract and the functional models with
its own rebuilt views and found them equal, and run views_02 rebuilt all six from the same layout, found the first
four byte for byte equal to the committed ones and read every view back with no failure. Run views_01 records the
port comparison of the functional models on the layout of run signoff_08, and run views_02 that of the shift models.

Release 1.1 has the same six views, written from the ECO's final database by ``make func-eco-views`` and committed
in views/release_1.1 by ``make func-eco-release-views``. Its sign-off compares them with the ones it rebuilt, and
``make func-eco-views-readback`` reads them back. The ports, pins and outline are those of release 1.0, so a chip
that placed release 1.0 takes release 1.1 in the same place. Only the timing arcs differ.

Release 1.2 changes only the core_clk trunk's wire, so its ports, pins, outline, netlist and scan chains are release
1.1's. Its six views are written from the trunk ECO's final database by ``make trunk-eco-views``, committed in
views/release_1.2 by ``make trunk-eco-release-views``, compared by its sign-off and read back by ``make
trunk-eco-views-readback``. Its shift models differ from those of the earlier releases in how they are written (see
Shift-mode models below).

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 30 26

   * - File
     - Target
     - Corner and mode
     - Holds
     - Leaves out
   * - ingot_rtmr.lef
     - make views
     - every corner
     - A CLASS BLOCK macro of 260.064 x 173.340 um. Signal pins on M4 on the west edge (pclk, pipe_*) and the east
       edge (core_clk, fiber_*), and on M5 on the north edge (ring_*, scan_*, core_rst_n, pclk_rst_n, ring_rst_n).
       VDD and VSS pins on every M8 and M9 strap. Obstructions on M1 to M7 and on the threshold-voltage implant
       layers.
     - Antenna figures. M8 and M9 carry the supply pins and no obstruction.
   * - ingot_rtmr_ss.lib
     - make views
     - SS (0.63 V, 100 C), func
     - Setup and hold at every PIPE, fiber and ring input, clock to output at every PIPE, fiber and ring output,
       setup alone at the three resets and pipe_rx_elec_idle, minimum period and pulse width of core_clk, pclk and
       ring_clk, and the earliest and latest insertion of each clock.
     - The scan ports, which have no arc here and are timed by the shift models. Paths inside the block, power
       and noise.
   * - ingot_rtmr_tt.lib
     - make views
     - TT, func
     - As at SS.
     - As at SS.
   * - ingot_rtmr_ff.lib
     - make views
     - FF, func
     - As at SS.
     - As at SS.
   * - ingot_rtmr_shift_ss.lib
     - make views
     - SS, shift
     - Setup and hold at every scan_in pin and clock to output at every scan_out pin, all against scan_clk. Clock
       to output at every PIPE, fiber and ring output against scan_clk, setup alone at the three resets and
       pipe_rx_elec_idle, minimum period and pulse width of scan_clk, and its earliest and latest insertion.
     - The functional clocks, scan_mode and scan_en, which the shift constraints hold constant. Setup and hold at
       the PIPE, fiber and ring inputs are in the model but too tight (see below). Paths inside the block, power
       and noise.
   * - ingot_rtmr_shift_ff.lib
     - make views
     - FF, shift
     - As at SS, shift.
     - As at SS, shift.

Each model was written in a session with its corner alone loaded, from its mode's constraints without the port
driver. The extraction rules have one corner, so all three models time the same extracted wires. The SRAM views are
typical only, so every figure that reaches an SRAM, the minimum periods and the latest insertion among them, is an
estimate.

The arcs of the models start at the clock ports, while the port budgets count from the mean arrival of each clock
at the block's registers. When you check the budgets against the models, add that arrival to each input budget and
take it off each output budget. The models give the earliest and latest insertion (core_clk 242.5 to 311.4 ps at
SS, an estimate), and the block's own sign-off counted from 286.6 ps (run signoff_09). On the layout of run
signoff_08, with the budgets counted from that run's mean (283.3 ps), the models read the outputs within 7 ps of the
block's sign-off, but hold at the PIPE and fiber inputs up to 26 ps better, because sign-off counts the minimum
budgets from the early arrival. Count the minimum input budgets from the
earliest insertion, or keep that margin.

The resets and pipe_rx_elec_idle are asynchronous. Their setup arcs come from the one-period bounds in the block's
constraints, and they have no hold arc, so bound them in your constraints in the same way. Your drivers see up to
31 fF at scan_clk and up to 27 fF at a pipe_rx_data pin, against about 2 fF at most inputs (run views_01).

Shift-mode models
-----------------

Use the shift models in your shift mode, with scan_mode and scan_en held at 1 and the functional clocks stopped,
as in constraints/shift.sdc. They time the 16 chain inputs and outputs against scan_clk with the scan budget of
5.0 ns. The functional ports are constrained in shift mode too, against scan_clk, and the models carry arcs for
them, but only the outputs' arcs can be used as they stand.

At the 297 PIPE, fiber and ring inputs the shift models have setup and hold arcs that the block does not have.
While shifting, the paths from these inputs end at the D pins of scan flops, which capture their chain inputs
instead, and the block's constraints cut them, so the block's own timing finds no path to check from any of these
inputs (run views_02). The model writer leaves out exceptions that name their end points, so the arcs remain.
Against the input budgets they read a hold slack of +14.1 ps at SS and -8.6 ps at FF. Cut these checks in your
shift mode with a false path to the block's functional input pins.

The scan_clk tree is wide, with an insertion of 189.5 to 443.4 ps at SS in the model (an estimate, because it
reaches the SRAM clock pins), and the shift budgets count from the reference arrival (412.1 ps at SS and 266.1 ps at
FF in run signoff_09). Counted from that arrival, the models of releases 1.0 and 1.1 read the scan ports and the
functional outputs better than the block's own timing of the same layout (run views_03). The block's timing counts
the long input budgets from the late arrival at its reference register and the short ones from the early arrival,
where you count both from one figure. Your driver of scan_clk sees the model's lumped pin load, where the block's
driver sees the wire behind the pin. The clock-to-output arcs also carry no derates. Keep the following margins on
the slacks that you read from these models, all in ps and rounded up.

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.0, SS
     - Release 1.0, FF
     - Release 1.1, SS
     - Release 1.1, FF
   * - scan_in, setup / hold
     - 62.2 / 16.8
     - 37.3 / 14.1
     - 64.1 / 15.4
     - 38.5 / 13.2
   * - scan_out, setup / hold
     - 34.9 / 95.1
     - 25.0 / 54.6
     - 37.9 / 98.5
     - 26.0 / 56.5
   * - Functional outputs, setup / hold
     - 27.3 / 80.9
     - 21.2 / 46.8
     - 25.8 / 82.6
     - 20.2 / 48.0

The margins hold for the drivers, loads and budgets of constraints/shift.sdc. Release 1.2's shift models are
written so that no scan port or functional output reads better than the block's own timing (``make views
VIEW_SHIFT_PORTS=flow``, checked by ``make shift-model-check``). Their budgets count from scan_clk at 414.0 ps at SS
and 267.3 ps at FF, the figure that the header of each model names, and in run signoff_11 the largest gain of any
port over the block's timing was 0.01 ps, so you need no margin beyond that.

Release 2.0
===========

Release 2.0 is a second part, ``ingot_rtmr_d48``, with an interleave depth of 48, so the fiber segment's error
bursts may reach 192 bytes (12 words). It is laid out from RTL on an outline of its own, and it is the name of its
LEF macro and Liberty cell, so a chip can hold both parts. Its ports, port names, clocks, modes, budgets, drivers
and loads are those of release 1.x, and the sections above hold for it except as given here. Both ends of a fiber
must use the same part. Software tells them apart by ID, and a part facing the other part's stream never locks
(*Ingot-RTMR interface*, Release 2.0).

Release 2.0 is released as commit 524d027. Its release run, signoff_15, rebuilt it from this checkout beside releases
1.0 to 1.2 and signed it off with ``--release``, its record compared and its die-area goal of 47,205.0 to 47,206.0
um2 met. The figures below come from run signoff_13 on the same layout, and run signoff_15 gave them again.

Physical
--------

The die is 266.112 x 177.390 um (47,205.6 um2), wider east to west in a 3:2 ratio, with its origin at the lower left
corner, and the core is inset by 0.54 um on every side (265.032 x 176.310 um). The outline was sized from the
derivative's synthesized netlist at 52% of the core and is fixed (run d48_01). The pins keep release 1.x's edges,
layers and order: 267 on the west edge on M4, 259 on the east edge on M4 and 108 on the north edge on M5. Signals use M1 to M7, and the M8 and M9 straps are the VDD and VSS pins.
The macros stand as in release 1.x, shifted with the wider core:

.. list-table::
   :header-rows: 1

   * - Macros
     - Orientation
     - Lower left corners (um)
   * - deinterleave bank, g_bank[0] to [3]
     - MY, R0, MY, R0
     - (65.286, 92.832), (92.016, 92.832), (110.916, 92.832), (137.646, 92.832)
   * - interleave bank, g_bank[0] to [3]
     - MY, R0, MY, R0
     - (156.546, 92.832), (183.276, 92.832), (202.176, 92.832), (228.906, 92.832)
   * - decoder delay line, u_delay_high and u_delay_low
     - R0, MY
     - (77.544, 0.576), (88.074, 0.576)

The power model is release 1.x's, with the bumps on the same 50 um grid from the block's origin, so more of them
fall over the wider die (24 VDD and 20 VSS bumps feed the block, signoff/ingot_rtmr_d48.bumps.toml). Under it run
signoff_13 read a static drop of 1.94% (13.6 mV) on VDD and 1.64% on VSS at a total power of 124.9 mW at TT. With
both links in L1 the standard cells draw 6.73 mW against 52.86 mW under the sustained workload, 12.74% (make
d48-checks). Both figures are estimates, because the SRAM views are typical only.

Clocks
------

The clock plan is release 1.2's: the trunk to the four regional gates is a 32 nm wire with 96 nm spacing on M6
and M7, taken when the tree is built. The always-on branch is one tree, with release 1.1's ring node registers
placed with the ring node. The figures were measured on the final layout with its extracted parasitics (make
d48-checks, run signoff_13).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk insertion, skew
     - 336.1, 57.2 ps
     - 268.7, 46.6 ps
     - 237.0, 43.4 ps
   * - port to the four regional gates, spread
     - 93.2 to 94.5, 1.4 ps
     - 77.3 to 78.8, 1.5 ps
     - 70.1 to 71.7, 1.6 ps
   * - always-on branch leaves
     - 306.4 to 312.8 ps
     - 237.6 to 243.1 ps
     - 200.8 to 207.4 ps
   * - pclk insertion, skew
     - 251.3, 17.8 ps
     - 193.9, 14.6 ps
     - 163.7, 14.2 ps

96.7% of the 17,373 core_clk flops are behind the regional gates. The SRAM figures rest on typical-only views and
are estimates.

Scan
----

The chains are stitched again on the derivative's placement, with the same 16 ports and domains, so the tester
must take the lengths below. A full load takes 1,573 shift cycles. Chains of odd length (3, 7, 10, 11, 12 and 13)
return their input inverted, and the stitching writes the chains to build/d48/flow/scan_chains.txt.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock domain
     - Length (flops)
   * - 0 to 2, 4 to 6, 8 and 9
     - core_clk
     - 1,572 each
   * - 3, 7 and 10
     - core_clk
     - 1,573 each
   * - 11 to 13
     - pclk
     - 1,347 each
   * - 14
     - pclk
     - 1,348
   * - 15
     - ring_clk
     - 146

Views
-----

``make d48-layout`` writes the six views of release 2.0 (ingot_rtmr_d48.lef, ingot_rtmr_d48_ss.lib, _tt.lib,
_ff.lib, _shift_ss.lib and _shift_ff.lib) in build/d48/flow/views, each model in a session with its corner alone,
and ``make d48-release-views`` copies them into views/release_2.0. The LEF macro is a CLASS BLOCK of 266.112 x
177.390 um. Its shift models are written as release 1.2's, so that no scan port or functional output reads better
than the block's own timing. Their budgets count from scan_clk at 482.4 ps at SS and 294.3 ps at FF, and in run
signoff_13's checks the largest gain of any port over the block's timing was 0.01 ps. Every view was read back
with its tool (``make d48-checks``), and the sign-off compared the committed copies with rebuilt ones (6 of 6).

Release 2.1
===========

Release 2.1 is a drop-in for release 2.0: the same part, ``ingot_rtmr_d48``, with the same function, ports, pins,
outline, macros, bumps, clocks, modes, constraints and port budgets, and less standard-cell power. Its abstract has
every pin of release 2.0's in the same place (``make d48-power-pins`` compares the two LEF files pin by pin), so a
chip that holds release 2.0 takes release 2.1 without a change to its floorplan or its routing to the block. The
sections on release 2.0 hold for it except as given here. Release 2.1 is commit f56fb0c, signed off by run
signoff_18 and released by run signoff_19, which rebuilt every release from one checkout (runs/release_2.1.rst).

Power
-----

Sign-off's power check reads 115.37 mW at TT under the sustained workload (44.28 mW of standard cells, against
53.70 mW in release 2.0, 17.5% less), with the ten macros at 71.08 mW (71.22 mW in release 2.0). With both links
in L1 the standard cells draw 4.52 mW against 43.73 mW under the sustained workload on the project's idle-power
check, 10.34% (12.74% in release 2.0). The static drop is 1.93% on VDD and 1.64% on VSS. Every figure rests on the
typical-only SRAM views and is an estimate.

Clocks and timing
-----------------

Sixteen clock gates stand below the regional gates and on the pclk and ring_clk trees, each at the centroid of its
registers. They change nothing at the ports. The figures were measured on the final layout with its extracted
parasitics (make d48-power-checks, run signoff_18):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk insertion, skew
     - 326.3, 57.5 ps
     - 259.3, 47.8 ps
     - 225.5, 46.9 ps
   * - port to the four regional gates, spread
     - 81.8 to 87.7, 5.9 ps
     - 64.9 to 71.2, 6.3 ps
     - 56.5 to 63.3, 6.8 ps
   * - pclk insertion, skew
     - 268.0, 30.9 ps
     - 205.9, 24.6 ps
     - 173.8, 22.1 ps

96.7% of the core_clk flops are behind the regional gates, counting those behind the fine gates. Logic cells off
the clock networks took smaller sizes where setup at SS kept 60 ps on the global routes, and slower thresholds where
it kept 30 ps after routing; 3.11% of the 88,010 cells are SLVT. Inside the block, setup at SS is +31.5 ps and hold
at FF +7.7 ps (+95.5 and +8.2 ps in release 2.0).

Scan and views
--------------

The chains are stitched on release 2.1's placement and have release 2.0's lengths (table above). The six views are
written as release 2.0's by ``make d48-power-layout`` and copied into views/release_2.1 by ``make
d48-power-release-views``.

Releases 1.3 and 2.2
====================

Release 1.3 follows release 1.2 of ``ingot_rtmr``, and release 2.2 follows release 2.1 of ``ingot_rtmr_d48``, each
with a repair of the RTL. Each keeps the ports, registers, clocks, modes and port budgets of the release it follows,
and is laid out again on that release's outline with every pin where its abstract has it. The behaviour that the repair changes is listed in
*Ingot-RTMR specification*, Releases 1.3 and 2.2: repair. For your chip the following hold from these releases:

- The TX FIFO has 64 entries and holds against a far end that is an Ingot-RTMR of the same depth whose host keeps
  the PIPE receive rule, with each host's pclk within ±300 ppm and core_clk within ±300 ppm (see Clocks).
- The ring node's request and settings paths into core_clk are bounded to 600 ps, and the ring reset's way to the
  ring node's core side to one core_clk period (see Clocks).
- ring_rst_n also reaches a reset synchronizer on core_clk, which holds the core copies of bypass and PREAMBLE_LEN
  at their reset values. It asserts at once, so the minimum low times above do not change.
