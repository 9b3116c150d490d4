# Host failover unit

The host failover unit (`hfu`) sits between the four CXL.mem head ports of a memory-expansion controller and one DDR5 channel's media scheduler. It checks that each head owns the 256 MiB extent it addresses, keeps requests to one line in order across heads with a hazard tracker that all four heads search every cycle, logs every write in a two-bank SRAM log until the media has taken it, and when a head's link drops fences its reads, completes or rolls back its writes and hands its extents in order to a survivor. It is one flat ASAP7 block with 14 SRAM macros, clocked by clk_core at 1.05 GHz, clk_cfg at 525 MHz and clk_mem at 800 MHz, at a tracker depth of 32.

![Routed block](runs/route_final.png)

The block is taken through every stage of the flow at full size: synthesis, scan, floorplan, supply grid, placement, clock trees, repair in both modes, global and detailed routing, repair on extracted wires, a routing ECO, fill, the GDS merge and the hand-off views. It is signed off: the whole sign-off run full_50135a2 on layout route_95a6302 ended in SIGNOFF PASS, with 28 checks passed and six that had nothing to judge (`runs/signoff_50135a2.rst`). route_95a6302 is the flow of commit `95a6302` at eight threads, with the fixes of the failover drain and the unowned owner nibble (commit `e3e398a`, `runs/failover_drain.rst`) and with clock gates split by the location of their registers (`runs/clock_gates.rst`). `make` rebuilds it. Its die is 343.224 x 173.880 um (59,679.8 um2), its route stage ends with no router marker, the routing ECO takes nothing out, and every own target is met on it. The testbench then gained DRS stall rounds over every read tag (commit `379a477`), and the whole run full_04db0e6 at commit `04db0e6` with that testbench passed too, with the same figures and one more mutant caught.

RTL freeze: the RTL was frozen at commit `01d1d3a`. One change after it was made for a report and taken back (commit `5da3a6f`, reverted in `868d989`, `runs/route_crowding.rst`). Five changes followed review cases of the plan (`doc/design_review.rst`, `runs/review_cases.rst`), and one followed defects found at the ports (`runs/failover_drain.rst`), each with a directed test that failed before it:

| Commit | Change | Reason |
|---|---|---|
| `40bfcbc` | A read response waits for its head's DRS queue only while that queue sends, is discarded after four stalled cycles and is replayed once into a reserved DRS line | R4, C1, C2: one head's DRS back-pressure stopped every head |
| `60e4f65` | A replay's reserved line and its sent state are derived from the replay mark, the request queue and the fetch | Removes 1,024 flops that the first version of the replay state added |
| `380cfd9` | Each head takes its Req and RwD into C1 in the order of their handshakes, RwD first on a tie | R5: a read could overtake an older write of its own head |
| `ade36b7` | The intake order queue is updated from registers, one cycle behind C1 | Keeps the order queue out of the hazard loop (-56 ps in synthesis before it) |
| `06bf59a` | A FIFO flush starts only after the previous acknowledge has fallen, and a side clears its pointers on the acknowledge of its own request | R6: a one-sided reset could make the far side deliver a taken entry again |
| `e3e398a` | Events that meet the classification cycle of a fenced head's writes are judged on the new classification, and a handover that no head can take writes owner zero | A pre-image response in that cycle left a dropped write's tracker entry held for ever, so the failover never finished; a memory reset in that cycle could send a rolled-back line again; the unowned nibble held the survivor's number |

