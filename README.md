# Host failover unit

The host failover unit (`hfu`) sits between the four CXL.mem head ports of a memory-expansion controller and one DDR5 channel's media scheduler. It checks that each head owns the 256 MiB extent it addresses, keeps requests to one line in order across heads with a hazard tracker that all four heads search every cycle, logs every write in a two-bank SRAM log until the media has taken it, and when a head's link drops fences its reads, completes or rolls back its writes and hands its extents in order to a survivor. It is one flat ASAP7 block with 14 SRAM macros, clocked by clk_core at 1.05 GHz, clk_cfg at 525 MHz and clk_mem at 800 MHz, at a tracker depth of 32.

![Routed block](runs/route_final.png)

The block is taken through every stage of the flow at full size: synthesis, scan, floorplan, supply grid, placement, clock trees, repair in both modes, global and detailed routing, repair on extracted wires, a routing ECO, fill, the GDS merge and the hand-off views. It is not signed off. The current layout is route_7a38128, the flow of commit `7a38128` at eight threads, with the RTL fixes of review cases R4 to R6, the four clock pins together at the middle of the north edge and the designed supply band behind the head ports (`runs/closure.rst`). On it, run closure_7a38128 of the sign-off command passed 23 checks, among them slack in both modes at every corner, routing, LVS, DRC, electrical, IR drop and power, and failed one: the goal of at most 60,000 um2 of die, which the layout misses at 61,228 um2, because the floorplan still sized the core from the synthesized cell area and the RTL fixes grew it Every target of the own scripts is met on it. The floorplan now keeps the core fixed at RTL freeze (commit `5862e6e`), and `make` rebuilds that layout, route_5862e6e: its die is 343.224 x 173.880 um (59,679.8 um2), its route stage ends with no router marker, the routing ECO takes nothing out, the finishing stage reads +14.5 ps of setup at SS and +17.3 ps of hold at FF, and the own targets are met on it too (utilization 63.6%, clk_tst 331.1 ps at SS in shift). The sign-off command has not yet been run on route_5862e6e, so the figures of the sign-off checks below are those of route_7a38128. The four checks that rest on the constraint audit (sdc, constrained, exceptions, clocks) have not been run on this layout, because the audit of the routed block took 11,414 s on the last one, so there is no whole-run verdict yet.

RTL freeze: the RTL was frozen at commit `01d1d3a`. One change after it was made for a report and taken back (commit `5da3a6f`, reverted in `868d989`, `runs/route_crowding.rst`). Five changes followed review cases of the plan (`doc/design_review.rst`), each with a directed test that failed before it (`runs/review_cases.rst`):

| Commit | Change | Reason |
|---|---|---|
| `40bfcbc` | A read response waits for its head's DRS queue only while that queue sends, is discarded after four stalled cycles and is replayed once into a reserved DRS line | R4, C1, C2: one head's DRS back-pressure stopped every head |
| `60e4f65` | A replay's reserved line and its sent state are derived from the replay mark, the request queue and the fetch | Removes 1,024 flops that the first version of the replay state added |
| `380cfd9` | Each head takes its Req and RwD into C1 in the order of their handshakes, RwD first on a tie | R5: a read could overtake an older write of its own head |
| `ade36b7` | The intake order queue is updated from registers, one cycle behind C1 | Keeps the order queue out of the hazard loop (-56 ps in synthesis before it) |
| `06bf59a` | A FIFO flush starts only after the previous acknowledge has fallen, and a side clears its pointers on the acknowledge of its own request | R6: a one-sided reset could make the far side deliver a taken entry again |

