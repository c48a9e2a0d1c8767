First clock tree
================

The first run of flow/cts.tcl (``make cts``) on the placed database builds the planned structure: the core_clk mux
moved beside its east port, a DME trunk of ``BUFx12f`` buffers with 60 um stages to the four regional gates, 87
tree nets for the tree builder (four regions, 48 host FIFO entries, always-on, pclk with its 32 RX FIFO entries,
ring_clk), the SRAMs hung on their regions' leaf nets, and every branch root delayed to the latest branch. Timing is
at SS with parasitics estimated from placement. SRAM figures rest on typical-only views and are estimates. The fast
corner was not loaded, so hold at FF is unchecked.

Timing after the tree
---------------------

After ``set ::clock_tree_built 1``, the constraints were read again and setup and hold were repaired at SS::

    cts: core_clk setup WNS     12.2 ps TNS        0.0 ps, hold WNS      0.4 ps TNS        0.0 ps
    cts: pclk     setup WNS    108.6 ps TNS        0.0 ps, hold WNS     23.1 ps TNS        0.0 ps
    cts: ring_clk setup WNS   4214.4 ps TNS        0.0 ps, hold WNS     18.3 ps TNS        0.0 ps

Clock figures
-------------

=========================== ========== ============ =========
Figure (SS)                  Limit      Measured     Result
=========================== ========== ============ =========
Mux output arrival                      98.4 ps
Trunk to each gate           120 ps     262 to 267   miss
Gate arrival spread          15 ps      5.1 ps       pass
core_clk insertion           350 ps     813.5 ps     miss
core_clk skew                80 ps      349.7 ps     miss
Flops behind the gates       90%        96.8%        pass
pclk insertion               350 ps     395.2 ps     miss
pclk skew                    80 ps      174.2 ps     miss
=========================== ========== ============ =========

Causes
------

The mux alone takes 98 ps at SS. Synthesis maps ``ingot_clock_mux`` to an OA222x2 cell, which drives the trunk root
and the always-on root from the port's BUFx4 driving cell. The trunk then adds about 165 ps over 237 um in five
stages. A clock mux cell sized for the trunk, and longer stages of stronger buffers on M7, are the next changes to
try. The estimate already prices the trunk nets by their M6 and M7 layers.

The host region spreads over 200 ps because the tree builder does not balance the 48 per-entry FIFO gates against
the host flops that the host gate drives directly. The flops behind an entry gate arrive one gate and one small tree
later. The pclk tree has the same fault at its 32 RX FIFO entry gates. The regional means were then raised to the
latest branch (the host, at 626 ps), which brings every branch into one window but pushes every sink over 350 ps.
The right order is to delay the directly driven host and pclk flops at their leaf nets first, and only then balance
the regions, so that the latest branch is near 350 ps.

The interleave and deinterleave maxima (732 and 814 ps) are the SRAM clock pins on their leaf nets. They were not
examined in this run.

Not run
-------

``make clock-report`` ran at SS, TT and FF and failed at each (SS above; at FF the gates see 148 to 153 ps, the
core_clk sinks 267 to 543 ps). ``make clock-report-bad`` moved the decoder gate to the far corner and the script
failed on it as it must (decoder trunk 346.1 ps, gate spread 83.7 ps against 5.1 ps here). That case is weak while
the good database also misses the trunk limit, so only the spread check separates the two. The fast-corner hold
repair was not run. The runs table (runs/runs.csv) has no row for this stage yet.
