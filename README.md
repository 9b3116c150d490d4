# Host failover unit

The host failover unit (`hfu`) sits between the four CXL.mem head ports of a memory-expansion controller and one DDR5 channel's media scheduler. It checks that each head owns the 256 MiB extent it addresses, keeps requests to one line in order across heads with a hazard tracker that all four heads search every cycle, logs every write in a two-bank SRAM log until the media has taken it, and when a head's link drops fences its reads, completes or rolls back its writes and hands its extents in order to a survivor. It is one flat ASAP7 block with 14 SRAM macros, clocked by clk_core at 1.05 GHz, clk_cfg at 525 MHz and clk_mem at 800 MHz, at a tracker depth of 32.

![Routed block](runs/route_final.png)

The block is taken through every stage of the flow at full size: synthesis, scan, floorplan, supply grid, placement, clock trees, repair in both modes, global and detailed routing, repair on extracted wires, fill, the GDS merge and the hand-off views. It is not signed off. Detailed routing leaves about 14,000 rule markers, with shorts and a few opens, so routing, DRC and LVS fail, and the figures that rest on extracted wires carry that caveat.

RTL freeze: the RTL has been frozen since commit `01d1d3a`. No later run called for an RTL change. After it, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/README.rst`). Run route_daf448f is the flow of commit `daf448f` at eight threads, the layout that `make` rebuilds from the committed files. Run route_e71bd70 is the flow of commit `e71bd70`, the first layout that went through the whole sign-off command.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained write rate, one line per memory cycle (100%) | 100% (`FIGURE write_rate_pct`, workload run, depth 32); the bench now requires a take in every cycle of its window | bench at `5fb088c` |
| Placed instances, about 85,000 | 130,484 placed instances after routing (124,196 cells, 6,288 taps, no fill), 117,533 after placement, from 94,856 synthesized cells (open) | route_daf448f |
| Utilization 62%, outline about 2:1, head ports north | 62.0% after placement, 64.5% after routing (cells, taps and macros over the core), core 332.3 x 166.6 um (1.99:1), every pin on its edge | route_daf448f |
| Setup at SS with 5% OCV (sign-off command, extracted parasitics) | func: +67.1 ps at SS, +292.1 at TT, +414.0 at FF; shift: +7,265 ps at SS. The slack check passed 36 of 36 items, on the layout with the router's shorts | route_daf448f (`make routed-checks`) |
| Hold in both modes at SS, TT and FF (sign-off command) | func: +34.8 ps at SS, +30.6 at TT, +26.5 at FF; shift: +21.1, +17.2, +10.1 ps | route_daf448f (`make routed-checks`) |
| Hold buffers under 7% of standard-cell area | 2.80% (7,332 buffers, 607.6 of 21,670.2 um2) | route_daf448f (`make targets`) |
| Skew 60 ps, insertion 380 ps, core to cfg insertion 40 ps | routed, at SS: clk_core 357.9 ps largest insertion and 55.6 ps skew, clk_cfg 313.1 / 4.0 ps, clk_mem 337.0 / 22.4 ps, clk_core less clk_cfg +11.8 ps (+8.2 at TT, +6.7 at FF); all met at every corner. clk_tst in shift: 493.2 ps at SS (open), 373.9 at TT, 310.8 at FF | route_daf448f (`make clock-report targets`) |
| SLVT at most 28% of cells | 8.5% after routing (11,039 of 130,470 cells) | route_daf448f |
| Routing on M1 to M7, no overflow, no rule markers | global route: no overflow; detailed route: 14,146 markers and 105 wiring faults left (open) | route_daf448f |
| Static IR drop 3% per rail | not yet judged on a clean layout | |
| 32 scan chains, each in one domain, shift through every chain | 32 chains, reordered by clock arrival after the tree; shift simulation through all 32 chains (34,007 flops) passed on the routed netlist | route_daf448f (`make scan-shift`) |
| Reset from X leaves no control output unknown | 28 control outputs known after reset on the routed netlist | route_daf448f (`make reset-xcheck`) |
| Coverage 90% of lines and branches | 99.8% of lines, 99.5% of branches | coverage at `5fb088c` |
| Bench and mutants (sign-off command) | bench 12 of 12 runs pass; mutants 28/30 and 18/20 | coverage at `5fb088c` |
| Equivalence of the last netlist to the RTL | EQUIVALENT: the final netlist of route_daf448f (`make equiv-final`), and the routed netlist of route_e71bd70 in the sign-off equiv check | route_daf448f, route_e71bd70 |

The block is flat, so there is no flat timing across a hierarchy to run.

## What is closed and what is open

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* Murphi models of the failover messages and of the tracker pipeline (`make model`, outside CI).
* Reference model and the self-checking testbench with its twelve runs, coverage in CI from RTL freeze on.
* The whole RTL, frozen at `01d1d3a`.
* Constraints for the `func` and `shift` modes. In `func` the scan flops' SI checks are skipped and in `shift` their D checks, since scan_en selects the other input in each mode; the early sign-off checks pass on them.
* The flow through the GDS: scan swap and stitching, floorplan with the log banks' data columns facing the middle, supply grid with an M8 and M9 mesh under 40 um bumps, placement with port buffers, clock trees with SLVT buffers, clk_cfg padded to clk_core, scan chains reordered by clock arrival, clk_tst repeaters to the clock muxes, repair in both modes, global and detailed routing, repair on extracted wires, fill, the GDS merge (`make gds`) and the views (`make views`).
* Own scripts, each seen to fail on bad inputs: floorplan check, bump sites, clock report and target check, scan shift and reset simulations, GDS merge.

Open (each with its figure in `signoff/pending`):

* Detailed routing leaves about 14,000 rule markers (end-of-line keep-out and spacing on M2 and M4, shorts on M2, M4 and M6) and about 100 wiring faults, in the areas that global routing filled to 135-148% of what detailed routing can take. The sign-off routing, DRC and LVS checks fail on them, and the parasitics and every timing, power and IR figure of that layout carry them. A global-route layer adjustment of 0.25, as the platform uses, overflowed by 140,035 edges at 62% utilization, so the cause is the wire demand of the block at its target utilization.
* Placed instances: 130,484 after routing against about 85,000. Two attempts so far (tracker depth at the bottom of its range, one area round). Repair adds about 12,000 buffers and inverters and hold repair 7,332 buffers.
* clk_tst insertion in shift: the tester clock enters on the east edge and reaches the clk_cfg mux 288 um away before the functional tree, so its insertion in shift is 493.2 ps at SS against 380 ps (it meets the limit at TT and FF). The functional domains meet it at every corner.
* The whole sign-off run of the final layout has not been made. The CI subset on route_daf448f passed structure, placement, grid, slack and macros, and failed routing on the router's markers (listed). The whole run of route_e71bd70 gave, before it was stopped: design, size, placement, grid and equiv passed; structure and crossings failed on entries that the configuration now has; LVS failed on the router's shorts and opens. Power, IR drop and DRC have not been judged, and the crossings entries not yet checked.
* Mutant survivors: `hfu_hazard.sv:52` has a new test that the mutant check has not yet been run on; `hfu_issue.sv:833` and `hfu_rf_128x64.sv:15` are equivalent mutants and `hfu_media.sv:245` needs a media that ignores its credits (reasons in `runs/coverage.rst`).
* CI now runs the flow through detailed routing, so it takes about two and a half hours, far over its 30-minute aim. It has not yet been run from a clean clone with these stages.

## How to build and test

The test command, which `.ci/run` calls, is:

    make ci

| Command | What it does |
|---|---|
| `make lint` | Lints the RTL with the macro and clock-gate models |
| `make function` | Runs the sign-off command's RTL checks: lock, design, bench and mutants |
| `make model` | Runs the two Murphi models (outside CI) |
| `make synth` | Synthesizes the block |
| `make place` | Floorplan, scan swap, placement, scan stitching and setup repair |
| `make cts` | Clock trees, clk_cfg padding, scan reorder, clk_tst repeaters, repair in both modes |
| `make route` | Global route, repair, detailed route and repair on extracted wires |
| `make finish` | Fill, wiring and rule checks, final database, DEF and netlist |
| `make gds`, `make views` | The merged GDS and the hand-off views (LEF, Liberty by mode and corner, netlist, SPEF, SDC) |
| `make routed-checks` | The sign-off checks that CI runs on the routed block |
| `make equiv-final` | Proves the final netlist equal to the RTL |
| `make scan-shift`, `make reset-xcheck` | Shift through every chain and reset from X on the final netlist |
| `make clock-report`, `make targets` | Clock figures at every corner and the targets that the sign-off command does not measure |
| `make signoff` | Rebuilds from a clean checkout to GDS and runs the whole sign-off and the own scripts (outside CI) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-floorplan-bad` | Shows that the floorplan check fails on each bad case in `tests/cases/` |
| `make early` | Early sign-off of the constraints and taps on the placed design |
| `make equiv-place` | Proves the placed netlist equal to the RTL |

Set `THREADS` for the layout stages (CI uses 8). A layout stage is redone when the content of its inputs changes. `.ci/run` from a clean clone of commit `25d5338` (flow through placement) with an empty HOME passed in 30 minutes on this machine; with the flow through detailed routing it has not yet been run from a clean clone.

The project needs the sign-off command `signoff` (version 1.6d), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Yosys, the model checker `rumur` (for `make model`), and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog RTL, one module per file |
| `tb/` | The self-checking testbench `hfu_tb` |
| `model/` | The reference model package, the macro models and the Murphi models |
| `constraints/` | The SDC of the functional and scan-shift modes |
| `flow/` | The layout flow in Tcl, stage by stage |
| `tools/` | Tool invocations, the synthesis script and tool versions |
| `scripts/` | The floorplan check, bump sites, clock report, target check, scan chain trace and GDS merge |
| `signoff/` | The sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | The specification (`plan.rst`), the port and register behaviour (`interface.rst`) and the review table |
| `runs/` | The run table and a record of each deciding run |
| `tests/` | Own test inputs (`cases/`) and fixtures |
