# Host failover unit

The host failover unit (`hfu`) sits between the four CXL.mem head ports of a memory-expansion controller and one DDR5 channel's media scheduler. It checks that each head owns the 256 MiB extent it addresses, keeps requests to one line in order across heads with a hazard tracker that all four heads search every cycle, logs every write in a two-bank SRAM log until the media has taken it, and when a head's link drops fences its reads, completes or rolls back its writes and hands its extents in order to a survivor. It is one flat ASAP7 block with 14 SRAM macros, clocked by clk_core at 1.05 GHz, clk_cfg at 525 MHz and clk_mem at 800 MHz, at a tracker depth of 32.

![Routed block](runs/route_final.png)

The block is taken through every stage of the flow at full size: synthesis, scan, floorplan, supply grid, placement, clock trees, repair in both modes, global and detailed routing, repair on extracted wires, a routing ECO, fill, the GDS merge and the hand-off views. It is not signed off. The whole sign-off run full_fa03d91 on the committed flow's layout ended `SIGNOFF FAIL`: 24 checks passed, among them routing (no router marker, no open, no short), LVS, DRC, electrical, slack in both modes at every corner, IR drop and power, and the four checks that rest on the constraint audit (sdc, constrained, exceptions, clocks) gave no result, because the audit of the routed block ran past the command's 60-minute time-out. With three times the patience, those four checks then passed on the same layout on their own (run audit_fa03d91, 11,414 s), so every check of the command has passed on this layout, though not yet in one whole run. One target of the own scripts stays open: the clk_tst insertion at SS.

