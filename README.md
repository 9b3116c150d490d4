# Host failover unit

The host failover unit (`hfu`) sits between the four CXL.mem head ports of a memory-expansion controller and one DDR5 channel's media scheduler. It checks that each head owns the 256 MiB extent it addresses, keeps requests to one line in order across heads with a hazard tracker that all four heads search every cycle, logs every write in a two-bank SRAM log until the media has taken it, and when a head's link drops fences its reads, completes or rolls back its writes and hands its extents in order to a survivor. It is one flat ASAP7 block with 14 SRAM macros, clocked by clk_core at 1.05 GHz, clk_cfg at 525 MHz and clk_mem at 800 MHz, at a tracker depth of 32.

![Routed block](runs/route_final.png)

The block is taken through every stage of the flow at full size: synthesis, scan, floorplan, supply grid, placement, clock trees, repair in both modes, global and detailed routing, repair on extracted wires, fill, the GDS merge and the hand-off views. It is not signed off. Detailed routing leaves 37 rule markers, most of them in the rows behind the middle of the head ports (no wiring faults), which the sign-off routing, LVS and DRC checks fail, and 27 pins are over the slew limit. Setup and hold in both modes at every corner and the 3% IR-drop limit are met, and the other checks of the whole sign-off run passed or had not finished, as the tables below say.

