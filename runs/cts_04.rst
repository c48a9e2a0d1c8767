Fourth clock tree: the trunk built, with the far pair short of its merge point
==============================================================================

Run signoff_06 had the four regional gates beside one root buffer at the mux, because three trunks to the tap points
had missed the 120 ps gate limit at SS (runs cts_01 to cts_03). Run cts_04 first read the stage delays of that layout
on its final SPEF, then built the planned trunk again from the placed database. Each trial was rebuilt to the hand-off
views with ``make handoff`` (about 3 minutes on eight threads) and measured by ``make clock-report`` on the final
SPEF.

Where the delay goes
--------------------

The latest sink of signoff_06, a TX FIFO entry flop, read 344.7 ps at SS. Ahead of the gates the path took 4.6 ps
for the port's driver, 15.1 ps for the port buffer (BUFx12f), 29.3 ps for the AO22x2 mux (LVT) and 29.0 ps for the
BUFx24 root. Behind the host gate it passed eight cells of 21 to 33 ps each and about 60 ps of wire in all::

    u_gate_host.g_x8.u_icg                ICGx8DC_ASAP7_75t_L  (251.2, 85.0) in  82.8 out 107.2
    clkbuf_0__022096_                     BUFx12f_ASAP7_75t_SL (175.5, 74.8) in 115.2 out 136.8
    clkbuf_1_0_0__022096_                 BUFx12f_ASAP7_75t_SL ( 66.6, 71.3) in 150.5 out 177.8
    u_tx_adapter.u_fifo.g_entry[41].u_gate_entry.g_x4.u_icg  ICGx4_ASAP7_75t_L  in 262.7 out 295.8

The regional tree's delay is set by its levels, not its length, so moving a gate 100 um toward its region saves
only about 15 ps, while an unbuffered trunk to the far merge point, 204 um from the mux, had cost 47 ps (run
cts_03). A trunk can therefore pay for itself only where it is short, and only if the cells ahead of it get faster.

Changes
-------

- The core_clk mux and the core_clk clock gates (the four regional gates and the TX FIFO entry gates) are SLVT. The
  mux went from 29.3 to 24.7 ps and an entry gate from 33.1 to 24.4 ps.
- The clock tree stage buffers the three functional clock ports itself, so that the trunk is timed with the port
  buffer. Its BUFx6f SLVT loads the port less than the BUFx12f did, and the mux input comes at 18.2 ps instead of
  19.7 ps.
- The taps come from deferred-merge embedding of the four sink centroids, as in run cts_03. The interleave and
  deinterleave gates stand at their merge point, 67 um from the mux. The host and decoder pair starts at its merge
  point and is pulled toward the root, by halving, to the farthest point within 110 ps on global routes and within
  10 ps of the near pair. Both pairs hang on the root's net, which gets the rule of double width and spacing on M6
  and M7 and is kept out of repair.

The stage's log of the halving::

    cts: far pair 181.6 ps, near pair 129.0 ps
    cts: far pair 117.5 ps, near pair 108.7 ps
    cts: far pair 97.0 ps, near pair 101.1 ps
    ...
    cts: far tap merge0 at (179.51, 79.52), 85.3 um from the mux

The trunk net ``clk_trunk`` was routed 75 um on M6 and 1.6 um on M7 under the rule. Global routes priced the gates at
106.5 to 112.0 ps, and the extracted wires gave 92.6 to 95.7 ps, so the estimate is about 16 ps slow on the trunk.

A port budget read before the wires
-----------------------------------

The first trial's fast-corner view read fiber_tx_data[20] 12.6 ps short of hold, where the ECO session had read
+5.3 ps. Its output budget was taken from u_tx_adapter.input_data[103], whose clock came 226.3 ps after the edge
against a mean of 191.8 ps. The port budgets take their reference register from the clock arrivals at the time the
constraints are read, and the view, ECO and routing sessions had read them before any wires. They now read the
constraints again once the wires are estimated, extracted or read. The same view then read +4.2 ps.

Results
-------

Figures at SS on the final SPEF, commit d25fff5 against signoff_06 (commit 4c7d746):

=================================== ========== ============ ============ ========
Figure                              Limit      signoff_06   cts_04       Result
=================================== ========== ============ ============ ========
Mux output                                     49.0         42.9
Port to each gate                   120 ps     82.3-82.8    92.6-95.7    pass
Gate arrival spread                 15 ps      0.5          3.1          pass
host region                                    322-345      312-331
deinterleave region                            288-322      281-340
core_clk insertion                  350 ps     344.7        340.4        pass
core_clk skew                       80 ps      61.2         59.8         pass
pclk insertion and skew             350, 80 ps 262.1, 16.7  261.8, 15.6  pass
Setup, func                         0 ps       +57.3        +85.1        pass
=================================== ========== ============ ============ ========

The latest sinks are now deinterleave SRAM clock pins (340.4 ps), fed from a tree buffer 137 um away, where the host
region ends at 331.0 ps. At TT the gates read 76.1 to 79.4 ps and at FF 68.3 to 71.9 ps, and every limit holds at
both. The setup and hold figures are the flow's own view sessions. Run signoff_07 judges the layout.