After these, an RTL change still needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/README.rst`). route_7a38128 is the flow of commit `7a38128` at eight threads. Commit `5862e6e` then fixed the core at the outline of the freeze, and `make` now rebuilds route_5862e6e (flow of `5862e6e` at eight threads), on which only the flow's own figures and the die exist so far (`runs/closure.rst`). closure_7a38128 is `signoff run signoff/hfu.toml --only` with every check but sdc, constrained, exceptions and clocks, `-j 5`, on that layout in both modes at SS, TT and FF. cases_c14c192 is the sign-off bench check on the RTL with the review fixes.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained write rate, one line per memory cycle (100%) | 100% (`FIGURE write_rate_pct`, workload run, depth 32) | closure_7a38128 |
| Partial writes at depth 32 (no target) | 20.8% of clk_mem cycles take a partial write in the workload's window (`FIGURE partial_write_rate_pct`) | cases_c14c192 |
| Placed instances: the requirements' estimate about 85,000; the plan's figure 131,000, held within 10% | 137,191 after routing without fill, from 101,746 synthesized cells (the plan's table by unit in `doc/plan.rst`, section Size, is of the first full pass: 130,940 from 94,856) | route_7a38128 (`make targets`) |
| Die area at most 60,000 um2 (goal) | 59,679.8 um2 (343.224 x 173.880 um) on route_5862e6e, by its DEF; the goal check of closure_7a38128 failed at 61,228 um2 on route_7a38128, whose floorplan still sized the core from the cell area that the RTL fixes grew | route_5862e6e, closure_7a38128 |
| Utilization 62%, outline about 2:1, head ports north | 61.8% after routing (cells, taps and macros over the core), 1.99:1, die 343.2 x 173.9 um, every pin on its edge | route_7a38128 (`make targets`) |
| Setup at SS with 5% OCV (sign-off command, extracted parasitics) | func: +28.0 ps at SS, +119.2 at TT, +155.2 at FF; shift: +7,377.6 ps at SS, +7,512.4 at TT, +7,598.4 at FF; slack check 36 of 36 items | closure_7a38128 |
| Hold in both modes at SS, TT and FF (sign-off command) | func: +20.1 ps at SS, +19.6 at TT, +17.4 at FF; shift: +19.4, +12.1, +5.7 ps | closure_7a38128 |
| Hold buffers under 7% of standard-cell area | 2.54% (7,119 buffers, 569.6 of 22,418.0 um2) | route_7a38128 (`make targets`) |
| Skew 60 ps, insertion 380 ps, core to cfg insertion 40 ps, every clock in every mode at SS, TT and FF | at SS: clk_core 353.2 ps largest insertion and 44.7 ps skew, clk_cfg 326.8 / 4.0 ps, clk_mem 333.8 / 18.3 ps, clk_tst in shift 339.1 / 44.7 ps (466.9 ps on route_fa03d91); clk_core less clk_cfg +5.5 ps (-3.2 at TT, -7.9 at FF); all met at every corner | route_7a38128 (`make clock-report targets`) |
| SLVT at most 28% of cells | 4.6% after routing (6,289 of 137,177 cells) | route_7a38128 (`make targets`) |
| Routing on M1 to M7, no overflow, no rule markers | global route with no gcell edge short after repair; no router marker at the end of the route stage, so the routing ECO took nothing out; no wiring fault, no antenna violation; the sign-off routing check passed 6 of 6 items | route_7a38128, closure_7a38128 |
| Static IR drop 3% per rail at SS | 2.70% worst (17.0 mV, on VDD), 2.21% on VSS (13.9 mV), bump sites as sources; power 111.6 mW at SS on the workload, of which 89.3 mW in the macros; both estimates, as the macros' power is Liberty's and the specification's figure. The bump sites that this run read lacked 27 VDD points of the top bump row, which the floorplan with the band gives; the file is regenerated (commit `51efc31`), and run ir_7a38128 on it read the same drop on both rails | closure_7a38128 |
| DRC and LVS (sign-off command) | LVS 7 of 7 items; DRC no violation beyond the rules that stock blocks break | closure_7a38128 |
| Slew, capacitance and fanout (sign-off command) | electrical 13 of 13 items | closure_7a38128 |
| Constraints (sign-off command) | not run on route_7a38128; on route_fa03d91 sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 and clocks 16 of 16 with `patience = 3` | audit_fa03d91 |
| Clock-domain crossings (sign-off command) | 9 of 9 items pass with the configuration's entries | closure_7a38128 |
| 32 scan chains, each in one domain, shift through every chain | shift simulation through all 32 chains passed on the routed netlist | route_7a38128 (`make scan-shift`) |
| Reset from X leaves no control output unknown | 28 control outputs known after reset on the routed netlist | route_7a38128 (`make reset-xcheck`) |
| One-sided FIFO resets on a synchronizer with random latency | 512 resets a seed at every pointer value, three seeds, and the top-level reset runs | cases_c14c192 (`make fifo-reset`) |
| Coverage 90% of lines and branches | 99.8% of lines, 99.6% of branches | closure_7a38128 |
| Bench and mutants (sign-off command) | bench 18 of 18 items; mutants 93.3% of 30 and 90% of 20 in control logic caught | closure_7a38128 |
| Equivalence of the last netlist to the RTL | EQUIVALENT: the final netlist of route_7a38128 (`make equiv-final`); the sign-off equiv and rtl checks passed 6 of 6 items each, gatesim 24 of 24 | route_7a38128, closure_7a38128 |

The block is flat, so there is no flat timing across a hierarchy to run.

## What is closed and what is open

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`), the review table with R4 to R6 and C1 to C5 (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* Murphi models of the failover messages and of the tracker pipeline, with the response replay and the intake order (`make model`, outside CI; both pass, and `make model-faults` catches all eight planted faults).
* Reference model and the self-checking testbench with its twelve runs, with the directed cases of R4 to R6 and C1 and C2 (`runs/review_cases.rst`), the media credit rule checked in every run, and the FIFO reset sweep (`make fifo-reset`).
* Constraints for the `func` and `shift` modes.
* The flow through the GDS: scan swap and stitching, floorplan with the log banks' data columns facing the middle and the halves of each column 1.08 um apart, the four clock pins together at the middle of the north edge with each clock mux beside its pin, supply grid with M5 and M6 straps at 10.8 um and a band behind the head ports where every second strap pair joins the rails, denser straps over the macros, M7 risers every 20 um and an M8 and M9 mesh under 40 um bumps, placement with port buffers and a partial blockage behind the middle of the head ports, clock trees with SLVT buffers, clk_cfg padded to clk_core, scan chains reordered by clock arrival, repair in both modes, detailed routing and repair on extracted wires that no time limit decides (`runs/eco_repeat.rst`), the routing ECO, fill, the GDS merge (`make gds`) and the hand-off views (`make views`, read back by `make views-check`; `doc/integration.rst` lists them).
* The size as a fixed figure of the plan, held by the target check.
* Own scripts, each seen to fail on bad inputs: floorplan check, bump sites, clock report and target check, scan shift and reset simulations, GDS merge, view read-back, and the finishing stage's counts of wiring faults, router markers and antenna violations.

Open:

* The sign-off command on route_5862e6e, the layout with the outline of the freeze that `make` now rebuilds: none of its checks has run on it yet, and the goal check last failed on route_7a38128 (61,228 um2).
* The constraint audit (sdc, constrained, exceptions, clocks) on route_7a38128, and with it one whole sign-off run with `patience = 3` for one verdict over all checks. The audit alone took 11,414 s on route_fa03d91.
* `make signoff` from a clean checkout and the release have not been run.
* Mutant survivors `hfu_issue.sv:833` and `hfu_rf_128x64.sv:15` are argued unobservable but not proved: the equivalence checker finds each change at the outputs of its own module and gave no answer at the top within its budget (`make mutant-equiv`, `runs/coverage.rst`). `hfu_media.sv:245` is answered by the bench's credit monitor, which fired on a media model that ignores its credits.
* The plan's table by unit is of the first full pass; the RTL fixes added about 6,900 synthesized cells, which the 10% band holds.
* Weaknesses found and listed: after a stall, a head whose replays hold both DRS lines counts as stalled with ready high, so its next responses are also replayed, and only two replays a head are out at the media at a time (30 replays took 2,650 ns in the bench); random DRS ready gaps of four cycles or more now cost replays (the backpressure run's 40% ready phase took 2,172 ns against 850 ns); a host that holds NDR ready low also holds its own later reads; a reset is asserted through the synchronizer, so a head port keeps its ready for two or three cycles after the pin falls; the bench's `hazard` run fails with one seed of the random-latency synchronizer model ("line 10400120 holds version 0 of 1"), with the old and the new FIFO alike, and this was not traced.

## How to build and test

The test command, which `.ci/run` calls, is:

    make ci

| Command | What it does |
|---|---|
| `make lint` | Lints the RTL with the macro and clock-gate models |
| `make function` | Runs the sign-off command's RTL checks: lock, design, bench and mutants |
| `make model` | Runs the two Murphi models (outside CI) |
| `make fifo-reset` | Resets one side of an asynchronous FIFO at every pointer value, and runs the bench's reset runs, on the random-latency synchronizer model |
| `make bench-run BENCH_ARGS='+test=hazard'` | One bench run in the simulator, for development |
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
| `make mutant-equiv-survivors`, `make mutant-equiv-observable` | Tries to prove two mutant survivors equal to the RTL, and an observable mutant for contrast |
| `make size-table` | Writes the plan's size table by unit from a synthesized netlist and a routed DEF |

Set `THREADS` for the layout stages (CI uses 8). A layout stage is redone when the content of its inputs changes. `.ci/run` from a clean clone with an empty HOME ran on this machine at commit `fd5de91` through the sign-off command's RTL checks, `make fifo-reset`, synthesis, placement and the floorplan check, and stopped at the bump-site check, because `signoff/hfu_bumps.toml` had not been regenerated for the floorplan with the band; commit `51efc31` regenerates it. A second clean clone at `51efc31` passed the bump-site check and ran on through the early sign-off, the clock trees, routing (no marker) and the routing ECO (nothing taken out) into the finishing stage; its routed checks and the equivalence proof had not ended when these figures were written, and commit `5862e6e` (the fixed outline) has not been run through CI on this machine.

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
