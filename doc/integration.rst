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
rate matching on the fiber side. The interleave depth is 32, so the fiber
segment's error bursts must stay within 128 bytes (8 words) for the code to
correct them. pclk may differ from the far host's pclk by up
to ±300 ppm. All timing is on the rising edge. scan_clk is used only in shift
mode and need not run in functional mode.

Port budgets
============

The budgets are external delays against the clock of each interface, with a
minimum of 0 ns, so that hold is checked against the same edge.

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
output is driven straight from a flop. The tightest budget is fiber_tx, where
about 40 ps of the core_clk period is left once the 350 ps clock insertion,
the flop and the 420 ps output delay are counted. That margin is a planning
estimate and will be replaced by the sign-off timing figure.

The block is flat, with no hierarchy of its own, so no budget is split between
levels inside it and a flat timing check across a hierarchy does not apply.
The port budgets above are the whole interface to the chip.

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

The host need not retrain its PIPE link for a core reset alone, because the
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
Pins are on the west (PIPE, pclk, pclk_rst_n), east
(fiber, core_clk, core_rst_n) and north (ring, scan, ring_clk, ring_rst_n,
ring_node_id, scan_clk) edges. Signals use M1 to M7, and M8 and M9 carry the
block's supply straps. The block contains eight fakeram_256x128 and two
fakeregfile_64x64 macros.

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
workload run's activity.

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
scan_clk with scan_en high and scan_mode high. Chains 0 to 10 hold core_clk
flops, 11 to 14 pclk flops and 15 the ring_clk flops. Their lengths are given
in *Ingot-RTMR specification*, Design for test. The chains are stitched after
global placement, and scan_out is tied low in the RTL netlist. Both ends of
every chain are gated with scan_mode, which keeps scan_out low in functional
mode. Every scan flop inverts, and a chain of odd length returns its input
inverted. The stitching writes the polarity of each chain with the chain
list. Synchronizer and reset-synchronizer flops are not scanned. Capture is
not a timed mode.
