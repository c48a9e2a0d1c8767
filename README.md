# Ingot-RTMR

Ingot-RTMR is the outer Reed-Solomon FEC and interleaving datapath for one x4 PCIe/CXL port of a fabric
extender. Toward the fiber it takes 256-byte flits from the host PHY over PIPE, adds RS(136,128) parity to two
codewords per flit, interleaves 32 codewords and sends 128-bit words to the optical SerDes. From the fiber it
aligns on an in-band block marker, undoes the interleave, corrects up to four symbol errors per codeword and
returns the flits to PIPE. It is one flat block, `ingot_rtmr`, on ASAP7 at 1.0625 GHz, with about 70,000 cells
and ten SRAM macros. Release 2.0 is a second part, `ingot_rtmr_d48`, that interleaves 48 codewords, so it corrects
fiber bursts of up to 192 bytes where release 1.x covers 128. Release 2.1 is the same part with clock gates on its
holding registers and slower thresholds where timing allows, a drop-in for release 2.0 that draws less power.
Releases 1.3 and 2.2 are the two parts with one repair each, laid out again from RTL on the outline and pins of the
release they replace: no flit is lost or misframed at a reset, a flush, an electrical idle or a fall of the fiber,
the lock flags follow the fiber, and the TX FIFO holds against a far end of the same design.

<img src="doc/layout_repair.png" alt="Routed layout of release 1.3" width="360">

The picture is release 1.3's routed layout. Release 1.0's is in doc/layout.png (release 1.1 adds 159 cells to it and
release 1.2 routes its core_clk trunk again), release 2.0's in doc/layout_d48.png, release 2.1's in
doc/layout_d48_power.png and release 2.2's in doc/layout_d48_repair.png.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, doc/integration.rst tells a
chip team how to place and close the block, and doc/trunk.rst is the core_clk trunk plan.

## Releases

| Release | Commit | Sign-off | What it is |
|---|---|---|---|
| 1.0 | be4ea2b | signoff_09 (runs/release_1.0.rst) | the block from RTL to GDS |
| 1.1 | 67da7ec | signoff_10 (runs/release_1.1.rst) | a functional ECO on release 1.0's routed database |
| 1.2 | d5ee188 | signoff_11 (runs/release_1.2.rst) | a metal-only ECO on release 1.1's routed database |
| 2.0 | 524d027 | signoff_15 (runs/release_2.0.rst) | the derivative at interleave depth 48, laid out from RTL |
| 2.1 | f56fb0c | signoff_19 (runs/release_2.1.rst) | release 2.0's power recovery, a drop-in for 2.0, laid out from RTL |
| 1.3 | 46e8560 | signoff_25 (runs/release_1.3_2.2.rst), signoff_22 | the repair of release 1.1's function, a drop-in for 1.2, laid out from RTL |
| 2.2 | 46e8560 | signoff_25 (runs/release_1.3_2.2.rst), signoff_24 | the repair of release 2.1, a drop-in for 2.1, laid out from RTL |

Release 1.1 adds EVENTS bit 3, which is set when the host sends two or more ordered set blocks in a row inside a
flit, and an event hold-off that keeps two events of one EVENTS bit within one ring_clk period from cancelling
(doc/interface.rst, Ordered sets in a row, release 1.1). Nothing else changes in the datapath: such a flit is sent
as in 1.0. The RTL and testbench changes are patches in eco/, which make applies to copies, so rtl/ and tb/ stay as
released in 1.0 and make still rebuilds release 1.0. The ECO adds 159 cells to release 1.0's final database and
moves, removes and resizes none. Ports, pins and outline are unchanged, and three scan chains gain flops at their
ends (doc/integration.rst, Scan).

Release 1.2 gives the core_clk trunk a rule that the kit keeps: a 32 nm wire with 96 nm spacing on M6 and M7, in
place of the double width and spacing that the router could only write as taper. The derivation, and why a wide
wire cannot be signed off with this kit, are in doc/trunk.rst, The trunk's rule. The ECO (eco/trunk_rule.tcl)
starts from release 1.1's final database, routes the trunk again and moves three signal nets to make room; no
cell, filler or other clock net changes, and the netlist is release 1.1's. Its shift-mode models are written so that
no scan port or output reads better than the block's own timing, and the integration notes give the margin that
the models of releases 1.0 and 1.1 need.

Release 2.0 is a second part, `ingot_rtmr_d48`, laid out from RTL on its own outline (266.112 x 177.390 um) and
signed off against its own limits: release 1.1's function at an interleave depth of 48, so that a burst of 192
fiber bytes is corrected. Its ID, preamble word and block marker are its own, so that it never locks on a far end
of the other depth, and it takes a hunt find as lock only once the next two blocks show the marker, because a hunt
against a stream with no right phase finds a false one about every 40 ms (doc/plan.rst, Release 2.0). Its sources
are rtl/ with release 1.1's patch and its own patch in d48/, applied to copies by make, and its layout uses the
flow of release 1.x with the settings of flow/settings_d48.tcl, so that make still rebuilds releases 1.0 to 1.2 as
released.

Release 2.1 is release 2.0's function with 16 clock gates more: one on each corner turn sub-block in place of its
hold path, and one on each bank of the decoder and ring node that loads in under half the sustained cycles or
clocks in L1, and on the RX write word, which in L1 fed the PIPE data to the RX FIFO's storage (doc/plan.rst,
Release 2.1). On the global routes, logic cells take smaller sizes where setup at SS keeps 60 ps, and after
routing a recover round moves them to slower thresholds where it keeps 30 ps; both keep every clock-network cell. Its sources are release 2.0's with the patch in d48_power/, its layout uses
flow/settings_d48_power.tcl on release 2.0's outline and pins, and releases 1.0 to 2.0 rebuild as before (release
2.0's final DEF is byte for byte the one built at its release commit, SHA-256 860e335b...).