RTL freeze: the RTL has been frozen since commit `01d1d3a`. One change after it was made for a report and taken back: commit `5da3a6f` merged each log bank's read beside the bank, because the log macros' read data made a quarter of the horizontal wire (`runs/route_crowding.rst`). Its global route did not close, and the change was reverted in `868d989`, so the RTL is again that of `01d1d3a`. After the freeze, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/README.rst`). Run route_98747e9 is the flow of commit `98747e9` at eight threads, which `make` rebuilds from the committed files, and layout_98747e9 is the sign-off command's layout checks on it. Run route_80d754f is the flow of commit `80d754f`, which differs from it only in the placement blockage behind the middle of the head ports, and full_80d754f is the whole sign-off run on that layout in both modes at SS, TT and FF.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained write rate, one line per memory cycle (100%) | 100% (`FIGURE write_rate_pct`, workload run, depth 32) | function_b7260d7 |
| Placed instances, about 85,000 | 130,756 after routing without fill (open; 132,865 in route_80d754f), from 94,856 synthesized cells | route_98747e9 (`make targets`) |
| Utilization 62%, outline about 2:1, head ports north | 62.1% after routing (cells, taps and macros over the core), core 338.9 x 169.6 um (2.00:1), die 343.2 x 173.9 um, every pin on its edge | route_98747e9 (`make targets`) |
| Setup at SS with 5% OCV (sign-off command, extracted parasitics) | func: +115.5 ps at SS, +330.2 at TT, +435.3 at FF; shift: +7,416.6 ps at SS; every slack item passed (full_80d754f: +118.0, +328.3, +436.6 ps) | layout_98747e9, full_80d754f |
| Hold in both modes at SS, TT and FF (sign-off command) | func: +25.7 ps at SS, +24.3 at TT, +21.1 at FF; shift: +37.4, +23.9, +14.6 ps (full_80d754f: func +30.3, +26.8, +24.0; shift +26.3, +21.3, +12.6 ps) | layout_98747e9, full_80d754f |
| Hold buffers under 7% of standard-cell area | 2.83% (7,450 buffers, 612.5 of 21,662.7 um2) | route_98747e9 (`make targets`) |
| Skew 60 ps, insertion 380 ps, core to cfg insertion 40 ps | routed, at SS: clk_core 368.1 ps largest insertion and 44.9 ps skew, clk_cfg 350.2 / 7.5 ps, clk_mem 316.0 / 26.8 ps, clk_core less clk_cfg +2.8 ps (-1.0 at TT, -2.5 at FF); all met at every corner. clk_tst in shift: 488.2 ps at SS (open), 372.0 at TT, 313.6 at FF | route_98747e9 (`make clock-report targets`) |
| SLVT at most 28% of cells | 6.5% after routing (8,544 of 130,742 cells) | route_98747e9 |
| Routing on M1 to M7, no overflow, no rule markers | global route with no overflow; 37 router markers, no wiring faults and no antenna violations after detailed routing (open); 137 markers in route_80d754f, 14,146 in the best layout before the grid and outline changes | route_98747e9, route_80d754f |
| Static IR drop 3% per rail | 1.62% on VDD (11.3 mV) and 2.08% on VSS (14.6 mV), bump sites as sources; power check passed 6 of 6 items; both estimates, as the macros' power is Liberty's and the specification's figure | full_80d754f |
| DRC and LVS (sign-off command) | LVS: 12 shorts from the router's markers, no opens (open; 45 shorts in full_80d754f). DRC: 18 M4.S.2 spacing markers at the router's markers on the 126 of 630 windows that the deck ran, no other class beyond a stock block's (open; full_80d754f, not run on route_98747e9) | layout_98747e9, full_80d754f |
| Slew, capacitance and fanout (sign-off command) | 27 pins over the slew limit at SS and 6 at TT, the worst two scan_en buffer inputs at 0.504 ns against 0.32 ns (open); no capacitance miss. One pin (0.411 ns) in full_80d754f | layout_98747e9, full_80d754f |
| Clock-domain crossings (sign-off command) | 9 of 9 items pass with the configuration's entries | full_80d754f |
| 32 scan chains, each in one domain, shift through every chain | 32 chains, reordered by clock arrival after the tree; shift simulation through all 32 chains passed on the routed netlist | route_98747e9 and route_80d754f (`make scan-shift`) |
| Reset from X leaves no control output unknown | 28 control outputs known after reset on the routed netlist | route_98747e9 and route_80d754f (`make reset-xcheck`) |
| Coverage 90% of lines and branches | 99.8% of lines, 99.5% of branches | function_b7260d7 |
| Bench and mutants (sign-off command) | bench 18 of 18 items pass; mutants 29/30 and 18/20 caught | function_b7260d7 |
| Equivalence of the last netlist to the RTL | EQUIVALENT: the final netlist of route_98747e9 (`make equiv`); the sign-off equiv and rtl checks passed 6 of 6 items each on route_80d754f | route_98747e9, full_80d754f |

The block is flat, so there is no flat timing across a hierarchy to run.

## What is closed and what is open

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* Murphi models of the failover messages and of the tracker pipeline (`make model`, outside CI).
* Reference model and the self-checking testbench with its twelve runs, coverage in CI from RTL freeze on.
* The whole RTL, frozen at `01d1d3a`.
* Constraints for the `func` and `shift` modes. The early sign-off checks (exceptions, constrained, sdc) pass on them (run early_80d754f).
* The flow through the GDS: scan swap and stitching, floorplan with the log banks' data columns facing the middle, supply grid with M5 and M6 straps at 10.8 um, denser straps over the macros, M7 risers every 20 um and an M8 and M9 mesh under 40 um bumps, placement with port buffers and a partial blockage behind the middle of the head ports, clock trees with SLVT buffers, clk_cfg padded to clk_core, scan chains reordered by clock arrival, clk_tst repeaters to the clock muxes, repair in both modes, two rounds of repair at global route, detailed routing, repair on extracted wires, fill, the GDS merge (`make gds`) and the views (`make views`).
* Setup and hold in both modes at every corner, static IR drop, power, equivalence, crossings, structure, placement, grid, macros, parasitics and corners in the whole sign-off run full_80d754f.
* Own scripts, each seen to fail on bad inputs: floorplan check, bump sites, clock report and target check, scan shift and reset simulations, GDS merge, and the finishing stage's counts of wiring faults, router markers and antenna violations.

Open (each with its figure in `signoff/pending`):

* Routing: 37 router markers after detailed routing (route_98747e9), and 12 LVS shorts from them. The supply grid, the outline, a second repair round at global route and a partial blockage took the markers from 14,146 to 37 (`runs/route_capacity.rst`). Three routing ECOs on the routed database (rerouting the marked nets, padding the cells around the markers, routing on from the wires that were left) did not lower them. What limits it is the wire demand behind the middle of the head ports at 62% utilization, with three horizontal signal layers.
* DRC: 18 M4.S.2 spacing markers where the router left its markers (full_80d754f, on the 126 of 630 windows that the deck ran); the DRC check was not run on route_98747e9.
* Electrical: 27 pins over the slew limit at SS, the worst the inputs of two scan_en buffers at 0.504 ns against 0.32 ns (layout_98747e9; one pin in full_80d754f). The repair on extracted wires was undone because its changes did not route, and no electrical ECO was tried.
* Placed instances: 130,756 after routing against about 85,000 (route_98747e9). Two attempts so far (tracker depth at the bottom of its range, one area round). Repair adds about 12,000 buffers and inverters and hold repair about 7,500 buffers.
* clk_tst insertion in shift: the tester clock enters on the east edge and reaches the clk_cfg mux 288 um away before the functional tree, so its insertion in shift is 488.2 ps at SS against 380 ps (461.4 ps in route_80d754f) (it meets the limit at TT and FF). Two attempts so far. The functional domains meet it at every corner.
* Mutant survivors: `hfu_issue.sv:833` and `hfu_rf_128x64.sv:15` are equivalent mutants and `hfu_media.sv:245` needs a media that ignores its credits (reasons in `runs/coverage.rst`).
* The whole sign-off run full_80d754f had not finished its constraint audit (sdc, constrained, exceptions) and its clocks, levels, goals, faults and record checks when this README was written; the early run passed the three constraint checks on the placement (early_80d754f). The layout of the committed flow (route_98747e9) had only the layout checks of layout_98747e9, and `make signoff` has not been run end to end.
* CI runs the flow through detailed routing, so it takes hours, far over its 30-minute aim, and it has not yet passed from a clean clone with the routing stages.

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
