Runs
====

One row for each run that decided something. Figures at SS (0.63 V, 100 C) with 5% OCV unless a column says otherwise.

``signoff.csv`` is generated: the sign-off command writes it with ``--record`` (last from run full_04db0e6, the same as from full_50135a2), and its record check compares later whole runs with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Instances
     - Record
   * - synth_d128
     - ``e10b191``
     - synthesis
     - -172 (ideal)
     - 
     - 
     - 
     - 
     - 27,429
     - 178,636 cells
     - synth_depth.rst
   * - synth_d32
     - ``e10b191``
     - synthesis
     - -73 (ideal)
     - 
     - 
     - 
     - 
     - 20,659
     - 132,204 cells
     - synth_depth.rst
   * - place_first
     - ``4c75944``
     - placement
     - -251.8
     - -720
     - 
     - 0
     - 
     - 
     - 243,514
     - place_first.rst
   * - synth_area_d32
     - ``c44f915``
     - synthesis
     - -77 (ideal)
     - 
     - 
     - 
     - 
     - 16,022
     - 92,956 cells
     - area_round.rst
   * - place_d32
     - ``c44f915``
     - placement
     - +61.1
     - 0
     - 
     - 1 gcell edge
     - 
     - 
     - 113,037
     - place_d32.rst
   * - place_01d1d3a
     - ``01d1d3a``
     - placement
     - +53.4
     - 0
     - 
     - 
     - 
     - 
     - 114,026
     - place_d32.rst
   * - function
     - ``50e49e8``
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - function.rst
   * - cts_9900f6f
     - ``9900f6f``
     - clock tree
     - +29.7 (estimated wires)
     - 0
     - +11.2 (cap reached)
     - 
     - 
     - 
     - 
     - cts.rst
   * - route_9900f6f
     - ``9900f6f``
     - global route
     - 
     - 
     - 
     - 1,101 gcell edges
     - 
     - 
     - 124,579
     - route_congestion.rst
   * - route_f710ef5
     - ``f710ef5``
     - global route
     - -109 (global route)
     - -1.2
     - +13.2
     - 1 gcell edge
     - 
     - 
     - 
     - route_congestion.rst
   * - route_e71bd70
     - ``e71bd70``
     - sign-off (partial)
     - 
     - 
     - 
     - 0
     - 14,590
     - 
     - 
     - route_first_pass.rst
   * - route_adjust25
     - ``ad1fd44`` with a 0.25 layer adjustment
     - global route
     - 
     - 
     - 
     - 140,035 gcell edges
     - 
     - 
     - 117,533
     - route_first_pass.rst
   * - route_daf448f
     - ``daf448f``
     - finish, GDS, views, sign-off subset
     - +67.1 (sign-off, func SS)
     - 0
     - +10.1 (sign-off, shift FF)
     - 0
     - 14,146
     - 
     - 130,484
     - route_first_pass.rst
   * - coverage_5fb088c
     - ``5fb088c``
     - bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - coverage.rst
   * - function_5da3a6f
     - ``5da3a6f``
     - bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - coverage.rst
   * - judge E0 to E4
     - ``5da3a6f`` and trial settings, four threads
     - placement and tree, global route without timing
     - +20.7 (E0, tree stage)
     - 
     - +9.7 (E0, tree stage)
     - see record
     - 
     - 
     - 117,756 (E0, placement)
     - route_crowding.rst
   * - route_5da3a6f
     - ``5da3a6f``
     - global route (stopped)
     - 
     - 
     - 
     - 28 gcell edges
     - 
     - 
     - 
     - route_crowding.rst
   * - route_892924e
     - ``892924e``
     - global route (stopped)
     - 
     - 
     - 
     - 10 gcell edges
     - 
     - 
     - 
     - route_crowding.rst
   * - route_pairs
     - ``892924e`` with a trial RTL, not committed
     - global route (stopped)
     - 
     - 
     - 
     - 42 gcell edges
     - 
     - 
     - 
     - route_crowding.rst
   * - early_0e7c170
     - ``0e7c170`` (placement of ``5da3a6f``)
     - early sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - route_crowding.rst
   * - route_49a01e5
     - ``49a01e5``
     - finish, GDS
     - -330 (global route); +77.5 (finishing stage, SS)
     - -16.0 (global route)
     - -38.5 (finishing stage, FF)
     - 6 gcell edges
     - 120,490
     - 
     - 280,386 with fill
     - route_crowding.rst
   * - layout_49a01e5
     - ``49a01e5``
     - sign-off layout checks
     - 
     - 
     - 
     - 
     - 1,232 LVS shorts
     - 
     - 
     - route_crowding.rst
   * - route_e91fcb6
     - ``e91fcb6``
     - finish, GDS
     - -220 (global route); +77.5 (finishing stage, SS)
     - -6.2 (global route)
     - -50.2 (finishing stage, FF)
     - 3 gcell edges
     - 83,401
     - 
     - 131,104
     - route_crowding.rst
   * - function_b7260d7
     - ``b7260d7``
     - RTL checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - coverage.rst
   * - route_b7260d7
     - ``b7260d7``
     - global route (stopped)
     - -273.7 (first global route); -220.1 (after repair)
     - -6.2 (after repair)
     - +6.5
     - none, then 11,511 tracks in the update
     - 
     - 
     - 
     - route_capacity.rst
   * - judge E1, E2, E3
     - grid and outline trials
     - global route
     - -173.7, -235.5, -179.5 (first global route)
     - 
     - 
     - none
     - estimated 370,155, 440,994, 93,707
     - 
     - 
     - route_capacity.rst
   * - route_e3
     - E3 trial
     - detailed route
     - -4.8 (global route)
     - 0.0
     - +12.6
     - none, then 3,762 tracks in the update
     - 5,338
     - 
     - 
     - route_capacity.rst
   * - early_80d754f
     - ``80d754f``
     - early sign-off on the placement
     - 
     - 
     - 
     - 
     - 
     - 
     - 117,498
     - route_capacity.rst
   * - route_80d754f
     - ``80d754f``
     - finish, GDS
     - +1.0 (global route); +67.4 (finishing stage, SS)
     - 0.0
     - -28.3 (finishing stage, FF)
     - none, then 1,428 tracks in the update
     - 137
     - 21,815 (cells, routed)
     - 132,865 without fill
     - route_capacity.rst
   * - full_80d754f
     - ``80d754f``
     - whole sign-off
     - +118.0
     - 0.0
     - +12.6 (shift, FF)
     - 
     - 45 LVS shorts, 18 DRC markers
     - 
     - 
     - route_capacity.rst
   * - route_98747e9
     - ``98747e9``
     - finish, GDS
     - +17.0 (global route); +96.8 (finishing stage, SS)
     - 0.0
     - -31.5 (finishing stage, FF)
     - none, then 1,780 tracks in the update
     - 37
     - 
     - 
     - route_capacity.rst
   * - layout_98747e9
     - ``98747e9``
     - sign-off layout checks
     - +115.5
     - 0.0
     - +14.6 (shift, FF)
     - 
     - 12 LVS shorts
     - 
     - 
     - route_capacity.rst
   * - route_99b1c05
     - ``99b1c05``
     - finish, GDS; sign-off layout checks (whole run stopped)
     - +17.6 (global route); sign-off slack 36 of 36 items met
     - 0.0
     - +14.9 (global route)
     - none
     - 31, then 0 after the routing ECO; 0 LVS shorts
     - 
     - 
     - route_eco.rst
   * - route_fa03d91
     - ``fa03d91``
     - finish, GDS, views
     - +17.6 (global route); +26.4 (finishing stage of ``7ba3c1c``, SS, on extracted wires)
     - 0.0
     - +13.4 (finishing stage of ``7ba3c1c``, FF)
     - none
     - 31, then 0 after the routing ECO
     - 21,704 (cells, routed)
     - 130,940 without fill
     - route_eco.rst
   * - full_fa03d91
     - ``fa03d91`` (layout), ``863e4fd`` (configuration)
     - whole sign-off (``--record``)
     - +47.1
     - 0.0
     - +12.5 (shift, FF)
     - 
     - 0 router markers, 0 LVS shorts, 0 DRC violations
     - 21,518 (cells)
     - 124,542 placed cells (sign-off count)
     - route_eco.rst
   * - drc_seed1
     - ``fa03d91`` (layout)
     - DRC on another draw of windows (``--seed 1``)
     - 
     - 
     - 
     - 
     - 0 DRC violations
     - 
     - 
     - route_eco.rst
   * - views_1f9dae2
     - ``1f9dae2`` (scripts), ``fa03d91`` (layout)
     - hand-off views and their read-back
     - +44.4 (views' numeric constraints, func, SS)
     - 
     - +12.6 (views' numeric constraints, shift, FF)
     - 
     - 
     - 
     - 
     - views.rst
   * - cases_59c51e4
     - ``59c51e4``
     - RTL bench (before the review fixes)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - review_cases.rst
   * - cases_c14c192
     - ``c14c192``
     - RTL bench (after the review fixes)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - review_cases.rst
   * - clock_pins_south
     - ``8b75902``
     - clock tree
     - +0.8 (estimated wires)
     - 0.0
     - +5.8
     - 
     - 
     - 21,252 (movable cells)
     - 130,121
     - clock_pins.rst
   * - clock_pins_north
     - ``a667a9c``
     - clock tree
     - +17.2 (estimated wires)
     - 0.0
     - +5.3
     - 
     - 
     - 21,271 (movable cells)
     - 128,379
     - clock_pins.rst
   * - route_4a44db6_a
     - ``4a44db6``
     - routing ECO (route and ECO stages from the clock trees of route_fa03d91)
     - +27.2 (repair on extracted wires)
     - 0.0
     - +12.8 (repair on extracted wires)
     - none
     - 31, then 0 after the routing ECO
     - 
     - 130,940 without fill
     - eco_repeat.rst
   * - route_4a44db6_b
     - ``4a44db6``
     - routing ECO (repeat of route_4a44db6_a, same checksums)
     - +27.2 (repair on extracted wires)
     - 0.0
     - +12.8 (repair on extracted wires)
     - none
     - 31, then 0 after the routing ECO
     - 
     - 130,940 without fill
     - eco_repeat.rst
   * - grid_9215b56
     - ``9215b56``
     - finish; IR at SS on the final DEF (14.1 mV VDD, 14.8 mV VSS)
     - +17.3 (global route); +29.6 (finishing stage, SS, on extracted wires)
     - 0.0
     - +17.0 (finishing stage, FF)
     - none
     - 10, then 0 after the routing ECO (15 stacks)
     - 
     - 288,320 with fill
     - grid_band.rst
   * - route_7a38128
     - ``7a38128``
     - finish, GDS, views
     - +10.8 (global route); +11.2 (finishing stage, SS, on extracted wires)
     - 0.0
     - +10.2 (finishing stage, FF)
     - none
     - 0 at the end of the route stage; the routing ECO took nothing
     - 22,418 (cells, routed)
     - 137,191 without fill
     - closure.rst
   * - closure_7a38128
     - ``7a38128`` (layout)
     - sign-off without the constraint audit
     - +28.0 (func, SS)
     - 
     - +5.7 (shift, FF)
     - 
     - no violation beyond the stock rules
     - 
     - 
     - closure.rst
   * - route_5862e6e
     - ``5862e6e``
     - finish, own targets
     - +8.9 (global route); +14.5 (finishing stage, SS, on extracted wires)
     - 0.0
     - +17.3 (finishing stage, FF)
     - none
     - 0 at the end of the route stage; the routing ECO took nothing
     - 22,498 (cells, routed)
     - 137,817 without fill
     - closure.rst
   * - cases_before, cases_after
     - ``e3e398a^`` and ``e3e398a`` (RTL), ``4fe9f64`` (testbench)
     - directed bench cases in the simulator
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - failover_drain.rst
   * - route_e3e398a
     - ``e3e398a``
     - finish, views, own targets (30 of 33)
     - +18.1 (global route); +38.0 (finishing stage, SS, on extracted wires)
     - 0.0
     - +11.9 (finishing stage, FF)
     - none
     - 0 at the end of the route stage; the routing ECO took nothing
     - 22,795 (cells, routed)
     - 141,850 without fill
     - clock_gates.rst
   * - route_gate_copies
     - ``0da5028``
     - detailed route, stopped
     - -36.7 (global route)
     - -0.2
     - +5.5 (global route)
     - 65,243 tracks over 115%
     - 27,380 after five rounds
     - 
     - 
     - clock_gates.rst
   * - route_95a6302
     - ``95a6302``
     - finish, views, own targets (33 of 33)
     - +17.7 (global route); +51.4 (finishing stage, SS, on extracted wires)
     - 0.0
     - +11.4 (finishing stage, FF)
     - none
     - 0 at the end of the route stage; the routing ECO took nothing
     - 22,640 (cells, routed)
     - 139,069 without fill
     - clock_gates.rst
   * - full_95a6302
     - ``95a6302`` (layout), ``7564491`` (checkout)
     - whole sign-off (``--record``); every check but the constraint audit ended, the audit had not
     - +47.5 (func, SS)
     - 
     - +5.4 (shift, FF)
     - 
     - no violation beyond the stock rules
     - 
     - 
     - signoff_95a6302.rst
   * - bench_1e6ef47
     - ``1e6ef47`` (testbench)
     - sign-off design and bench checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff_95a6302.rst
   * - full_50135a2
     - ``95a6302`` (layout), ``50135a2`` (checkout)
     - whole sign-off (``--record``): SIGNOFF PASS, 28 checks passed
     - +47.5 (func, SS)
     - 
     - +5.4 (shift, FF)
     - 
     - no violation beyond the stock rules
     - 22,454 (sign-off command)
     - 132,671 placed cells (sign-off command)
     - signoff_50135a2.rst
   * - bench_379a477
     - ``379a477`` (testbench)
     - sign-off design, bench, coverage, mutants and gatesim checks
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - signoff_50135a2.rst
   * - full_04db0e6
     - ``95a6302`` (layout), ``04db0e6`` (checkout)
     - whole sign-off (``--record``): SIGNOFF PASS, 28 checks passed
     - +47.5 (func, SS)
     - 
     - +5.4 (shift, FF)
     - 
     - no violation beyond the stock rules
     - 22,454 (sign-off command)
     - 132,671 placed cells (sign-off command)
     - signoff_50135a2.rst
