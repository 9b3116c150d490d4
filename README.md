# Host failover unit

The host failover unit (`hfu`) sits between the four CXL.mem head ports of a memory-expansion controller and one DDR5 channel's media scheduler. It checks that each head owns the 256 MiB extent it addresses, keeps requests to one line in order across heads with a hazard tracker that all four heads search every cycle, logs every write in a two-bank SRAM log until the media has taken it, and when a head's link drops fences its reads, completes or rolls back its writes and hands its extents in order to a survivor. It is one flat ASAP7 block with 14 SRAM macros, clocked by clk_core at 1.05 GHz, clk_cfg at 525 MHz and clk_mem at 800 MHz.

The block is not signed off. See [What is open](#what-is-open).

## Targets and results

Figures below come from the runs named in the last column (see `runs/`).

| Target (specification) | Result | Run |
|---|---|---|
| Sustained write rate, one line per memory cycle (100%) | pending | |
| Placed instances, about 85,000 | pending | |
| Utilization 62%, outline about 2:1 | pending | |
| Placed setup at SS with 5% OCV, within about 5% of each period | pending | |
| SLVT at most 28% of cells | pending | |
| Skew 60 ps, insertion 380 ps, core to cfg insertion 40 ps | not run (no clock tree yet) | |
| Hold in both modes at SS, TT and FF, hold buffers under 7% of cell area | not run | |
| Static IR drop 3% per rail | not run | |

## What is closed and what is open

### Closed

### What is open

## How to build and test

The test command, which `.ci/run` calls, is:

    make ci

| Command | What it does |
|---|---|
| `make lint` | Lints the RTL with the macro and clock-gate models |
| `make function` | Runs the sign-off command's RTL checks: lock, design, bench and mutants |
| `make model` | Runs the two Murphi models of the failover protocol and the tracker pipeline (outside CI) |
| `make synth` | Synthesizes the block at the chosen tracker depth |
| `make place` | Floorplan, scan swap, placement, scan stitching and setup repair |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make early` | Early sign-off of the constraints and taps on the placed design |
| `make equiv` | Proves the last netlist equal to the RTL |

The project needs the sign-off command `signoff` (version 1.6d), the ASAP7 kit of OpenROAD-flow-scripts, Verilator, Yosys and the tools that `tools/README.rst` lists for synthesis, layout, simulation and equivalence.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The SystemVerilog RTL, one module per file |
| `tb/` | The self-checking testbench `hfu_tb` and its pending list |
| `model/` | The reference model package, the macro models and the Murphi models |
| `constraints/` | The SDC of the functional and scan-shift modes |
| `flow/` | The layout flow in Tcl, stage by stage |
| `tools/` | Tool invocations, the synthesis script and tool versions |
| `scripts/` | The floorplan and scan check |
| `signoff/` | The sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | The specification (`plan.rst`), the port and register behaviour (`interface.rst`) and the review table |
| `runs/` | The run table and a record of each deciding run |
| `tests/` | Own test inputs (`cases/`) and fixtures |