RTL freeze: the RTL has been frozen since commit `01d1d3a`. One change after it was made for a report and taken back: commit `5da3a6f` merged each log bank's read beside the bank, because the log macros' read data made a quarter of the horizontal wire (`runs/route_crowding.rst`). Its global route did not close, and the change was reverted in `868d989`, so the RTL is again that of `01d1d3a`. After the freeze, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/README.rst`). Run route_fa03d91 is the flow of commit `fa03d91` at four threads. The flow now routes and repairs without any time limit deciding the result, so `make` at eight threads rebuilds the same databases up to the detailed route and then a layout of its own (route_4a44db6_a, whose route and ECO stages repeat exactly, `runs/eco_repeat.rst`), on which the finishing stage and sign-off have not been run. full_fa03d91 is the whole sign-off run (`signoff run signoff/hfu.toml -j 5 --record`) on that layout in both modes at SS, TT and FF, and the command's record of it is `runs/signoff.csv`. drc_seed1 is the DRC check alone on another draw of windows (`--seed 1`).

| Target (specification) | Result | Run |
|---|---|---|
| Sustained write rate, one line per memory cycle (100%) | 100% (`FIGURE write_rate_pct`, workload run, depth 32) | full_fa03d91 |
| Placed instances: requirements' estimate about 85,000, planned 131,000 within 10% | 130,940 after routing without fill, from 94,856 synthesized cells (by unit in `doc/plan.rst`, section Size) | route_fa03d91 (`scripts/check_targets.py`, `make size-table`) |
| Utilization 62%, outline about 2:1, head ports north | 62.2% after routing (cells, taps and macros over the core), core 338.9 x 169.6 um (2.00:1), die 343.2 x 173.9 um, every pin on its edge | route_fa03d91 (`make targets`), full_fa03d91 |
| Setup at SS with 5% OCV (sign-off command, extracted parasitics) | func: +47.1 ps at SS, +172.5 at TT, +212.9 at FF; shift: +7,312.9 ps at SS, +7,504.9 at TT, +7,609.4 at FF; slack check 36 of 36 items | full_fa03d91 |
| Hold in both modes at SS, TT and FF (sign-off command) | func: +15.0 ps at SS, +17.3 at TT, +14.1 at FF; shift: +27.8, +23.7, +12.5 ps | full_fa03d91 |
| Hold buffers under 7% of standard-cell area | 2.78% (7,107 buffers, 602.7 of 21,704.0 um2) | route_fa03d91 (`make targets`) |
| Skew 60 ps, insertion 380 ps, core to cfg insertion 40 ps | routed, at SS: clk_core 347.6 ps largest insertion and 45.7 ps skew, clk_cfg 322.9 / 5.9 ps, clk_mem 351.3 / 27.2 ps, clk_core less clk_cfg +1.0 ps (-2.5 at TT, -3.9 at FF); all met at every corner. clk_tst in shift: 466.9 ps at SS (open), 357.0 at TT, 298.3 at FF, skew 46.7 ps | route_fa03d91 (`make clock-report targets`) |
| SLVT at most 28% of cells | 9.8% after routing (12,849 of 130,926 cells) | route_fa03d91 (`make targets`) |
| Routing on M1 to M7, no overflow, no rule markers | global route with no overflow; 31 router markers after detailed routing, 0 after the routing ECO, no wiring fault, no antenna violation; the sign-off routing check passed 6 of 6 items | route_fa03d91, full_fa03d91 |
| Static IR drop 3% per rail | 2.63% worst (18.4 mV, on VSS), 1.65% on VDD (11.5 mV), bump sites as sources; power 120.2 mW on the workload, of which 89.4 mW in the macros; both estimates, as the macros' power is Liberty's and the specification's figure | full_fa03d91 |
| DRC and LVS (sign-off command) | LVS 7 of 7 items; DRC no violation beyond the rules that stock blocks break, on 126 of the die's 630 windows in each of two draws | full_fa03d91, drc_seed1 |
| Slew, capacitance and fanout (sign-off command) | electrical 13 of 13 items | full_fa03d91 |
| Constraints (sign-off command) | sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 and clocks 16 of 16 on the routed block with `patience = 3`; in the whole run the audit ran past its 60-minute time-out | audit_fa03d91, full_fa03d91 |
| Clock-domain crossings (sign-off command) | 9 of 9 items pass with the configuration's entries | full_fa03d91 |
| 32 scan chains, each in one domain, shift through every chain | 32 chains, reordered by clock arrival after the tree; shift simulation through all 32 chains passed on the routed netlist | route_fa03d91 (`make scan-shift`) |
| Reset from X leaves no control output unknown | 28 control outputs known after reset on the routed netlist | route_fa03d91 (`make reset-xcheck`) |
| Coverage 90% of lines and branches | 99.8% of lines, 99.5% of branches | full_fa03d91 |
| Bench and mutants (sign-off command) | bench 18 of 18 items; mutants 96.7% of 30 and 90% of 20 in control logic caught | full_fa03d91 |
| Equivalence of the last netlist to the RTL | EQUIVALENT: the final netlist of route_fa03d91 (`make equiv-final`); the sign-off equiv and rtl checks passed 6 of 6 items each, gatesim 24 of 24 | route_fa03d91, full_fa03d91 |

The block is flat, so there is no flat timing across a hierarchy to run.

## What is closed and what is open

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* Murphi models of the failover messages and of the tracker pipeline (`make model`, outside CI).
* Reference model and the self-checking testbench with its twelve runs, coverage in CI from RTL freeze on.
* The whole RTL, frozen at `01d1d3a`.
* Constraints for the `func` and `shift` modes. The early sign-off checks (exceptions, constrained, sdc) pass on them on the placement (run early_80d754f).
* The flow through the GDS: scan swap and stitching, floorplan with the log banks' data columns facing the middle and the halves of each column 1.08 um apart, supply grid with M5 and M6 straps at 10.8 um, denser straps over the macros, M7 risers every 20 um and an M8 and M9 mesh under 40 um bumps, placement with port buffers and a partial blockage behind the middle of the head ports, clock trees with SLVT buffers, clk_cfg padded to clk_core, scan chains reordered by clock arrival, clk_tst repeaters to the clock muxes, repair in both modes, two rounds of repair at global route and a limits repair of the test nets, detailed routing, repair on extracted wires, the routing ECO (supply via stacks beside the last markers taken out of the grid, limits repaired on extracted wires), fill, the GDS merge (`make gds`) and the hand-off views (`make views`, read back by `make views-check`, run views_1f9dae2; `doc/integration.rst` lists them).
* In the whole sign-off run full_fa03d91: lock, size, placement, structure, design, grid, equiv, crossings, rtl, lvs, coverage, bench, power, electrical, parasitics, slack, corners, macros, ir, gatesim, routing, drc, mutants and goals passed.
* Own scripts, each seen to fail on bad inputs: floorplan check, bump sites, clock report and target check, scan shift and reset simulations, GDS merge, and the finishing stage's counts of wiring faults, router markers and antenna violations.

Open (each with its figure in `signoff/pending`):

* A whole sign-off run with `patience = 3`, which would give one verdict over all checks on this layout, has not been run; the four audit checks passed on their own (audit_fa03d91).
* clk_tst insertion in shift: 466.9 ps at SS on route_fa03d91, where the tester clock entered on the east edge and reached the clk_core mux 176 um away. The four clock pins now stand together at the middle of the north edge with each clock mux beside its pin, and at the clock tree stage (run clock_pins_north) clk_tst reaches 323.9 ps at SS and every clock meets its skew and insertion limits at every corner (`runs/clock_pins.rst`). The block has not been routed with them, so the routed figure stands. Three attempts so far.
* Mutant survivors: `hfu_issue.sv:833` and `hfu_rf_128x64.sv:15` are argued unobservable but not proved. The equivalence checker finds each change at the outputs of its own module and gave no answer at the top within its budget (`make mutant-equiv`). `hfu_media.sv:245` needs a media that ignores its credits (reasons in `runs/coverage.rst`).
* The routing ECO takes 56 of the grid's via stacks from M2 to M5 out, behind the middle of the head ports (`runs/route_eco.rst`); the IR check passed with them out, and the cure for the crowding there is still more room, not fewer stacks.
* `make signoff` has not been run end to end.
* The routing ECO's limits round does not repeat exactly: a rebuild from a clean clone changed 25 cells and routed 44 nets where route_fa03d91 changed 30 and routed 54, with the same 31 markers before it and none after, and the same finishing-stage slack to 0.1 ps. The extraction that it repairs on prices only a sample of the nets exactly, which is the likely cause; it was not traced.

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
| `make eco` | The routing ECO: supply via stacks beside the last router markers taken out, limits repaired on extracted wires, the changes routed |
| `make finish` | Fill, wiring and rule checks, final database, DEF and netlist |
| `make gds`, `make views` | The merged GDS and the hand-off views (LEF, Liberty and SDC by mode and corner, netlist, SPEF) |
| `make views-check`, `make views-check-bad` | Reads every view back by the router, the layout viewer and the timer, and shows the read-back failing on spoiled views |
| `make routed-checks` | The sign-off checks that CI runs on the routed block |
| `make equiv-final` | Proves the final netlist equal to the RTL |
| `make scan-shift`, `make reset-xcheck` | Shift through every chain and reset from X on the final netlist |
| `make clock-report`, `make targets` | Clock figures at every corner and the targets that the sign-off command does not measure |
| `make signoff` | Rebuilds from a clean checkout to GDS and runs the whole sign-off and the own scripts (outside CI) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-floorplan-bad` | Shows that the floorplan check fails on each bad case in `tests/cases/` |
| `make early` | Early sign-off of the constraints and taps on the placed design |
| `make equiv-place` | Proves the placed netlist equal to the RTL |

Set `THREADS` for the layout stages (CI uses 8). A layout stage is redone when the content of its inputs changes. `.ci/run` from a clean clone of commit `c36347e` with an empty HOME passed in about 71 minutes on this machine, through the routing ECO (31 markers to 0), the routed sign-off checks (structure, macros, grid, placement, routing, slack) and the equivalence proof of the final netlist.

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
| `scripts/` | The floorplan check, bump sites, clock report, target check, scan chain trace, GDS merge and the GDS read-back |
| `signoff/` | The sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | The specification (`plan.rst`), the port and register behaviour (`interface.rst`), the integration notes and views (`integration.rst`) and the review table |
| `runs/` | The run table and a record of each deciding run |
| `tests/` | Own test inputs (`cases/`) and fixtures |
