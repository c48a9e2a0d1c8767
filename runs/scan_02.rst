Scan shift and four-state check on the final netlist
====================================================

The scan shift simulation and the four-state check now read the final netlist, ``build/flow/6_final.v``, by
default and in ``make signoff``. Until this run both read the placed netlist (run scan_01), so neither saw the
cells that the clock tree, the timing repairs and the routing ECO add to the scan and clock paths after
placement. Run scan_02 ran all four targets on the final netlist of release 1.0 (the layout of commit be4ea2b,
89,683 cells) with the flow and scripts of commit 0dde872::

    make scan-sim scan-sim-bad xcheck xcheck-bad

The netlists and the chain lists were copied from the release 1.0 build, and only the simulations ran. As in
scan_01, the simulator ran the kit's RVT cell models (LVT and SLVT names mapped to them) and the project's macro
models with specify blocks off, on two threads.

Netlist and chain lists
-----------------------

The netlist, the chain lists and the output folder are make variables, so one command line runs either release.
Their defaults are release 1.0's files.

==================== ===================================== ====================================================
Variable             Default                               Read by
==================== ===================================== ====================================================
``SCAN_SIM_NETLIST`` ``build/flow/6_final.v``              ``scan-sim``, ``scan-sim-bad``
``XCHECK_NETLIST``   ``$(SCAN_SIM_NETLIST)``               ``xcheck``, ``xcheck-bad``
``SCAN_CHAINS``      ``build/flow/scan_chains.txt``        ``scan-sim``, ``scan-sim-bad``
``SCAN_FLOPS``       ``build/flow/scan_chain_flops.txt``   ``scan-sim``, ``scan-sim-bad``
``SCAN_OUT``         ``build/scan``                        all four, in ``shift``, ``shift_bad``, ``xcheck`` and
                                                           ``xcheck_bad`` below it
==================== ===================================== ====================================================

For release 1.1 the command line is::

    make scan-sim xcheck SCAN_SIM_NETLIST=build/func_eco/flow/8_final.v \
      SCAN_CHAINS=build/func_eco/flow/scan_chains.txt SCAN_FLOPS=build/func_eco/flow/scan_chain_flops.txt \
      SCAN_OUT=build/func_eco/scan

The -bad targets break the netlist and read the chain lists that the same variables name, so each shows its
check failing on the netlist that the check passes.

The shift check takes the number of chains from the width of ``scan_in`` and ``scan_out`` and each chain's
length and polarity from the chain list, and shifts for the longest chain plus 200 cycles. It stops before the
simulation if the chain list does not give chains 0 to 15 exactly once, if the flop list does not give each
chain as many flops as its length with the end flops that the chain list names, or if a listed flop is not an
instance of the netlist. Both testbenches now connect the top's ports as the netlist declares them. An input that
a testbench does not drive stops that check, and the X check stops on any output that it lists neither as a
control output (with the clock that samples it) nor as a data output, so an output added by a later release
cannot go unchecked.

What the final netlist adds
---------------------------

After the clock tree and the hold repair, nearly half of the SI pins are fed through a hold buffer instead of
straight from the previous flop. Every chain still shifts through them.

=============================================== ================= =================
Netlist                                          3_place.v         6_final.v
=============================================== ================= =================
Standard cells                                   75,156            89,683
SI pins fed by the previous scan flop            20,736            11,106
SI pins fed through a hold buffer (HB1 to HB4)   0                 9,536
SI pins fed through a buffer or an inverter      4                 81 and 23
SI pins fed by a scan_in gate                    16                10
Clock gates (ICGx4)                              80                224
=============================================== ================= =================

Results
-------

The chain lists, written at placement, give 20,756 scan flops in 16 chains.

========= ========== ======== ==========
Chains    Domain     Length   Inverts
========= ========== ======== ==========
0 to 9    core_clk   1,384    no
10        core_clk   1,385    yes
11        pclk       1,346    no
12 to 14  pclk       1,347    yes
15        ring_clk   144      no
========= ========== ======== ==========

