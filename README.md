# Ingot-RTMR

Ingot-RTMR is the outer Reed-Solomon FEC and interleaving datapath for one x4 PCIe/CXL port of a fabric
extender. Toward the fiber it takes 256-byte flits from the host PHY over PIPE, adds RS(136,128) parity to two
codewords per flit, interleaves 32 codewords and sends 128-bit words to the optical SerDes. From the fiber it
aligns on an in-band block marker, undoes the interleave, corrects up to four symbol errors per codeword and
returns the flits to PIPE. It is one flat block, `ingot_rtmr`, on ASAP7 at 1.0625 GHz, with about 70,000 cells
and ten SRAM macros.

<img src="doc/layout.png" alt="Placed layout" width="360">

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and doc/integration.rst
gives the port budgets and assumptions for a chip team.

## Targets and results

Figures come from commit 2067db6, rebuilt from a clean clone with `make handoff` and judged by
`signoff run signoff/ingot_rtmr.toml --record` (run signoff_08 in runs/), which ends in SIGNOFF PASS. The other
rows come from the project's checks on the same layout, as `make signoff` runs them. The clock figures read the
final SPEF. Figures that rest on the typical-only SRAM views are estimates, the idle-power figure among them.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV, func | 0 ps or more | +95.6 ps | signoff_08, slack |
| Hold at SS, TT and FF, func and shift | 0 ps or more | +23.0 / +14.4 / +4.9 ps | signoff_08, slack |
| Setup, shift | 0 ps or more | +4.14 ns | signoff_08, slack |
| Throughput | 17 core_clk cycles per flit | 17.0 | bench workload run |
| Decoder latency | 17 cycles or fewer | 15 | bench workload run |
| core_clk insertion to every flop and macro pin | 350 ps | 339.9 / 279.1 / 248.3 ps (SS / TT / FF) | make clock-report |
| core_clk skew | 80 ps | 59.4 / 59.1 / 60.7 ps (SS / TT / FF) | make clock-report |
| Regional gates from the port, and their spread | 120 ps, 15 ps | 92.6 to 95.7 ps, 3.2 ps (SS) | make clock-report |
| pclk insertion and skew | 350 ps, 80 ps | 261.8 ps, 15.6 ps (SS) | make clock-report |
| core_clk flops behind the regional gates | 90% or more | 96.4% | make clock-report |
| Idle standard-cell power over full load, TT | 15% or less | 13.60% (6.75 of 49.64 mW) | make idle-power (estimate) |
| SLVT share of cells | 25% or less | 5.23% of 90,685 cells | make vt-mix |
| Outline and starting utilization | 3:2, 52% | 1.5003, 51.88% | make outline (die 260.064 x 173.340 um) |
| Signal layers | M1 to M7 | M2 to M7 used | signoff_08, routing |
| Static IR drop per rail | 3% | VDD 1.97%, VSS 1.76% | signoff_08, ir (estimate) |
| Equivalence of the final netlist with the RTL | full proof | EQUIVALENT | make equiv on 6_final.v |
| Shift through all 16 chains; no control output unknown after reset | pass | pass, pass | make scan-sim, make xcheck |
| Cells | 100,000 | 69,746 logic cells, 90,685 placed | signoff_08, size |

## Status

The RTL is frozen at commit 19b172d. After the freeze an RTL change needs a reason from a report, a review or a
failing test, written in its commit.

The block is signed off: run signoff_08 ends in SIGNOFF PASS, and the project's checks pass on the same layout,
so signoff/pending is empty. The clock plan is built: core_clk reaches the four regional gates over a trunk on M6
and M7 at double width and spacing, at tap points from deferred-merge embedding (doc/trunk.rst). What stays open or
thin:

- The host and decoder gates stand 85 um from the mux, short of their merge point (204 um), because no trunk reached
  the gates there within the 120 ps limit at SS (runs cts_01 to cts_04, doc/design_review.rst, row C1).
- Hold at FF has 4.9 ps to spare, on deinterleave SRAM write data. Sign-off reads the SRAM inputs 7 to 9 ps worse
  than the flow's own timing, for a cause not yet traced, and the SRAM views are typical only (runs signoff_07 and
  signoff_08).
- core_clk insertion at SS has 10.1 ps to spare. The latest sinks are deinterleave SRAM clock pins.
- One mutant survives the mutation check (29 of 30 and 20 of 20 caught, above the bars): a stuck-at on the
  decoder's flit tag, which doc/design_review.rst (row V1) shows the deinterleaver never exposes at the ports.

What is done: the specification and reference model, the RTL of every unit, the self-checking testbench with
twelve runs (doc/design_review.rst gives what each checks), coverage and mutation checks, trial synthesis (depth
32 chosen), constraints for both modes, the flow from synthesis through scan, clock tree, routing, ECO and GDS to
the hand-off views, the sign-off configuration, and the project's own checks. The review of the plan and of its
later changes is in doc/design_review.rst.

## Using the repository

You need the installed `signoff` command (the project's sign-off; read `signoff help`), the team's synthesis,
layout, simulation and equivalence tools (versions and steps in tools/README.rst), OpenROAD, KLayout, Verilator
and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `signoff run signoff/ingot_rtmr.toml --only lock,design,bench,coverage,mutants`, the failing case of
the equivalence job's clock gate fold, the flow through placement, the equivalence proof of the placed netlist,
`signoff run --early` on the placed DEF and the floorplan checks, and ends with a line `N passed, N failed`. It
takes about ten minutes on four threads.

Other make targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make bumps` | the bump feed points for the IR check, written to signoff/ingot_rtmr.bumps.toml |
| `make cts`, `make route`, `make handoff` | clock tree; routing and ECO; GDS, LEF, Liberty, SPEF, SDC and netlist |
| `make signoff` | everything to GDS, then the sign-off and the project checks |
| `make clock-report`, `make project-checks` | clock figures at SS, TT and FF; Vt mix, outline and idle power |
| `make scan-sim`, `make xcheck` | shift through every chain; four-state check of the control outputs after reset |
| `make equiv` | equivalence of the placed netlist with the RTL |

Each project check has a `-bad` target that shows it failing on a broken input from tests/cases/. build/ holds
every generated file and is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| rtl/, models/ | the RTL, one module per file, and behavioural models of the two kit macros |
| tb/, tests/ | the top-level testbench and reference model; unit testbenches and test inputs |
| constraints/ | func.sdc and shift.sdc |
| flow/, scripts/ | the layout flow by stage, and the project's own checks |
| tools/ | everything that names the team's tools |
| signoff/ | the sign-off configuration, the specification's limits and the open items |
| doc/, runs/ | documents; the table of runs and a record of each run that decided something |