Releases 1.3 and 2.2 repair nine faults that inputs within the documents could reach in both parts: a first
preamble of random length after a power-on reset at minimum lengths, a block 0 deinterleaved from the wrong word
when a lock ends a corner-turn flush, lock and hunting flags that kept their values after fiber_rx_valid fell, the
last data flit before F2H L1 entry lost behind an idle flit, a data block half written when the synchronized
electrical idle was still high, a preamble that could lock after the search timeout, a fall in the cycle of the
confirming answer that overflowed the TX FIFO (release 2.x), a TX FIFO that a far end of the same design at full
host rate could overflow, and ring node crossings bounded to a ring_clk period where the RTL needs less than a
core_clk period (doc/plan.rst, Releases 1.3 and 2.2: repair). Each part's repair is one patch on the released
sources (repair/ on release 1.1's, d48_repair/ on release 2.1's), with a testbench patch that adds one run for each
case; each run but loopback_full_rate fails on the released RTL, and all pass on the repaired one
(runs/repair_01.rst). The TX FIFO has 64
words where it had 48, sized from the longest run of data slots that a far Ingot-RTMR sends (doc/plan.rst, TX FIFO
size), and constraints/func_ring_node.sdc bounds the ring node's request, settings and reset paths inside one
core_clk period. Both parts are laid out again from RTL, release 1.3 with release 1.2's trunk rule on release 1.x's
outline and pins, and release 2.2 with release 2.1's flow on release 2.0's outline and pins (runs/layout_repair.rst).
The ECOs that made releases 1.1 and 1.2 (eco/*.tcl, eco/cones.py, eco/trunk_*, flow/stages/func_eco.mk and
trunk_eco.mk) stay in the tree, but neither `make signoff` nor CI runs them any more; they last ran at commit
538ed1f, in release run signoff_19.

## Targets and results

The table gives release 1.2, commit d5ee188, from run signoff_11, made on a clean clone beside the locked limits.
`make signoff TRUNK_ECO_SIGNOFF_FLAGS=--record` built release 1.0 to GDS, then the 1.1 ECO and the 1.2 ECO on it,
and ran each release's sign-off and the project's checks on each layout: SIGNOFF PASS for all three, with the
records of 1.0 and 1.1 compared and 1.2's recorded, and every project check passed. `signoff run
signoff/ingot_rtmr_trunk.toml --release` followed (SIGNOFF PASS, 31 passed, record 25 of 25). Release 1.0's and 1.1's own figures are in
runs/release_1.0.rst and runs/release_1.1.rst, and this run gave them again. The clock figures read the final SPEF,
which is sign-off's own extraction. Figures that rest on the typical-only SRAM views are estimates, the idle-power
and IR figures among them.

| Target | Limit | Release 1.2 | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, func | 0 ps or more | +135.0 ps (1.1: +135.0) | signoff_11, slack |
| Hold at SS, TT and FF, func and shift | 0 ps or more | +14.1 / +9.2 / +6.5 ps (1.1: +13.7 / +8.9 / +6.4) | signoff_11, slack |
| Setup, shift | 0 ps or more | +4.24 ns | signoff_11, slack |
| Throughput | 17 core_clk cycles per flit | 17.0 | signoff_11, bench workload run |
| Decoder latency | 17 cycles or fewer | 15 | signoff_11, bench workload run |
| core_clk insertion to every flop and macro pin | 350 ps | 333.0 / 265.7 / 232.6 ps (SS / TT / FF) | signoff_11, make trunk-eco-checks |
| core_clk skew | 80 ps | 56.3 / 49.3 / 47.8 ps (SS / TT / FF) | signoff_11, make trunk-eco-checks |
| Regional gates from the port, and their spread | 120 ps, 15 ps | 91.8 to 95.2 ps, 3.5 ps (SS) | signoff_11, make trunk-eco-checks |
| pclk insertion and skew | 350 ps, 80 ps | 261.1 ps, 15.5 ps (SS) | signoff_11, make trunk-eco-checks |
| core_clk flops behind the regional gates | 90% or more | 96.3% | signoff_11, make trunk-eco-checks |
| Idle standard-cell power over full load, TT | 15% or less | 13.88% (6.84 of 49.29 mW) | signoff_11, idle power (estimate) |
| SLVT share of cells | 25% or less | 6.29% of 89,842 cells | signoff_11, vt-mix |
| Outline and starting utilization | 3:2, 52% | 1.5003, 51.89% | signoff_11, outline |
| Die area (fixed at RTL freeze) | 45,079 to 45,080 um2 | 45,079.5 um2 (260.064 x 173.340 um) | signoff_11, goals |
| Signal layers | M1 to M7 | M2 to M7 used | signoff_11, routing |
| Static IR drop per rail | 3% | VDD 1.98%, VSS 1.77% | signoff_11, ir (estimate) |
| Equivalence of the final netlist with the patched RTL | full proof | EQUIVALENT; the netlist is release 1.1's | signoff_11, equiv and make trunk-eco-checks |
| Shift through all 16 chains; no control output unknown after reset | pass | pass (1,597 cycles), pass | signoff_11, scan-sim and xcheck on 9_final.v |
| Trunk rule kept: no other net within 96 nm on M6 and M7; no other clock net rerouted | pass | 0 spacing violations; 0 of 2,087 clock nets changed | signoff_11, make trunk-check |
| ECO: cells added, removed, resized, moved (goals set before the ECO) | none | none | signoff_11, frozen |
| ECO: nets rerouted (goal twice the estimate of 4) | 8 or fewer | 4 (the trunk and 3 signal nets) | signoff_11, frozen |
| ECO: ports, netlist, clock tree, base layers, pins, pin order, outline | unchanged | unchanged | signoff_11, frozen |
| Shift models: no port better than the block's timing | 0.5 ps | largest gain 0.01 ps | signoff_11, make shift-model-check |
| Cells | 100,000 | 89,842 placed | signoff_11, size |

### Release 2.0

The table gives release 2.0, commit 524d027, from its release run signoff_15: `make signoff
D48_SIGNOFF_FLAGS=--release` on a clean clone rebuilt releases 1.0 to 1.2 and then release 2.0 from its RTL, and
`signoff run signoff/ingot_rtmr_d48.toml --release` gave SIGNOFF PASS with the record compared and the die-area
goal met, followed by every project check on the same layout (runs/release_2.0.rst, runs/signoff_15.rst). The
layout is that of run d48_01, whose figures were first recorded in run signoff_13 at commit 0b1a4ef, and run
signoff_15 gave the same. Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Release 2.0 | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, func | 0 ps or more | +95.5 ps | signoff_15, slack |
| Hold at SS, TT and FF, func and shift | 0 ps or more | +26.2 / +14.5 / +8.2 ps | signoff_15, slack |
| Setup, shift | 0 ps or more | +4.24 ns | signoff_15, slack |
| Throughput | 17 core_clk cycles per flit | 17.0 | signoff_15, bench workload run |
| Decoder latency | 17 cycles or fewer | 15 | signoff_15, bench workload run |
| Burst corrected | 192 bytes or more | 192 (193 bytes: one codeword uncorrectable, as the model) | signoff_15, bench errors run |
| core_clk insertion to every flop and macro pin | 350 ps | 336.1 / 268.7 / 237.0 ps (SS / TT / FF) | signoff_15, make d48-checks (clock report) |
| core_clk skew | 80 ps | 57.2 / 46.6 / 43.4 ps | signoff_15, make d48-checks |
| Regional gates from the port, and their spread | 120 ps, 15 ps | 93.2 to 94.5 ps, 1.4 ps (SS) | signoff_15, make d48-checks |
| pclk insertion and skew | 350 ps, 80 ps | 251.3 ps, 17.8 ps (SS) | signoff_15, make d48-checks |
| core_clk flops behind the regional gates | 90% or more | 96.7% of 17,373 | signoff_15, make d48-checks |
| Idle standard-cell power over full load, TT | 15% or less | 12.74% (6.73 of 52.86 mW) | signoff_15, make d48-checks, idle power (estimate) |
| SLVT share of cells | 25% or less | 4.61% of 99,430 cells | signoff_15, make d48-checks, vt-mix |
| Outline and starting utilization | 3:2, 52% | 1.5002, 52.05% (266.112 x 177.390 um, 47,205.6 um2) | signoff_15, make d48-checks, outline |
| Die area (fixed at the derivative's freeze) | 47,205.0 to 47,206.0 um2 | 47,205.6 um2 | signoff_15, goals |
| Static IR drop per rail | 3% | VDD 1.94%, VSS 1.64% | signoff_15, ir (estimate) |
| Trunk rule: 32 nm wire, 96 nm spacing on M6 and M7 | kept, no taper | 0 spacing violations, 0 um of taper | signoff_15, make d48-checks |
| Equivalence of the final netlist with the RTL | full proof | EQUIVALENT | signoff_15, equiv; make d48-equiv |
| Shift through all 16 chains; no control output unknown after reset | pass | pass (1,773 cycles), pass | signoff_15, make d48-checks |
| Cells | 100,000 | 77,770 synthesized, 99,430 placed | signoff_15, size |

### Release 2.1

The table gives release 2.1, commit f56fb0c, from run signoff_18, `signoff run signoff/ingot_rtmr_d48_power.toml
--record` on the layout of `make d48-power-layout` at commit b2bb11b, with release 2.0's project checks on the same
layout (`make d48-power-checks`), the idle-power check among them. Its release run signoff_19, a clean clone's `make
signoff` with `--release` for 2.1, rebuilt the same layout byte for byte and gave the same figures
(runs/release_2.1.rst). Figures that rest on the typical-only SRAM views are estimates.

| Target | Limit | Release 2.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Standard-cell power, TT, sustained window (power_mw less macro_power_mw) | 15% below 2.0's 53.70 mW, 45.645 mW or less | 44.28 mW, 17.5% below | 53.70 mW | signoff_18, power and goals (estimate) |
| The same on the idle-power check's figure | (conversion factor 1.016 on 2.0, 1.013 on 2.1) | 43.73 mW, 17.3% below | 52.86 mW | make d48-power-checks, idle power (estimate) |
| Idle standard-cell power over full load, TT | 15% or less | 10.34% (4.52 of 43.73 mW) | 12.74% | make d48-power-checks, idle power (estimate) |
| Setup at SS with 5% OCV, func and shift | 0 ps or more | +31.5 ps, +4.20 ns | +95.5 ps, +4.24 ns | signoff_18, slack |
| Hold at SS, TT and FF, func and shift | 0 ps or more | +21.6 / +13.8 / +7.7 ps | +26.2 / +14.5 / +8.2 ps | signoff_18, slack |
| Recovery's own bounds at SS | +60 ps on global routes for sizes, +30 ps after routing for thresholds | +76.8 ps after the sizes; +30.8 ps after the thresholds (94.4 before); no clock cell changed (0 of 2,377) in either | | runs/power_01.rst, runs/signoff_18.rst |
| core_clk insertion and skew, every corner | 350 ps, 80 ps | 326.3 / 259.3 / 225.5 ps; 57.5 / 47.8 / 46.9 ps | 336.1 ps; 57.2 ps (SS) | make d48-power-checks (clock report at SS, TT, FF) |
| Regional gates from the port, and their spread | 120 ps, 15 ps | 81.8 to 87.7 ps, 5.9 ps (SS) | 93.2 to 94.5 ps, 1.4 ps | make d48-power-checks |
| pclk insertion and skew | 350 ps, 80 ps | 268.0 ps, 30.9 ps (SS) | 251.3 ps, 17.8 ps | make d48-power-checks |
| core_clk flops behind the regional gates | 90% or more | 96.7% | 96.7% | make d48-power-checks |
| SLVT share of cells | 25% or less | 3.11% of 88,010 cells | 4.61% | make d48-power-checks, vt-mix |
| Static IR drop per rail | 3% | VDD 1.93%, VSS 1.64% | VDD 1.94%, VSS 1.64% | signoff_18, ir (estimate) |
| Signal layers | M1 to M7 | M2 to M7 used | M1 to M7 | signoff_18, routing |
| Throughput, decoder latency, burst corrected | 17 cycles per flit, 17 cycles, 192 bytes | 17, 15, 192 | 17, 15, 192 | signoff_18, bench |
| Outline | 266.112 x 177.390 um, the die-area goal | 266.112 x 177.390 um (47,205.6 um2), pins equal to 2.0's | same | signoff_18, goals; make d48-power-pins |
| Port outputs against release 2.0 | equal in every bench run | equal in all 12 runs | | make d48-power-trace |
| Equivalence of the final netlist with release 2.1's RTL | full proof | EQUIVALENT | | make d48-power-checks |
| Ring node counters: COUNT after a core reset in mid-traffic, and after a clear between pairs | pass | 592 of 592 checks; the failing case fails 13 | | make d48-power-ring-unit, make d48-power-ring-unit-bad |

Release 2.1 fills 50.3% of release 2.0's core where release 2.0 filled 52.05%, because the outline is kept for the
drop-in and the gated RTL has fewer cells; its outline check holds it to release 2.0's outline rather than to 52%.
Sizes are recovered on the global routes, before detailed routing: on the routed design the router left M1 faults
among the nets it routed again (runs/power_01.rst). The recovery took 904 cells to a smaller size and 650 to a
larger one, took out 411 buffers and put in 204, and cut the standard-cell power by 0.30 mW against thresholds alone
(run signoff_16).

### Releases 1.3 and 2.2

The table gives release 1.3 from run signoff_22, `signoff run signoff/ingot_rtmr_repair.toml --record` on the layout
of `make repair-layout` at commit b0e98f6, with `make repair-checks` on the same layout (runs/signoff_22.rst), and
release 2.2 from run signoff_24, `signoff run signoff/ingot_rtmr_d48_repair.toml --record` on the layout of `make
d48-repair-layout` at commit 9e03508 (run d48_repair_07), with `make d48-repair-checks` on the same layout
(runs/signoff_24.rst). Release run signoff_25, `make signoff` on a clean clone of commit f0b3cf7, gave every
figure of both again (its record checks compared them). Figures that rest on the typical-only SRAM views are
estimates.

| Target | Limit | Release 1.3 | Release 2.2 | Source |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func and shift | 0 ps or more | +109.7 ps, +4.13 ns | +31.7 ps, +4.23 ns | sign-off, slack |
| Hold at SS, TT and FF, func and shift | 0 ps or more | +25.0 / +13.4 / +5.9 ps | +26.5 / +15.1 / +8.2 ps | sign-off, slack |
| Throughput, decoder latency | 17 cycles per flit, 17 cycles | 17, 15 | 17, 15 | sign-off, bench |
| Repaired cases: each run fails on the released RTL and passes on the repaired one | pass | 7 of 7 fail, 8 of 8 pass | 8 of 8 fail, 9 of 9 pass | make repair-released, repair-new (and d48-) |
| core_clk insertion and skew at SS / TT / FF | 350 ps, 80 ps | 339.9 / 271.7 / 238.1 ps; 56.0 / 46.8 / 43.4 ps | 337.5 / 268.3 / 233.8 ps; 63.5 / 54.9 / 52.7 ps | make repair-checks, d48-repair-checks (clock report) |
| Regional gates from the port, and their spread | 120 ps, 15 ps | 91.1 to 93.2 ps, 2.1 ps (SS) | 84.1 to 90.8 ps, 6.7 ps (SS) | clock report |
| pclk insertion and skew | 350 ps, 80 ps | 272.6 ps, 21.9 ps (SS) | 272.0 ps, 21.3 ps (SS) | clock report |
| core_clk flops behind the regional gates | 90% or more | 96.7% | 97.0% | clock report |
| Idle standard-cell power over full load, TT | 15% or less | 14.17% (7.37 of 52.04 mW) | 8.36% (3.51 of 41.96 mW) | idle power (estimate) |
| Standard-cell power, TT (release 2.1's goal) | 45.645 mW or less | | 42.588 mW; release 2.1: 44.284 mW | sign-off, power and goals (estimate) |
| SLVT share of cells | 25% or less | 5.25% of 96,726 | 3.39% of 92,292 | vt-mix |
| Outline | the part's die-area goal, pins of the release replaced | 260.064 x 173.340 um, 53.83%; 636 pins as release 1.2's | 266.112 x 177.390 um, 51.50%; 636 pins as release 2.0's | sign-off goals; outline; LEF pins |
| Static IR drop, worst rail | 3% | 1.97% | 1.94% | sign-off, ir (estimate) |
| Ring node bounds at SS: request, settings, ring reset in, ring reset to the core side | 600, 600, 941, 941 ps | 103.4, 269.2, 26.5, 203.5 ps | 101.1, 346.2, 37.6, 175.4 ps | make ring-bound |
| Trunk rule | no other net within 96 nm on M6 and M7 | 0 violations (the trunk uses M6 only) | 0 violations | trunk check |
| Equivalence, scan shift, X check | full proof, pass | EQUIVALENT; 16 chains, 1,773 cycles; pass | EQUIVALENT; 16 chains, 1,814 cycles; pass | equiv, scan-sim, xcheck |
| Cells | 100,000 | 96,726 placed | 92,292 placed | sign-off, size |

## Status

Releases 1.0 to 2.2 are released and signed off. Release 1.0 is commit be4ea2b (run signoff_09), release 1.1 is
commit 67da7ec (run signoff_10), release 1.2 is commit d5ee188 (run signoff_11), release 2.0 is commit 524d027 (run
signoff_15, runs/release_2.0.rst) and release 2.1 is commit f56fb0c (run signoff_19, runs/release_2.1.rst). rtl/
and tb/ are locked as released in 1.0, and releases 1.1 to 2.2 are patches, settings and scripts that make applies
to copies. Run signoff_19, `make signoff` on a clean clone of f56fb0c, rebuilt and signed off all five releases in
turn with every record compared and every project check passed; the final DEFs of releases 1.0, 1.1 and 1.2 that
it built are byte for byte those of their releases, release 2.0's has the SHA-256 of the one built at its release
commit, and release 2.1's sign-off was `--release`. Release 2.1's figures come from run signoff_18 at commit
b2bb11b, which the release run gave again.

Release 1.3 is signed off: run signoff_22, `signoff run --record` on the layout of `make repair-layout` at commit
b0e98f6, gave SIGNOFF PASS, and every project check passed on the same layout (`make repair-checks`). Run
signoff_20, the first on that layout, failed its crossing check on the ring reset synchronizer's output, which the
configuration now lists. Release 2.2 is signed off: run signoff_24, `signoff run --record` on the layout of `make
d48-repair-layout` at commit 9e03508 (run d48_repair_07), gave SIGNOFF PASS at commit d23ee70, and every project
check passed on the same layout (`make d48-repair-checks`; the final netlist's equivalence after the job learnt to
prove a gate copy's enable, commit 7f306b9). Its first layout, d48_repair_04 (runs signoff_21 and signoff_23),
missed release 2.1's standard-cell power goal of 45.645 mW at 46.226 mW, because the TX FIFO grew from 48 to 64
words and its eight read group registers, 1,032 flops clocked on every pclk edge, drew 2.0 mW. Gating them broke
the clock tree's limits in two layouts (d48_repair_05 and 06); release 2.2's TX FIFO now reads through one
register, which gives the same head word in every cycle, and the layout reads 42.588 mW (runs/layout_repair.rst).
Release run signoff_25, `make signoff THREADS=4 REPAIR_SIGNOFF_FLAGS=--release D48_REPAIR_SIGNOFF_FLAGS=--release`
on a clean clone of commit f0b3cf7, signed off releases 1.3 and 2.2 under the release bars and rebuilt and signed
off releases 1.0, 2.0 and 2.1 with their records compared, each with its project checks, in 11,037 s; every final
DEF has the SHA-256 of its release's layout (runs/release_1.3_2.2.rst). Releases 1.3 and 2.2 are commit 46e8560, which
adds to f0b3cf7 only records, documents, the FIFO read register's unit testbench and its CI step.

Release 2.0's testbench fails on a measured lead window wider than two cycles in every run on the RTL and in
sign-off's gate-level runs. Only the idle-power check's workload run on the netlist passes `+wide_lead_window`,
because in the loopback workload PIPE TX starves at most once after start-up, and in that run's simulation that
one starvation bounds nothing (doc/design_review.rst, row M1; `make d48-lead-wide-bad` shows the strict check
failing). Its resets run aims resets at the TX FIFO writes of words 0, 7 and 15 of a flit.

What stays open or thin:

- Releases 1.3 and 2.2: release 1.3's netlist fills 53.8% of release 1.x's core, where the
  specification starts at 52%, because the outline is kept for the drop-in and the TX FIFO has 16 words more;
  release 2.2's fills 51.5% of release 2.0's, below it, as release 2.1's does. Release 1.3's idle power is 14.17%
  of full load, against 15%; its TX FIFO keeps the eight read group registers (release 2.2's single read register
  was not carried into release 1.3, which is signed off as it is).
- Release 2.2's equivalence proof of its final netlist rests on one extra step: the layout's timing repair drove
  one TX FIFO gate copy's enable from another net than its original's, and Yosys's SAT proof of that pair of nets
  (registers, latches, gates and macros cut) stands in for the fold's identity of nets (tools/README.rst).
- The repair's runs (runs/repair_01.rst): loopback_full_rate, the far end as this block at full host rate, passes
  on the released RTL too, since its runs never passed 64 data slots. loopback_ppm shows the overflow with a model
  of the far end's start rule at a start delay found by a sweep on the released RTL. reset_power_on shows case 1 from
  a start with PREAMBLE_LEN at 1000; its power-up part fails on the released RTL only from the simulator's
  two-state random start, which sign-off's bench does not use. No reader without a part in the repair reviewed it
  (doc/design_review.rst, rows Q1 to Q9).
- The TX FIFO of releases 1.3 and 2.2 keeps 5 words to spare with every term at its worst at once, and the 72-slot
  run and the worst start case are derived, not forced in a run. Showing that worst case in a testbench run is
  open: about 700 loopback starts never passed 64 data slots, and a run that drives the TX side with the derived
  case directly would change the repaired parts' extra bench and so needs their sign-off again. The sizing assumes
  core_clk within ±300 ppm, which the integration notes now state as a requirement.
- After a fall of fiber_rx_valid, blocks still being read out are not checked by their pair-0 answer, so a block
  whose pair 0 is uncorrectable delivers the rest of its flits unless delivery was already held.
- The ECOs of releases 1.1 and 1.2 last ran at commit 538ed1f (release run signoff_19); the flow files that they
  share with the other releases have changed since, without a run of them.
- Release 2.1: its netlist fills 50.3% of release 2.0's core, below the specification's starting 52%, because the
  outline is kept for the drop-in. COUNT after a core reset in mid-traffic is read by the ring node's unit
  testbench with release 2.x's ID patched in, not by the locked top-level bench (row P2). Setup at SS keeps +31.5 ps
  where release 2.0 kept +95.5 ps, because the recovery gave the rest to slower thresholds and smaller sizes.

- Release 2.0: the same decoder mutant survives (29 of 30 and 20 of 20 caught, row V1). Its hunt takes a find as
  lock only after two more markers, so a hunt costs 27 flits more than in release 1.x (row L1), and a far end of
  the other depth that is never locked shows only in STATUS. The RX start margin of the ppm runs is 3.141 ns,
  close to the specification's 3.1 ns, and the TX FIFO peaks at 45 of 48 entries (row V4). In the idle-power check's netlist run the TX FIFO write lead is bracketed
  only to 56 to 72 cycles, so there the constant is checked only against that window.
- Releases 1.0 and 1.1 keep their trunk as released: a rule of double width and spacing that the router writes at
  the least width as taper. Release 1.2 has the spacing rule (doc/trunk.rst).
- The host and decoder gates stand 85 um from the mux, short of their merge point (204 um), because no trunk
  reached the gates there within the 120 ps limit at SS (doc/design_review.rst, row C1).
- One mutant survives the mutation check of both functional releases (29 of 30 and 20 of 20 caught, above the
  bars): a stuck-at on the decoder's pair tag, which the ports never expose. The decoder's unit testbench catches it
  (row V1). No mutant was drawn in the logic of release 1.1; hand-made faults in it were each caught (row E1).
- A host that sends two ordered sets in a row inside a flit breaks the PIPE receive rule, and that flit can leave
  with shifted or missing words. Release 1.0 raises nothing; releases 1.1 and 1.2 set EVENTS bit 3 (rows V3, E1,
  F1).
- Releases 1.0 to 2.1: the TX FIFO peaks at 45 of 48 entries at both ppm extremes, and the margin depends on how
  evenly the far end spaces its idle flits, which no document bounds for them (row V4; releases 1.3 and 2.2 bound
  it, row Q8).
- Hold at FF has 6.5 ps to spare in release 1.2 (6.4 ps in 1.1, 8.1 ps in 1.0), on an always-on scan hop of the
  ring node that the trunk does not touch. The figures that touch the SRAMs rest on
  typical-only views.
- Release 1.1's new always-on leaf puts the ring node's event hold-off registers at 331.3 ps at SS, 32 ps after
  release 1.0's always-on branch, because one leaf buffer serves registers 70 um apart; a metal-only change cannot
  mend it, so release 1.2 keeps it (runs/trunk_01.rst).
- Release 1.1 weaknesses left in the design: one-cycle ordered set blocks could cancel at the core synchronizer,
  a row in the 40 to 50 ns after a core reset release or during a ring reset is not reported, and one row can set
  bit 3 again if software clears it within the hold-off (doc/design_review.rst, Release 1.1 change).
- The shift-mode models of releases 1.0 and 1.1 read the scan ports and outputs up to 98.5 ps better than the
  block's timing, and a parent keeps the margins of doc/integration.rst with them (run views_03). Release 1.2's
  models are exact at the drivers, loads and budgets of constraints/shift.sdc only. All shift models keep arcs at
  the functional inputs that the shift constraints cut.
- The trunk ECO holds the other clock nets by stopping on any that moved, since the router takes dont-touch as no
  wall; its spacing check applies no end-of-line rule (doc/design_review.rst, Release 1.2 change).
- Release 1.0's routing script and release 1.1's finish script take a missing check report as no marker; they stay
  as released, and sign-off's DRC and routing checks judge their layouts (row H3).
- From a random start the reset synchronizers' simulation models see no falling reset edge, so the resets run
  raises its resets for 1 ps at time zero (row R6).

What is done: the specification and reference model, the RTL of every unit, the self-checking testbench with
twelve runs (doc/design_review.rst gives what each checks), coverage and mutation checks, a random-start run of
the resets run, trial synthesis (depth 32 chosen), constraints for both modes, the flow from synthesis through
scan, clock tree, routing, ECO and GDS to the hand-off views, two ECO releases, a derivative laid out from RTL,
its power recovery, the repair of both parts with a testbench run for each repaired case, the sign-off
configuration of each release, and the project's own checks. The review of the plan and of its later changes is in
doc/design_review.rst, and runs/ records every run that decided something (runs/release_1.*.rst for the releases).

## Using the repository

You need the installed `signoff` command (the project's sign-off, a required tool; read `signoff help`), the
team's synthesis, layout, simulation and equivalence tools (versions and the steps each runs are in
tools/README.rst), OpenROAD, KLayout, Verilator, Yosys (for one step of the equivalence job) and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on every landing, is:

    bash .ci/run

It makes the patched sources of releases 1.1, 2.0, 2.1, 1.3 and 2.2, runs release 2.2's crossing FIFO read
register unit testbench and its failing case (`make d48-fifo-read d48-fifo-read-bad`), and then runs five groups
of steps side by side, each with four threads and its own build folders, and ends with a line `N passed, N
failed`:

- Release 1.0: `signoff run signoff/ingot_rtmr.toml --only lock,design,bench,coverage,mutants`, the failing case of
  the equivalence job's clock gate fold, the resets run from a random start at two seeds and its failing case, the
  flow through placement, the equivalence proof of the placed netlist, `signoff run --early` on the placed DEF and
  the floorplan checks.
- Release 2.0: `signoff run signoff/ingot_rtmr_d48.toml --only lock,design,bench,coverage,mutants`, the interleave
  unit tests on its RTL and their failing case, the two failing cases of its lead check, its flow through placement
  on its own outline, the equivalence proof of its placed netlist, `signoff run --early` on its placed DEF and its
  floorplan check.
- Release 2.1: `signoff run signoff/ingot_rtmr_d48_power.toml --only lock,design,bench,coverage,mutants`, the
  interleave unit tests on its gated corner turn, the ring node unit testbench on its gated counters and its failing
  case (gates without the reset and the clear), the port trace comparison with release 2.0 over the twelve bench
  runs and its failing case (a gate opened a cycle late), the failing case of the LEF pin comparison, its flow
  through placement on release 2.0's outline and pins, the equivalence proof of its placed netlist, `signoff run
  --early` on its placed DEF and its floorplan check.
- Releases 1.3 and 2.2, each: `signoff run --only lock,design,bench,coverage,mutants` on its configuration, the
  repair's runs on its RTL (`make repair-new`, `make d48-repair-new`) and on the released RTL, where each must fail
  (`make repair-released`, `make d48-repair-released`), its flow through placement on the outline and pins of the
  release it replaces, the equivalence proof of its placed netlist, `signoff run --early` on its placed DEF, its
  floorplan check, and the ring node's bounds on the placed layout with their failing case under func.sdc alone.

A trial on a clean clone of commit 34da0c9 with an empty HOME passed all 51 steps in 1,278 s (50 steps in 1,061 s on a31f764, before the FIFO read register step); the front checks of the two repaired parts, whose mutants take longest, set the time. Trials with the earlier three groups took 825 to 843 s.

Other make targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make bumps` | the bump feed points for the IR check, written to signoff/ingot_rtmr.bumps.toml |
| `make cts`, `make route`, `make handoff` | clock tree; routing and ECO; GDS, LEF, functional Liberty at SS, TT and FF, shift-mode Liberty at SS and FF, SPEF, SDC and netlist |
| `make release-views`, `make views-readback` | copy the LEF and Liberty models into views/; read each back with its tool (`VIEW_SOURCE`, `VIEW_DIR` and `VIEW_RELEASE` name another release's layout, view folder and release folder) |
| `make shift-model-check`, `make shift-model-check-bad` | every scan port and functional output timed in the flow and in the shift models at SS and FF (`SHIFT_CHECK_SOURCE`, `SHIFT_CHECK_SPEF` and `SHIFT_CHECK_MODELS` name the layout, SPEF folder and model folder); `make views VIEW_SHIFT_PORTS=flow` writes shift models no port of which reads better than the flow |
| `make signoff` | every release laid out from RTL to GDS in turn (1.3 and 2.2, then 1.0, 2.0 and 2.1), each with its sign-off and the project's checks on its layout; `SIGNOFF_FLAGS`, `D48_SIGNOFF_FLAGS`, `D48_POWER_SIGNOFF_FLAGS`, `REPAIR_SIGNOFF_FLAGS` and `D48_REPAIR_SIGNOFF_FLAGS` pass `--record` or `--release` to the sign-off of 1.0, 2.0, 2.1, 1.3 and 2.2. The ECOs of 1.1 and 1.2 run only by their own targets below |
| `make release-signoff`, `make release-checks` | release 1.0 alone: its sign-off and checks; its checks alone |
| `make clock-report`, `make project-checks` | clock figures at SS, TT and FF; Vt mix, outline and idle power |
| `make scan-sim`, `make xcheck` | shift through every chain; four-state check of the control outputs after reset |
| `make random-start` | the resets run with every register drawn at random, at two seeds |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make picture` | the routed layout picture in doc/layout.png |
| `make func-eco-sources` | the release 1.1 RTL and testbench: eco/rtl.patch and eco/tb.patch applied to copies in build/func_eco |
| `make func-eco-layout`, `make func-eco-gds` | the functional ECO on release 1.0's final database (eco/*.tcl), to build/func_eco/flow/8_final |
| `make func-eco-views`, `make func-eco-release-views`, `make func-eco-views-readback` | release 1.1's LEF and Liberty models, released to views/release_1.1 |
| `make func-eco-signoff` | the ECO, then `signoff run signoff/ingot_rtmr_eco.toml`, `make func-eco-equiv` and `make func-eco-checks` (clock figures, scan shift and X check on the ECO's chains, read-back, Vt mix, outline, idle power) |
| `make trunk-eco-global`, `make trunk-eco-judge` | release 1.2: the trunk's rule and its global route on release 1.1's final database; the judgement of arrivals and hold in both modes at SS, TT and FF against the same trunk without a rule (`TRUNK_SPACING` sets the spacing, 0.096 um) |
| `make trunk-eco-route`, `make trunk-eco-final-judge`, `make trunk-eco-layout`, `make trunk-eco-gds` | the detailed route, the same judgement on its extraction, and the final database and GDS in build/trunk_eco/flow/9_final |
| `make trunk-eco-views`, `make trunk-eco-release-views`, `make trunk-eco-views-readback` | release 1.2's LEF and Liberty models, released to views/release_1.2 |
| `make trunk-eco-signoff` | the ECO, then `signoff run signoff/ingot_rtmr_trunk.toml` and `make trunk-eco-checks` (netlist against 1.1's, equivalence, router log, trunk check, clock figures against 1.1 side by side, scan shift and X check, read-back, shift-model check, Vt mix, outline, idle power) |
| `make d48-sources` | release 2.0's RTL and testbench: eco/ and then d48/ patches applied to copies in build/d48 |
| `make d48-place`, `make d48-layout`, `make d48-picture` | release 2.0 through placement; to GDS and its six views in build/d48/flow; doc/layout_d48.png (a stage of the flow runs as `make d48-STAGE`, for example `make d48-cts`) |
| `make d48-release-views`, `make d48-signoff`, `make d48-checks` | its views into views/release_2.0; its layout, `signoff run signoff/ingot_rtmr_d48.toml` and its checks (equivalence, clock figures, router log and trunk check, scan shift and X check, read-back, shift-model check, Vt mix, outline, idle power) |
| `make d48-unit`, `make d48-unit-bad`, `make d48-lead-bad`, `make d48-lead-wide-bad`, `make d48-burst-d32` | the interleave unit tests on release 2.0's RTL and the false find on release 1.1's; the lead check failing with the depth-32 take lead, and on a write-lead window of 56 to 66 cycles unless `+wide_lead_window` is given; the burst figure of 128 bytes on release 1.1's RTL |
| `make d48-power-sources`, `make d48-power-place`, `make d48-power-layout`, `make d48-power-picture` | release 2.1's RTL (d48_power/rtl.patch on release 2.0's copy, in build/d48_power); its flow through placement; to GDS and its six views; doc/layout_d48_power.png (a stage runs as `make d48-power-STAGE`, for example `make d48-power-recover`) |
| `make d48-power-release-views`, `make d48-power-signoff`, `make d48-power-checks` | its views into views/release_2.1; its layout, `signoff run signoff/ingot_rtmr_d48_power.toml` and release 2.0's checks on its layout, with the LEF pins against release 2.0's |
| `make d48-power-trace`, `make d48-power-trace-bad`, `make d48-power-unit`, `make d48-power-pins-bad` | the port outputs of release 2.1's RTL against release 2.0's, cycle by cycle in the twelve bench runs, and the same with each corner turn gate opened a cycle late; the interleave unit tests on the gated corner turn; the pin comparison failing on a moved pin |
| `make d48-power-ring-unit`, `make d48-power-ring-unit-bad` | the ring node unit testbench on release 2.1's RTL with d48_power/ring_unit.patch (release 2.x's ID, COUNT after a core reset in mid-traffic and after a clear between pairs); the same failing with the counter and snapshot gates opened on their loads alone |
| `make repair-sources`, `make repair-place`, `make repair-layout`, `make repair-picture` | release 1.3's RTL and testbench (repair/ patches on release 1.1's copies, in build/repair); its flow through placement; to GDS and its six views; doc/layout_repair.png (a stage runs as `make repair-STAGE`) |
| `make repair-release-views`, `make repair-signoff`, `make repair-checks` | its views into views/release_1.3; its layout, `signoff run signoff/ingot_rtmr_repair.toml` and its checks (equivalence, clock figures, scan shift and X check, read-back, Vt mix, outline, idle power, router log and trunk check, shift-model check, ring node bounds, LEF pins against release 1.2's) |
| `make d48-repair-sources`, `make d48-repair-layout`, `make d48-repair-release-views`, `make d48-repair-signoff`, `make d48-repair-checks`, `make d48-repair-picture` | the same for release 2.2 (d48_repair/ patches on release 2.1's sources, in build/d48_repair; views/release_2.2; signoff/ingot_rtmr_d48_repair.toml; LEF pins against release 2.0's; doc/layout_d48_repair.png) |
| `make repair-new`, `make repair-released`, `make d48-repair-new`, `make d48-repair-released` | the repair's testbench runs on the repaired RTL, where each must pass, and on the released RTL of 1.1 or 2.1, where each must fail |
| `make ring-bound`, `make ring-bound-bad` | the ring node's request, settings and ring reset paths into core_clk against their bounds at SS (`RING_BOUND_STAGE=3_place` on the placed layout); the same failing under func.sdc alone (run as `make repair-ring-bound`, `make d48-repair-ring-bound-bad` and so on) |
| `make d48-bank-loads`, `make power-breakdown` | the cycles in which each candidate bank of release 2.0 loads in the sustained window; sign-off's instance power summed by unit, cell class and threshold (`POWER_BREAKDOWN_RUN` names the sign-off folder) |
| `make trunk-check`, `make trunk-check-bad` | the trunk's rule spacing on M6 and M7, and every clock net's wires against a reference layout, for a metal-only reroute of the trunk (`TRUNK_CHECK_DB` names the layout to check, `TRUNK_CHECK_REFERENCE` the reference, release 1.1's final layout by default); the failing cases are release 1.1's trunk and its clock wires against release 1.0 |

Each project check has a `-bad` target that shows it failing on a broken input from tests/cases/. build/ holds
every generated file and is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| rtl/, models/ | the RTL of release 1.0, one module per file, and behavioural models of the two kit macros |
| eco/ | release 1.1: the RTL and testbench patches, its design file and the ECO's layout scripts; release 1.2: the trunk rule ECO's scripts (neither ECO runs in `make signoff` or CI) |
| d48/ | release 2.0: its RTL and testbench patches and its design file |
| d48_power/ | release 2.1: its RTL patch, the interleave and ring node unit testbenches' patches and its design file |
| repair/, d48_repair/ | releases 1.3 and 2.2: the repair's RTL and testbench patches and their design files |
| tb/, tests/ | the top-level testbench and reference model; unit testbenches, cell models and test inputs |
| constraints/ | func.sdc and shift.sdc, and func_ring_node.sdc, which releases 1.3 and 2.2 read after func.sdc |
| flow/, scripts/ | the layout flow by stage (release 2.0's settings in flow/settings_d48.tcl, 2.1's in flow/settings_d48_power.tcl, 1.3's in flow/settings_repair.tcl and 2.2's in flow/settings_d48_repair.tcl), and the project's own checks |
| views/ | the released abstract LEF and Liberty models of release 1.0, and of the later releases in views/release_1.1, views/release_1.2, views/release_1.3, views/release_2.0, views/release_2.1 and views/release_2.2 |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration of each release, the specification's limits and the open items |
| doc/, runs/ | documents; the table of runs and a record of each run that decided something |
