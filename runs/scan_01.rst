Scan chains stitched at placement
=================================

Placement now stitches sixteen scan chains between global placement and repair (``flow/scan_stitch.tcl``,
sourced by ``flow/place.tcl``). Each scan flop's clock is traced back through buffers and clock gates to its
clock mux, which gives its domain. The run fails if a clock path passes any other cell before a mux, if a clock
gate on the way has no scan_mode on its test enable, or if a synchronizer flop turns up as a scan flop. The flops
of each domain are cut into vertical strips of equal count, one chain a strip, and ordered along a serpentine
inside the strip. The chain list is written to ``build/flow/scan_chains.txt`` (one line a chain) and
``build/flow/scan_chain_flops.txt`` (one line a flop).

The domains hold 17,274 (core_clk), 5,386 (pclk) and 144 (ring_clk) scan flops. The chains are shared out so that
the longest is as short as it can be, which gives 11, 4 and 1 chains and a longest chain of 1,571 flops. A split of
14, 1 and 1 would have left a pclk chain of 5,386. A chain on core_clk takes its flops from the whole core_clk tree
behind the mux, across the four regional gates and the always-on branch, because in shift mode every gate is held
open by scan_mode and all of them hang on the same scan_clk tree. Chains 3 to 10 therefore cross gate regions.

======= ========== ======== ========== ==========================================
Chains   Domain     Length   Inverts    Gate regions
======= ========== ======== ========== ==========================================
0, 1     core_clk   1,570    no         host
2        core_clk   1,571    yes        host
3, 4     core_clk   1,570    no         host, deinterleave, decoder, always-on
5        core_clk   1,571    yes        host, deinterleave, decoder, always-on
6, 7     core_clk   1,570    no         deinterleave, interleave (6 also host)
8        core_clk   1,571    yes        deinterleave, interleave
9        core_clk   1,570    no         deinterleave, interleave, always-on
10       core_clk   1,571    yes        deinterleave, interleave, always-on
11, 13   pclk       1,346    no         always-on
12, 14   pclk       1,347    yes        always-on
15       ring_clk   144      no         always-on
======= ========== ======== ========== ==========================================

SDFHx1 has only QN, so every stage inverts and a chain of odd length returns its input inverted. Both chain ends
are gated with scan_mode (an AND2 at scan_in and one at scan_out). The gate at scan_out keeps the port low in
functional mode and replaces the tie-low buffer of the RTL. The gate at scan_in was added after the first trial,
where the functional constraints timed scan_in on ring_clk into the SI pins of the pclk chain heads::

    Startpoint: scan_in[14] (input port clocked by ring_clk)
    Endpoint: u_rx_adapter.u_fifo.g_entry[11].word[106]$_DFF_P_ (... clocked by pclk)
    -4349.8   slack (VIOLATED)

With scan_mode held low in functional mode, neither port has a path into or out of the chains.

Placement timing
----------------

The comparison run placed the same ``2_scan.odb`` with the placement script of the commit before stitching. Both
used the committed constraints of the time, which already held scan_clk low in functional mode.

=============================== ================= =================
Figure                           Without chains     With chains
=============================== ================= =================
core_clk WNS (ps)                +37.8              +29.1
pclk WNS (ps)                    +160.9             +160.7
ring_clk WNS (ps)                +4295.4            +4299.5
Failing endpoints                0                  0
Cells after placement            86,731             86,761
Cell area (um2)                  14,768.9           14,772.5
=============================== ================= =================

The worst core_clk path moved to ``u_deinterleaver.valid_b`` -> ``u_deinterleaver.state[1]`` (depth 13). A loss
of 9 ps is within the run-to-run spread seen at this stage (place_03). The timing-driven global placement had
already built a scan_en tree, and repair left it at 1,372 buffers and inverters in 18 levels with a largest
fanout of 46, reaching all 22,804 SE pins in true polarity (``reports/3_place_scan_enable.rpt``). With
scan_en held low in functional mode its slews read zero there. Read once with scan_en free, outside the flow,
the worst SE slew was 317.7 ps against the 320 ps limit, so the tree has almost no slew margin.

Simulations
-----------

========================= ======================================================================= ========
Target                     Result                                                                  Expected
========================= ======================================================================= ========
``make scan-sim``          all 16 chains shift, 1,771 cycles, 200 to 1,627 bits checked a chain     pass
``make scan-sim-bad``      chain 5 (position 700 shifting from 698): 94 of 200 bits wrong           fail
``make xcheck``            7 control outputs known from 200 ns to 3 us, scan_out zero               pass
``make xcheck-bad``        pclk_rst_n tied high: the four pipe_tx controls unknown throughout       fail
========================= ======================================================================= ========

Both simulations ran on ``build/flow/3_place.v`` with the kit's RVT cell models (LVT and SLVT names mapped to
them) and the project's macro models, with specify blocks off.

Not checked or open
-------------------

- Tying ring_rst_n high does not make the X check fail, because ring_out_valid follows the idle ring_in_valid
  one cycle later. The check therefore cannot see a missing ring reset.
- Shift mode was timed once on the placed design with ideal clocks (``constraints/shift.sdc``): setup +4184 ps,
  hold -8.1 ps on functional input ports into D pins (``fiber_stage1_data[58]``). Chain hold is left to the hold
  repair after the clock tree, which must run with scan_en free or in shift mode. In that run the SI pin of
  ``u_interleaver.fiber_tx_valid`` read a slew of 417 ps against 320 ps, which functional-mode repair does not see.
- The scan simulation runs with zero delays, so it shows connectivity and polarity, not shift timing.
- The chains were not run through a routed netlist or compared by the equivalence check.