========================= ======================================================================= ========
Target                     Result                                                                  Expected
========================= ======================================================================= ========
``make scan-sim``          all 16 chains shift, 1,585 cycles, 200 to 1,441 bits checked a chain     pass
``make scan-sim-bad``      chain 5 (position 700 shifting from 698): 94 of 201 bits wrong           fail
``make xcheck``            7 control outputs known from 200 ns to 3 us, scan_out zero               pass
``make xcheck-bad``        pclk_rst_n tied high, the four pipe_tx controls unknown throughout       fail
========================= ======================================================================= ========

::

    scan_shift_sim: chain 15 PASS length 144 parity 0, 1441 bits checked
    scan_shift_sim: PASS all 16 chains shift, 1585 cycles
    xcheck_sim: 7 control and 3 data outputs, no other output in the netlist
    xcheck_sim: PASS no control output unknown from 200 ns to the end of 300 ring_clk cycles

The three data outputs were also known at the end of the X check. Each target ran in under 5 s, about as long
as on the placed netlist.

===================== ================ ================ ==================
Target (wall time)     3_place.v        6_final.v        Peak memory
===================== ================ ================ ==================
``make scan-sim``      3.8 s            3.7 to 4.0 s     0.40 GB
``make scan-sim-bad``  not run          4.6 s            0.40 GB
``make xcheck``        2.5 s            2.2 to 2.7 s     0.33 GB
``make xcheck-bad``    not run          2.2 s            0.33 GB
===================== ================ ================ ==================

Chain lengths and ports
-----------------------

In release 1.1 the chains keep their ports and some gain flops at their ends, so the shift check must take
every length from the chain list. This was checked on copies of release 1.0's files, outside the flow.

The shorter chain is chain 5 with one flop bypassed in the netlist, listed as 1,383 flops and inverting. The
longer one is chain 15 with chain 14's 1,347 flops rewired ahead of its head, listed as 1,491 flops and
inverting, which leaves chain 14 without its input.

================================================== ===========================================================
Input                                              Outcome
================================================== ===========================================================
Shorter chain 5, with chain lists to match         pass, all 16 chains
Longer chain 15, with chain lists to match         chain 15 passes at 1,491 flops in 1,691 cycles, chain 14 fails
Either netlist with release 1.0's chain lists      fail on the changed chains
Chain list without chain 15, or with a chain 16    stops before the simulation
Flop list one flop short on chain 3                stops before the simulation
Chain list naming another first flop for chain 2   stops before the simulation
Flop list with one name that the netlist lacks     stops before the simulation
Netlist with an extra input                        both checks stop
Netlist with an extra output                       the X check stops, the shift check passes
Netlist without the output ring_out_valid          the X check stops
================================================== ===========================================================

Trial on release 1.1
--------------------

After the run above, the functional ECO of release 1.1 wrote a final netlist (``8_final.v``, 89,841 cells) and
its chain lists, not yet signed off. The release 1.1 command line above ran all four targets on copies of them.
Chains 7, 11 and 15 gained 13, 2 and 2 flops at their ends, so chain 7 now inverts.

========= ========== =================== ============ =====================================================
Chain     Domain     Length, 1.0 to 1.1   Inverts      make scan-sim on 8_final.v
========= ========== =================== ============ =====================================================
7         core_clk   1,384 to 1,397       yes          pass, 200 bits checked
11        pclk       1,346 to 1,348       no           pass, 249 bits checked
15        ring_clk   144 to 146           no           pass, 1,451 bits checked
========= ========== =================== ============ =====================================================

All 16 chains shifted in 1,597 cycles, the seven control outputs were known after reset, and both -bad targets
failed as they must (chain 5 with 101 of 213 bits wrong, the four pipe_tx controls unknown). Each target took
under 5 s. Because that netlist was not signed off, this shows that the targets serve release 1.1, not that
release 1.1 passes.

Not checked or open
-------------------

- Release 1.1 ran only as the trial above. Its own sign-off must run the targets again on the netlist it signs
  off.
- The simulations run with zero delays, so they show connectivity and polarity through the added buffers, not
  shift timing. Shift-mode hold is the sign-off's slack check.
- Tying ring_rst_n high still does not make the X check fail on the final netlist, because ring_out_valid
  follows the idle ring_in_valid one cycle later (scan_01).
- Capture with scan_en low in scan mode is not simulated. The data outputs are reported, not required to be
  known.
- ``make signoff`` was not run as a whole. Its recipe now names the final netlist for both checks.
