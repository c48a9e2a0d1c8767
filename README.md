# Ingot-RTMR

Ingot-RTMR is the outer Reed-Solomon FEC and interleaving datapath for one x4 PCIe/CXL port of a fabric
extender. Toward the fiber it takes 256-byte flits from the host PHY over PIPE, adds RS(136,128) parity to two
codewords per flit, interleaves 32 codewords and sends 128-bit words to the optical SerDes. From the fiber it
aligns on an in-band block marker, undoes the interleave, corrects up to four symbol errors per codeword and
returns the flits to PIPE. It is one flat block, `ingot_rtmr`, on ASAP7 at 1.0625 GHz, with about 70,000 cells
and ten SRAM macros.

<img src="doc/layout.png" alt="Routed layout of release 1.0" width="360">

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, doc/integration.rst tells a
chip team how to place and close the block, and doc/trunk.rst is the core_clk trunk plan.

## Targets and results

Release 1.0 is commit be4ea2b. Its figures come from run signoff_09, which rebuilt that commit from a clean clone
beside the locked limits: `make signoff` built the flow to GDS and the views and ran the project's checks on that
layout, and `signoff run signoff/ingot_rtmr.toml --record`, then `--release`, each ended in SIGNOFF PASS with the
lock and the die-area goal judged (runs/signoff_09.rst, runs/release_1.0.rst). The clock figures read the final
SPEF, which is sign-off's own extraction. Figures that rest on the typical-only SRAM views are estimates, the
idle-power and IR figures among them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, func | 0 ps or more | +135.0 ps | signoff_09, slack |
| Hold at SS, TT and FF, func and shift | 0 ps or more | +24.0 / +14.4 / +8.1 ps | signoff_09, slack |
| Setup, shift | 0 ps or more | +4.24 ns | signoff_09, slack |
| Throughput | 17 core_clk cycles per flit | 17.0 | signoff_09, bench workload run |
| Decoder latency | 17 cycles or fewer | 15 | signoff_09, bench workload run |
| core_clk insertion to every flop and macro pin | 350 ps | 332.4 / 265.2 / 232.0 ps (SS / TT / FF) | signoff_09, make clock-report |
| core_clk skew | 80 ps | 55.8 / 48.8 / 47.3 ps (SS / TT / FF) | signoff_09, make clock-report |
| Regional gates from the port, and their spread | 120 ps, 15 ps | 91.7 to 94.8 ps, 3.0 ps (SS) | signoff_09, make clock-report |
| pclk insertion and skew | 350 ps, 80 ps | 260.9 ps, 15.5 ps (SS) | signoff_09, make clock-report |
| core_clk flops behind the regional gates | 90% or more | 96.4% | signoff_09, make clock-report |
| Idle standard-cell power over full load, TT | 15% or less | 13.80% (6.79 of 49.24 mW) | signoff_09, make idle-power (estimate) |
| SLVT share of cells | 25% or less | 6.29% of 89,683 cells | signoff_09, make vt-mix |
| Outline and starting utilization | 3:2, 52% | 1.5003, 51.88% | signoff_09, make outline |
| Die area (fixed at RTL freeze) | 45,079 to 45,080 um2 | 45,079.5 um2 (260.064 x 173.340 um) | signoff_09, goals |
| Signal layers | M1 to M7 | M2 to M7 used | signoff_09, routing |
| Static IR drop per rail | 3% | VDD 1.98%, VSS 1.77% | signoff_09, ir (estimate) |
| Equivalence of the final netlist with the RTL | full proof | EQUIVALENT | signoff_09, make equiv on 6_final.v |
| Shift through all 16 chains; no control output unknown after reset | pass | pass, pass | scan_02, make scan-sim and make xcheck on 6_final.v |
| Cells | 100,000 | 69,746 logic cells, 89,683 placed | signoff_09, size |

## Status

The block is signed off and released as release 1.0 (commit be4ea2b, run signoff_09). The RTL is frozen at
commit 19b172d and has not changed since. signoff/pending is empty. What stays open or thin:

- The trunk's rule of double width and spacing on M6 and M7 is not kept: the router writes the trunk as taper at
  the least width and spacing, and every trunk figure is of that wire (doc/trunk.rst).
- The host and decoder gates stand 85 um from the mux, short of their merge point (204 um), because no trunk
  reached the gates there within the 120 ps limit at SS (doc/design_review.rst, row C1).
- One mutant survives the mutation check (29 of 30 and 20 of 20 caught, above the bars): a stuck-at on the
  decoder's pair tag, which the ports never expose. A bound assertion on the decoder's pair framing was refused by
  the sign-off's design check, which bars a bench from reaching inside the design, and the mutation check runs a
  flattened design where such an assertion has no instance. The decoder's unit testbench catches the mutant
  (row V1).
- Inside a flit the host may send at most one ordered set between two data blocks. Two in a row are outside the
  PIPE receive rule, and the flit in which they come can leave with shifted or missing words and no event (row V3).
- The TX FIFO peaks at 45 of 48 entries at both ppm extremes, and the margin depends on how evenly the far end
  spaces its idle flits, which no document bounds (row V4).
- Hold at FF has 8.1 ps to spare, the ECO's repair margin, and the figures that touch the SRAMs rest on
  typical-only views.
- From a random start the reset synchronizers' simulation models see no falling reset edge, so the resets run
  raises its resets for 1 ps at time zero (row R6).

What is done: the specification and reference model, the RTL of every unit, the self-checking testbench with
twelve runs (doc/design_review.rst gives what each checks), coverage and mutation checks, a random-start run of
the resets run, trial synthesis (depth 32 chosen), constraints for both modes, the flow from synthesis through
scan, clock tree, routing, ECO and GDS to the hand-off views, the sign-off configuration, and the project's own
checks. The review of the plan and of its later changes is in doc/design_review.rst, and runs/ records every run
that decided something (runs/release_1.0.rst for the release).

## Using the repository

You need the installed `signoff` command (the project's sign-off, a required tool; read `signoff help`), the
team's synthesis, layout, simulation and equivalence tools (versions and the steps each runs are in
tools/README.rst), OpenROAD, KLayout, Verilator and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `signoff run signoff/ingot_rtmr.toml --only lock,design,bench,coverage,mutants`, the failing case of
the equivalence job's clock gate fold, the resets run from a random start at two seeds and its failing case, the
flow through placement, the equivalence proof of the placed netlist, `signoff run --early` on the placed DEF and
the floorplan checks, and ends with a line `N passed, N failed`.

Other make targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make bumps` | the bump feed points for the IR check, written to signoff/ingot_rtmr.bumps.toml |
| `make cts`, `make route`, `make handoff` | clock tree; routing and ECO; GDS, LEF, functional Liberty at SS, TT and FF, shift-mode Liberty at SS and FF, SPEF, SDC and netlist |
| `make release-views`, `make views-readback` | copy the LEF and Liberty models into views/; read each back with its tool (`VIEW_SOURCE`, `VIEW_DIR` and `VIEW_RELEASE` name another release's layout, view folder and release folder) |
| `make signoff` | everything to GDS, then the sign-off and the project checks (`SIGNOFF_FLAGS` passes `--record` or `--release`) |
| `make clock-report`, `make project-checks` | clock figures at SS, TT and FF; Vt mix, outline and idle power |
| `make scan-sim`, `make xcheck` | shift through every chain; four-state check of the control outputs after reset |
| `make random-start` | the resets run with every register drawn at random, at two seeds |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make picture` | the routed layout picture in doc/layout.png |

Each project check has a `-bad` target that shows it failing on a broken input from tests/cases/. build/ holds
every generated file and is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| rtl/, models/ | the RTL, one module per file, and behavioural models of the two kit macros |
| tb/, tests/ | the top-level testbench and reference model; unit testbenches, cell models and test inputs |
| constraints/ | func.sdc and shift.sdc |
| flow/, scripts/ | the layout flow by stage, and the project's own checks |
| views/ | the released abstract LEF and Liberty models, written by `make release-views` |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| doc/, runs/ | documents; the table of runs and a record of each run that decided something |