After these, an RTL change still needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`, table in `runs/README.rst`). route_95a6302 is the flow of commit `95a6302` at eight threads, measured by `make targets`, `make clock-report` and the finishing stage. full_50135a2 is the whole sign-off run on route_95a6302 (`signoff run signoff/hfu.toml --record -j 12` at commit `50135a2`, SIGNOFF PASS), and full_04db0e6 the same run at commit `04db0e6`, with the testbench of commit `379a477` (SIGNOFF PASS, every figure equal but the mutants). cases_after is the set of directed cases on the fixed RTL (`runs/failover_drain.rst`).

| Target (specification) | Result | Run |
|---|---|---|
| Sustained write rate, one line per memory cycle (100%) | 100% (`FIGURE write_rate_pct`, workload run, depth 32); the bench check passed 18 of 18 items and the goals check 2 of 2 (write rate and die area) | full_50135a2 |
| Partial writes at depth 32 (no target) | 20.8% of clk_mem cycles take a partial write in the workload's window (`FIGURE partial_write_rate_pct`) | full_50135a2 |
| Placed instances: the requirements' estimate about 85,000; the plan's figure 131,000, held within 10% | 139,069 after routing without fill (the plan's table by unit in `doc/plan.rst`, section Size, is of the first full pass: 130,940 from 94,856 synthesized cells) | route_95a6302 |
| Die area at most 60,000 um2 (goal) | 59,679.8 um2 (343.224 x 173.880 um) | route_95a6302 |
| Utilization 62%, outline about 2:1, head ports north | 63.8% after routing (cells, taps and macros over the core), core 338.9 x 169.6 um (2.00:1), every pin on its edge | route_95a6302 |
| Setup at SS with 5% OCV (sign-off command, extracted parasitics) | func: +47.5 ps at SS, +137.2 at TT, +184.4 at FF; shift: +7,327.5, +7,493.8, +7,602.3 ps; slack check 36 of 36 items | full_50135a2 |
| Hold in both modes at SS, TT and FF (sign-off command) | func: +25.3 ps at SS, +20.1 at TT, +14.2 at FF; shift: +18.8, +11.9, +5.4 ps | full_50135a2 |
| Hold buffers under 7% of standard-cell area | 2.57% (7,146 buffers, 582.0 of 22,640.4 um2) | route_95a6302 |
| Skew 60 ps, insertion 380 ps, core to cfg insertion 40 ps, every clock in every mode at SS, TT and FF | at SS: clk_core 348.0 ps largest insertion and 45.0 ps skew, clk_cfg 317.6 / 6.0 ps, clk_mem 320.3 / 21.5 ps, clk_tst in shift 335.8 / 45.0 ps; clk_core less clk_cfg +10.8 ps (-0.3 at TT, -5.5 at FF); all met at every corner | route_95a6302 |
| SLVT at most 28% of cells | 9.5% (13,204 of 139,055 cells) | route_95a6302 |
| Routing on M1 to M7, no overflow, no rule markers | global route with no gcell edge short; no router marker at the end of the route stage, so the routing ECO took nothing out; no wiring fault, no antenna violation; the sign-off routing check passed 6 of 6 items | route_95a6302, full_50135a2 |
| Static IR drop 3% per rail at SS | 2.82% worst (17.8 mV, on VSS), 2.42% on VDD (15.3 mV), bump sites as sources; power 112.9 mW at SS on the workload, of which 89.3 mW in the macros (their Liberty power plus the planned 30 mW), an estimate, as the macros have no power views of their own | full_50135a2 |
| DRC and LVS (sign-off command) | LVS 7 of 7 items; DRC no violation beyond the 14 rules that stock blocks break, on 126 windows | full_50135a2 |
| Slew, capacitance and fanout (sign-off command) | electrical 13 of 13 items | full_50135a2 |
| Constraints (sign-off command) | sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 and clocks 16 of 16 items | full_50135a2 |
| Clock-domain crossings (sign-off command) | 9 of 9 items | full_50135a2 |
| 32 scan chains, each in one domain, shift through every chain | shift simulation through all 32 chains passed on the routed netlist | route_95a6302 (`make scan-shift`) |
| Reset from X leaves no control output unknown | 28 control outputs known after reset on the routed netlist | route_95a6302 (`make reset-xcheck`) |
| Hand-off views read back | every view read back; the timing models within 0.9 ps of the block's own timing at the sample ports; the numeric constraints name route_95a6302 | route_95a6302 (`make views VIEWS_LAYOUT=route_95a6302`, `make views-check`) |
| One-sided FIFO resets on a synchronizer with random latency | 512 resets a seed at every pointer value, three seeds, and the top-level reset runs: 9 runs passed | cases_after (`make fifo-reset`) |
| Failover drain and unowned extents | link-down swept against the pre-image response and against a memory reset, and every unowned extent read back as zero: failed before the fix, passed after | cases_before, cases_after |
| Coverage 90% of lines and branches | 99.8% of lines and 99.6% of branches, coverage check 3 of 3 items; two points left uncovered (`hfu_issue.sv:645`, `hfu_sequencer.sv:191`) | full_50135a2, full_04db0e6 |
| Bench and mutants (sign-off command) | bench 18 of 18 items, gatesim 24 of 24; mutants 29 of 30 and 18 of 20 in control logic caught; with the testbench of `379a477`, bench 18 of 18, gatesim 24 of 24 and mutants 29 of 30 and 19 of 20 | full_50135a2, full_04db0e6 |
| Equivalence of the last netlist to the RTL | EQUIVALENT: the final netlist, with each of the 50 clock gate copies checked against its original and merged into it, because the proof pairs no copy (`make equiv-final`, `runs/clock_gates.rst`); the sign-off equiv and rtl checks passed 6 of 6 items each | route_95a6302, full_50135a2 |

The block is flat, so there is no flat timing across a hierarchy to run.

## What is closed and what is open

Closed:

* Sign-off: the whole runs full_50135a2 and full_04db0e6 on route_95a6302, both SIGNOFF PASS (`runs/signoff_50135a2.rst`, `runs/signoff.csv`).
* Specification (`doc/plan.rst`, `doc/interface.rst`), the review table with R4 to R6 and C1 to C5 (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`), whose figures are generated from the views of route_95a6302 and from run full_50135a2.
* Murphi models of the failover messages and of the tracker pipeline, with the response replay and the intake order (`make model`, outside CI; both pass, and `make model-faults` catches all eight planted faults).
* Reference model and the self-checking testbench with its twelve runs, with the directed cases of R4 to R6 and C1 and C2 (`runs/review_cases.rst`), the link-down sweeps against a pre-image response and a memory reset and the read-back of unowned extents (`runs/failover_drain.rst`), DRS stall rounds on every head that hold all 128 read tags with dropped reads, the media credit rule checked in every run, and the FIFO reset sweep (`make fifo-reset`).
* Constraints for the `func` and `shift` modes.
* The flow through the GDS: scan swap and stitching, floorplan with the log banks' data columns facing the middle and the halves of each column 1.08 um apart, the four clock pins together at the middle of the north edge with each clock mux beside its pin, supply grid with M5 and M6 straps at 10.8 um and a band behind the head ports where every second strap pair joins the rails, denser straps over the macros, M7 risers every 20 um and an M8 and M9 mesh under 40 um bumps, placement with port buffers and a partial blockage behind the middle of the head ports, clock gates split by the location of their registers and clock trees of SLVT buffers, clk_cfg padded to clk_core, scan chains reordered by clock arrival, repair in both modes, detailed routing and repair on extracted wires that no time limit decides (`runs/eco_repeat.rst`), the routing ECO, fill, the GDS merge (`make gds`) and the hand-off views (`make views`, read back by `make views-check`; `doc/integration.rst` lists them).
* The size as a fixed figure of the plan, held by the target check.
* Own scripts, each seen to fail on bad inputs: the integration notes' figures from the views (`make integration-figures`), floorplan check, bump sites, clock report and target check, scan shift and reset simulations, GDS merge, view read-back, and the finishing stage's counts of wiring faults, router markers and antenna violations.

