# Host failover unit

The host failover unit (`hfu`) sits between the four CXL.mem head ports of a memory-expansion controller and one DDR5 channel's media scheduler. It checks that each head owns the 256 MiB extent it addresses, keeps requests to one line in order across heads with a hazard tracker that all four heads search every cycle, logs every write in a two-bank SRAM log until the media has taken it, and when a head's link drops fences its reads, completes or rolls back its writes and hands its extents in order to a survivor. It is one flat ASAP7 block with 14 SRAM macros, clocked by clk_core at 1.05 GHz, clk_cfg at 525 MHz and clk_mem at 800 MHz, at a tracker depth of 32.

![Routed block](runs/route_final.png)

The block is taken through every stage of the flow at full size: synthesis, scan, floorplan, supply grid, placement, clock trees, repair in both modes, global and detailed routing, repair on extracted wires, fill, the GDS merge and the hand-off views. It is not signed off. Routing does not close at the target utilization: the global route ends at or just above full capacity, and detailed routing leaves from 14,000 to over 100,000 rule markers with shorts, so routing, DRC and LVS fail, and the figures that rest on extracted wires carry that caveat.

RTL freeze: the RTL has been frozen since commit `01d1d3a`. One change after it was made for a report and taken back: commit `5da3a6f` merged each log bank's read beside the bank, because the log macros' read data made a quarter of the horizontal wire (`runs/route_crowding.rst`). Its global route did not close, and the change was reverted in `868d989`, so the RTL is again that of `01d1d3a`. After the freeze, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/README.rst`). Run route_daf448f is the flow of commit `daf448f` at eight threads, the best routed layout so far. Run route_e91fcb6 is the flow of commit `e91fcb6` at eight threads, which `make` rebuilds from the committed files (later commits change only comments, the finishing stage's summary and CI's list of checks); it differs from route_daf448f in the functional constraints' scan_in case analysis and in going on past a global route with overflow. Run layout_49a01e5 is the sign-off command's layout checks on the layout of commit `49a01e5` (merged-read RTL, reverted since), the first run of its power, IR and DRC checks.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained write rate, one line per memory cycle (100%) | 100% (`FIGURE write_rate_pct`, workload run, depth 32); the bench now requires a take in every cycle of its window | bench at `5fb088c` |
| Placed instances, about 85,000 | 130,484 placed instances after routing (124,196 cells, 6,288 taps, no fill), 117,533 after placement, from 94,856 synthesized cells (open); route_e91fcb6: 131,104 after routing, 117,935 after placement | route_daf448f, route_e91fcb6 |
| Utilization 62%, outline about 2:1, head ports north | 62.0% after placement, 64.5% after routing (cells, taps and macros over the core), core 332.3 x 166.6 um (1.99:1), every pin on its edge | route_daf448f |
| Setup at SS with 5% OCV (sign-off command, extracted parasitics) | func: +67.1 ps at SS, +292.1 at TT, +414.0 at FF; shift: +7,265 ps at SS. The slack check passed 36 of 36 items, on the layout with the router's shorts | route_daf448f (`make routed-checks`) |
| Hold in both modes at SS, TT and FF (sign-off command) | func: +34.8 ps at SS, +30.6 at TT, +26.5 at FF; shift: +21.1, +17.2, +10.1 ps | route_daf448f (`make routed-checks`) |
| Hold buffers under 7% of standard-cell area | 2.80% (7,332 buffers, 607.6 of 21,670.2 um2) | route_daf448f (`make targets`) |
| Skew 60 ps, insertion 380 ps, core to cfg insertion 40 ps | routed, at SS: clk_core 357.9 ps largest insertion and 55.6 ps skew, clk_cfg 313.1 / 4.0 ps, clk_mem 337.0 / 22.4 ps, clk_core less clk_cfg +11.8 ps (+8.2 at TT, +6.7 at FF); all met at every corner. clk_tst in shift: 493.2 ps at SS (open), 373.9 at TT, 310.8 at FF | route_daf448f (`make clock-report targets`) |
| SLVT at most 28% of cells | 8.5% after routing (11,039 of 130,470 cells) | route_daf448f |
| Routing on M1 to M7, no overflow, no rule markers | route_daf448f: global route with no overflow, 14,146 markers and 105 wiring faults left (open). route_e91fcb6: global route 3 gcell edges short, 83,401 markers and 192 wiring faults, setup at global route -220 ps, so no repair on extracted wires | route_daf448f, route_e91fcb6 |
| Static IR drop 3% per rail | 5.08% on VDD and 4.89% on VSS, worst at macros, bump sites as sources (open); power check passed 6 of 6 items; both estimates, as the macros' power is the specification's figure | layout_49a01e5 |
| DRC and LVS (sign-off command) | LVS: 1,232 shorts and 1 open from the router (open); DRC had not finished when this README was written | layout_49a01e5 |
| Clock-domain crossings (sign-off command) | 9 of 9 items pass with the configuration's entries | layout_49a01e5 |
| 32 scan chains, each in one domain, shift through every chain | 32 chains, reordered by clock arrival after the tree; shift simulation through all 32 chains (34,007 flops) passed on the routed netlist | route_daf448f (`make scan-shift`) |
| Reset from X leaves no control output unknown | 28 control outputs known after reset on the routed netlist | route_daf448f (`make reset-xcheck`) |
| Coverage 90% of lines and branches | 99.8% of lines, 99.5% of branches (the same on the merged-read RTL) | coverage at `5fb088c`, function_5da3a6f |
| Bench and mutants (sign-off command) | bench 18 of 18 items pass; mutants 28/30 and 18/20, and 29/30 and 18/20 on the merged-read RTL | coverage at `5fb088c`, function_5da3a6f |
| Equivalence of the last netlist to the RTL | EQUIVALENT: the final netlist of route_daf448f (`make equiv-final`), and the routed netlist of route_e71bd70 in the sign-off equiv check | route_daf448f, route_e71bd70 |

The block is flat, so there is no flat timing across a hierarchy to run.

## What is closed and what is open

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* Murphi models of the failover messages and of the tracker pipeline (`make model`, outside CI).
* Reference model and the self-checking testbench with its twelve runs, coverage in CI from RTL freeze on.
* The whole RTL, frozen at `01d1d3a`.
* Constraints for the `func` and `shift` modes. In `func` the scan flops' SI checks are skipped, their D checks in `shift`, and scan_in is held low in `func` as scan_en is. The early sign-off checks (exceptions, constrained, sdc) pass on them (run early_0e7c170).
* The flow through the GDS: scan swap and stitching, floorplan with the log banks' data columns facing the middle, supply grid with an M8 and M9 mesh under 40 um bumps, placement with port buffers, clock trees with SLVT buffers, clk_cfg padded to clk_core, scan chains reordered by clock arrival, clk_tst repeaters to the clock muxes, repair in both modes, global and detailed routing, repair on extracted wires, fill, the GDS merge (`make gds`) and the views (`make views`).
* Own scripts, each seen to fail on bad inputs: floorplan check, bump sites, clock report and target check, scan shift and reset simulations, GDS merge, and the finishing stage's counts of wiring faults, router markers and antenna violations.
* The sign-off command's layout checks on a routed layout (run layout_49a01e5, of the merged-read RTL that was later reverted): size, placement, structure, grid, equiv and crossings pass, the crossings with the configuration's entries.
* The mutant check catches `hfu_hazard.sv:52` with the widened hazard case (run function_5da3a6f).

Open (each with its figure in `signoff/pending`):

* Routing. The global route of this block ends at or just above full capacity: route_daf448f closed with no overflow, and the same RTL and floorplan with the later functional constraints stopped with 3 gcell edges short. Detailed routing leaves 14,146 markers in the best layout (route_daf448f) and over 100,000 where it goes on past an overflow, in the areas that global routing fills to 135-149% of what detailed routing can take. Three further attempts are in `runs/route_crowding.rst`: each log bank merging its own read (global route 28 edges short), the read-tag files stood back from the banks (10 edges short), and routing past the overflow (120,490 markers, -330 ps at global route). Lower density and padding made the crowding behind the tree worse in trials. The sign-off routing, DRC and LVS checks fail on the markers, and every extracted figure carries them. What limits it is the wire demand of the block at 62% utilization, with three horizontal layers for signals.
* Placed instances: 130,484 after routing against about 85,000 (route_daf448f). Two attempts so far (tracker depth at the bottom of its range, one area round). Repair adds about 12,000 buffers and inverters and hold repair 7,332 buffers.
* clk_tst insertion in shift: the tester clock enters on the east edge and reaches the clk_cfg mux 288 um away before the functional tree, so its insertion in shift is 493.2 ps at SS against 380 ps (it meets the limit at TT and FF). Two attempts so far. The functional domains meet it at every corner.
* The whole sign-off run of a final layout in both modes has not given a verdict. The layout checks of layout_49a01e5 failed IR drop (5.08% on VDD, 4.89% on VSS, worst at the macros), LVS, electrical, parasitics and slack (setup -131.5 ps at func SS) on a layout with the router's shorts that was not repaired on extracted wires; its DRC check had not finished.
* Mutant survivors: `hfu_issue.sv:833` and `hfu_rf_128x64.sv:15` are equivalent mutants and `hfu_media.sv:245` needs a media that ignores its credits (reasons in `runs/coverage.rst`). The mutant run that caught `hfu_hazard.sv:52` was on the merged-read RTL, whose hazard tracker and bench are those of the frozen RTL; the check has not been run again on the frozen RTL.
* CI runs the flow through detailed routing, so it takes hours, far over its 30-minute aim. The last CI run failed its early check on the scan inputs, which the functional constraints now hold low; CI with the routing stages has not passed from a clean clone.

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
