# Host failover unit

The host failover unit (`hfu`) sits between the four CXL.mem head ports of a memory-expansion controller and one DDR5 channel's media scheduler. It checks that each head owns the 256 MiB extent it addresses, keeps requests to one line in order across heads with a hazard tracker that all four heads search every cycle, logs every write in a two-bank SRAM log until the media has taken it, and when a head's link drops fences its reads, completes or rolls back its writes and hands its extents in order to a survivor. It is one flat ASAP7 block with 14 SRAM macros, clocked by clk_core at 1.05 GHz, clk_cfg at 525 MHz and clk_mem at 800 MHz, at a tracker depth of 32.

![Placed block](runs/place_d32.png)

The block is placed but not yet routed, and it is not signed off. The flow stops after placement, so clock trees, routing, hold, IR drop, DRC and LVS have not been run.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`). Run place_01d1d3a is the flow from a clean checkout of commit `8c79a3a` (RTL `01d1d3a`) at eight threads, as CI runs it.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained write rate, one line per memory cycle (100%) | 100% (`FIGURE write_rate_pct`, workload run, depth 32) | bench at `d0300ab` |
| Placed instances, about 85,000 | 114,026 from 94,856 synthesized cells (open) | place_01d1d3a |
| Utilization 62%, outline about 2:1, head ports north | 61.5%, core 332.3 x 166.6 um (1.99:1), floorplan check passed | place_01d1d3a |
| Placed setup at SS with 5% OCV, within about 5% of each period | clk_core +53.4 ps, clk_cfg +216.9 ps, clk_mem +114.4 ps (ideal clocks, estimated wires) | place_01d1d3a |
| Hazard loop in one cycle, by head | head 0 +83.8 ps, head 1 +83.6 ps, head 2 +72.4 ps, head 3 +134.3 ps | place_01d1d3a |
| SLVT at most 28% of cells | 6.4% | place_01d1d3a |
| 32 scan chains, each in one domain | 32 stitched, all 34,007 scan flops on a chain | place_01d1d3a |
| Bench and mutants (sign-off command) | bench 12 of 12 runs pass; mutants 27/30 and 17/20 | function at `50e49e8` |
| Equivalence of the last netlist to the RTL | EQUIVALENT (placed netlist) | place_d32, place_01d1d3a |
| Skew 60 ps, insertion 380 ps, core to cfg insertion 40 ps | not run (no clock tree yet) | |
| Hold in both modes at SS, TT and FF, hold buffers under 7% of cell area | not run | |
| Static IR drop 3% per rail | not run | |

The block is flat, so there is no flat timing across a hierarchy to run.

## What is closed and what is open

Closed:

* Specification (`doc/plan.rst`, `doc/interface.rst`) and the review table (`doc/design_review.rst`) with a covering run for each finding.
* Murphi models of the failover messages and of the tracker pipeline (`make model`, outside CI), each under five minutes, each seen to catch planted faults.
* Reference model and the self-checking testbench with its twelve runs, all passing at depth 32.
* The whole RTL, synthesized at full size, placed with scan stitched, and proved equal to the RTL after placement.
* Constraints for the `func` and `shift` modes, which pass the early sign-off check on the placed design.

Open (each with its figure in `signoff/pending` where the sign-off command or an own script measures it):

* Placed instances: 114,026 against about 85,000. The tracker depth is at the bottom of its range, and the area round took the synthesized size from 132,204 to 92,956 cells (94,856 after the fence fix that followed). What remains is mostly the plan's fixed storage (four 256-bit head data paths with their queues, three eight-entry media FIFOs of up to 543 bits).
* Mutant survivors: the sign-off command's mutant check passes (27 of 30 over all modules, 17 of 20 in control logic, run function at `50e49e8`), and six survivors still want better tests: `hfu_hazard.sv:52` (an entry's valid bit in the match), `hfu_rf_128x64.sv:15` (read enable stuck at 1, no effect at the ports that the bench can see), `hfu_issue.sv:393`, `hfu_issue.sv:833`, `hfu_issue.sv:474` and `hfu_media.sv:245`.
* Clock trees, routing, hold repair, GDS, IR drop, DRC and LVS, the hand-off views and the full sign-off run.
* Coverage is not yet run in CI (it starts at RTL freeze).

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
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make check-floorplan-bad` | Shows that the floorplan check fails on each bad case in `tests/cases/` |
| `make early` | Early sign-off of the constraints and taps on the placed design |
| `make equiv-place` | Proves the placed netlist equal to the RTL |

Set `THREADS` for the layout stages (CI uses 8). A layout stage is redone when the content of its inputs changes. `.ci/run` from a clean clone of commit `25d5338` with an empty HOME passed in 30 minutes on this machine.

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
| `scripts/` | The floorplan and scan check |
| `signoff/` | The sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | The specification (`plan.rst`), the port and register behaviour (`interface.rst`) and the review table |
| `runs/` | The run table and a record of each deciding run |
| `tests/` | Own test inputs (`cases/`) and fixtures |