Open:

* `make signoff` from a clean checkout and the release have not been run.
* Mutant survivors `hfu_issue.sv:843` (line 833 before commit `e3e398a`) and `hfu_rf_128x64.sv:15` are argued unobservable but not proved: the equivalence checker finds each change at the outputs of its own module and gave no answer at the top within its budget (`make mutant-equiv`, `runs/coverage.rst`). `hfu_media.sv:245` is answered by the bench's credit monitor, which fired on a media model that ignores its credits.
* The mutant `hfu_readtag.sv:253`, which leaves read tag 35 of head 1 without its replay mark, survived the testbench of `50135a2` and is caught by the stall rounds of `379a477` (runs bench_379a477 and full_04db0e6). The C2 round of `fence` also holds all 128 tags, but it counts only the replays sent in all, so it did not catch that mutant. In the stall rounds the 128 replays meet a 16-cycle media round trip only, the two reads that wait for a tag may take one or two media reads (so a needless replay of them is not caught), and the start of a stall is not timed, only responses that meet a head stalled long past the limit.
* The plan's table by unit is of the first full pass; synthesis now gives 101,440 standard cells against 94,856 then, which the 10% band holds.
* Weaknesses found and listed: after a stall, a head whose replays hold both DRS lines counts as stalled with ready high, so its next responses are also replayed, and only two replays a head are out at the media at a time (30 replays took 2,650 ns in the bench); random DRS ready gaps of four cycles or more now cost replays (the backpressure run's 40% ready phase took 2,172 ns against 850 ns); a host that holds NDR ready low also holds its own later reads; a reset is asserted through the synchronizer, so a head port can still transfer at the first three edges of its clock after the pin falls, or at four when the first stage resolves late.
* Listed misses of the bench on the random-latency synchronizer model, outside CI and sign-off: the `fence` run fails with "C2: no replay of head 0 reached the media" at skew 500 ps with seeds 1 and 2 and at skew 900 ps with seed 1, before and after the bench's clk_mem fix, because the case assumes that no read response is still inside the unit when DRS ready rises (`runs/failover_drain.rst`). The `hazard` failure that this list held before was the bench's race on the media takes, and with the takes driven from the clk_mem process all 16 seeds pass at both skews.
* The memory-reset half of the classification fix, which frees a write dropped in the reset's last cycle, has no case that fails at the ports without it, and the pre-image sweep covers one phase between clk_core and clk_mem.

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
| `make equiv-final`, `make equiv-final-bad` | Proves the final netlist equal to the RTL after checking each clock gate copy against its original and merging it into it; shows that check refusing a bad copy |
| `make scan-shift`, `make reset-xcheck` | Shift through every chain and reset from X on the final netlist |
| `make clock-report`, `make targets` | Clock figures at every corner and the targets that the sign-off command does not measure |
| `make signoff` | Rebuilds from a clean checkout to GDS and runs the whole sign-off and the own scripts (outside CI) |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-floorplan-bad` | Shows that the floorplan check fails on each bad case in `tests/cases/` |
| `make early` | Early sign-off of the constraints and taps on the placed design |
| `make equiv-place` | Proves the placed netlist equal to the RTL |
| `make mutant-equiv-survivors`, `make mutant-equiv-observable` | Tries to prove two mutant survivors equal to the RTL, and an observable mutant for contrast |
| `make size-table` | Writes the plan's size table by unit from a synthesized netlist and a routed DEF |
| `make integration-figures INTEGRATION_LAYOUT=route_X INTEGRATION_VIEWS_RUN=views_X INTEGRATION_SIGNOFF_RUN=full_X` | Writes the integration notes' figures (`doc/integration/*.inc`) from the views and the whole sign-off run of one layout; `make integration-figures-bad INTEGRATION_LAYOUT=route_X` shows it failing on spoiled inputs |

Set `THREADS` for the layout stages (CI uses 8). A layout stage is redone when the content of its inputs changes, and the thread count is one of its inputs, because a run repeats exactly only at a fixed count. `.ci/run` from a clean clone with an empty HOME passed at commit `50135a2` (3,543 s: the RTL checks, synthesis, the flow through the finishing stage, the routed checks and the equivalence proofs). The commits after it have not been through CI yet.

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
