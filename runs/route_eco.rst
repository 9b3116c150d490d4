Routing closure by ECO, the macro seams and the test nets
==========================================================

Where the last markers lay
--------------------------

The 37 router markers of run route_98747e9 were read from the finishing
stage's rule report, place by place:

* 26 lay in two vertical lines at x = 218.5 and 229.3 um, between y = 136
  and 172 um, behind the middle of the head ports. These are the positions
  of two M5 strap pairs of the core grid (VDD at 2.46 + 10.8 k um, VSS
  0.192 um east of it). Each strap meets every rail of its net with a via
  stack from M2 to M5 (a three-cut V2, an M3 pad 90 nm wide, a two-cut V3,
  an M4 pad 104 nm long and a two-cut V4). The markers were corner spacing
  to those M4 pads and shorts and end-of-line spacing on M2, M4 and M6 in
  the tracks round them, and the router put them down to pins and wires
  hemmed in by supply wires that it cannot move.
* 11 lay at the seams of the log columns (y = 49.0 um), one place on each
  of the four upper log macros. The lowest pin of a fakeram7_64x256,
  ``rd_out[0]``, lies 48 nm above the macro's edge, and the two halves of
  each column abutted, so the pin's M4 wire ran beside the lower half's
  obstruction: spacing and short markers against that obstruction and the
  supply wire beside it.

The slew misses of layout_98747e9 were traced in a timing session on the
sign-off command's own SS parasitics. With ``scan_en``, ``test_mode``,
``clk_tst`` and ``scan_in`` freed from case analysis, the session found
exactly the 27 pins that the electrical check had failed, all on the
``scan_en`` tree: an ``INVx1_ASAP7_75t_R`` that a setup repair had put at
the head of a branch drove 30 fF (24.8 fF of it wire) to three second-level
buffers and two flops, at 0.50 ns. Both modes hold ``scan_en`` and
``test_mode`` constant, so no repair in the flow had seen the slew on those
nets, while the sign-off command judges limits on every net.

Changes
-------

* Floorplan (commit ``bd855b0``): the two halves of each log column stand
  1.08 um apart. The gap lies inside both macros' halos, so no row or cell
  enters it.
* Route stage (commit ``908a11d``): after the second repair at global
  route, ``scan_en`` and ``test_mode`` are freed from case analysis in the
  functional mode for one limits repair, then held again.
* A routing ECO stage between the route and the finishing stages (commits
  ``99b1c05`` and ``fa03d91``, ``flow/eco.tcl``):

  1. Via round: every M2-to-M5 stack of the core grid within 0.4 um of a
     marker is taken out of the grid, and the router routes on from the
     wires there are. A rail whose stack is taken stays joined through the
     straps 10.8 um to either side and through the other rails' stacks on
     the same strap. Up to three rounds, while the count falls.
  2. Limits round: limits are repaired on the flow's extracted wires with
     a 10% margin and the test ports free, only the new and resized cells
     are legalized (every other cell is locked), and the nets that they
     touch are routed again.
  3. A further via round for any marker that the limits round brought.

  The stage keeps its result only if it leaves no more markers than it
  found; otherwise the routed database goes on unchanged.

The stage was first tried on route_98747e9's final database: one via round
took 46 stacks out and the markers from 37 to 11, and the 11 left were
exactly the macro-seam places, which no stack was near.

Run route_fa03d91
-----------------

Run route_fa03d91 is the flow of commit ``fa03d91`` at four threads, as
the thread line of every stage log and every stage's input hashes record
(the route stage's database was built at ``908a11d``; the commits between
change only the ECO stage, and the hook file gained a procedure that the
route stage does not call). A rebuild gives the same databases up to the
detailed route, and then a different repair on extracted wires, whose
time limit decided how many of its rounds were made (run record
"Repeating the route and ECO stages").

* Global route: no overflow. After the two repairs, setup at global route
  +17.59 ps and hold +14.91 ps. The test-net repair resized 2 cells whose
  nets met their limits too narrowly.
* Detailed routing: the first call stopped after 4 rounds with 1,032
  markers, and the routing calls of the repair on extracted wires took
  them to 31. Both rounds of that repair were undone because their changes
  brought new markers, which left 7 pins over the slew limit in the flow's
  extraction (worst by 20%, a scan input of head 3's DRS rows).
* ECO stage: the via round took 56 stacks out (29 VDD, 27 VSS, on the
  straps at x = 218.5, 229.3 and 240.1 um between y = 150.1 and 170.4 um)
  and the markers from 31 to 0. The limits round found 7 pins over a limit,
  inserted 20 buffers and resized 10 cells, routed the 54 nets that they
  touch, and left 0 markers and 0 pins over a limit at SS and TT in the
  flow's extraction.
* Finishing stage: 0 router markers, 0 wiring faults, 0 antenna
  violations. Utilization 62.2%.

The ECO removes 56 of the grid's stacks from M2 to M5, all in a box of
about 22 x 20 um behind the middle of the head ports.

The layout checks of the sign-off command on route_99b1c05 (the same
layout before the limits round, a whole run stopped once route_fa03d91 was
ready) passed lvs (7 of 7 items), structure, grid, placement, macros,
crossings, equiv, rtl, slack (36 of 36 items), parasitics and corners,
and left 3 pins over the slew limit at SS (worst
0.350 ns against 0.32 ns, where the flow's extraction read 0.385 ns). The
sign-off extraction is thus milder than the flow's on these nets, which
the limits round's 10% margin allows for.

Finishing-stage timing
----------------------

The finishing stage's summary had read hold at FF 50 to 60 ps worse than
the sign-off command (route_fa03d91: -38.0 ps against the sign-off's
positive hold). Its extraction reached timing only through a SPEF, which
the stage never wrote, so those figures had no wire in them. The stage now
writes the SPEF and reads it back (commit ``7ba3c1c``). Run on the ECO
database of route_fa03d91, it reads setup +26.4 ps at SS (into a mask
register file, whose only timing view is typical), +162.5 at TT and
+209.4 at FF, and hold +16.9, +16.8 and +13.4 ps at SS, TT and FF.

Own scripts on route_fa03d91
----------------------------

``make scan-shift reset-xcheck clock-report targets equiv-final`` at four
threads on the final database (31 targets met, 2 missed and pending, none
missed and not pending, no stale pending row):

* Scan shift through all 32 chains of the final netlist: PASS. Reset from
  X: 28 control outputs known: PASS.
* Clocks at SS (largest insertion / skew): clk_core 347.6 / 45.7 ps,
  clk_cfg 322.9 / 5.9 ps, clk_mem 351.3 / 27.2 ps; clk_core less clk_cfg
  +1.0 ps (-2.5 at TT, -3.9 at FF); all within their limits at every
  corner. clk_tst in shift: 466.9 ps at SS (missed, pending), 357.0 at TT,
  298.3 at FF; skew 46.7 ps at SS.
* Hold buffers 2.78% of standard-cell area (7,107 buffers), SLVT 9.8% of
  cells, utilization 62.2%, core 338.9 x 169.6 um (2.00:1), every pin on
  its edge, placed instances 130,940 (missed, pending).
* The equivalence check proved the final netlist EQUIVALENT to the RTL.

clk_tst reaches the clk_core tree 120 ps after the port (467.0 ps against
the functional tree's 347.6 ps at SS), over about 176 um from the port on the east
edge to the clk_core mux at (171.0, 147.7) um, below the clk_core port; the other two
domains are padded to it. With the functional tree alone at 347.6 ps, the
trip would have to take under 33 ps for the limit to hold at SS.

Sign-off
--------

Run full_fa03d91 is the whole sign-off run (``signoff run
signoff/hfu.toml -j 5 --record``, 6,707 s) on the layout of route_fa03d91,
in both modes at SS, TT and FF, with the configuration of ``863e4fd``::

    PASS  lock, size, placement, design, structure, grid, equiv (6 of 6),
          crossings (9 of 9), rtl (6 of 6), lvs (7 of 7), coverage,
          bench (18 of 18), power (6 of 6), electrical (13 of 13),
          parasitics, slack (36 of 36), corners, macros (15 of 15), ir,
          gatesim (24 of 24), routing (6 of 6), drc (3 of 3), mutants, goals
    ERROR sdc, exceptions, clocks, constrained
          error run: openroad had not finished after 60 minutes
          (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    N/A   levels, faults, record (10 figures written to runs/signoff.csv)
    SIGNOFF FAIL hfu (not signed off): 24 passed; failed: clocks, sdc,
          constrained, exceptions

Figures of the run (``report.json``):

=====  ======  ==========  ==========  ==========
Mode   Check   SS (ps)     TT (ps)     FF (ps)
=====  ======  ==========  ==========  ==========
func   setup   +47.1       +172.5      +212.9
func   hold    +15.0       +17.3       +14.1
shift  setup   +7,312.9    +7,504.9    +7,609.4
shift  hold    +27.8       +23.7       +12.5
=====  ======  ==========  ==========  ==========

Static drop 2.63% (18.4 mV) on VSS, worst at a filler at (239.65,
73.98) um, and 1.65% (11.5 mV) on VDD, worst at a clock leaf buffer at
(103.46, 73.71) um; the ECO's stacks lie 76 um north of the VSS worst. Power
120.2 mW on the workload (89.4 mW in the macros, 7.5 mW in the clock
network). DRC: no violation beyond the 14 rules that stock blocks break
(117,060 such markers, not judged), on 126 of the die's 630 windows. Run
drc_seed1 (``--only drc --seed 1``) drew 126 other windows and passed as
well. Mutants: survivors at ``hfu_rf_128x64.sv:15``, ``hfu_issue.sv:833``
and ``hfu_media.sv:245``, as in function_b7260d7.

The constraint audit of the routed block was ended by its 60-minute
time-out. On the placement the same audit took
13 minutes (early_80d754f). The configuration now sets ``patience = 3``,
and the four checks were started again on their own with it.

Rebuild from a clean clone
--------------------------

``.ci/run`` from a clean clone of commit ``c36347e`` with an empty HOME
(run ci_c36347e, about 71 minutes) rebuilt the flow at eight threads. Its
detailed routing left the same 31 markers, and the ECO took out the same
56 stacks and left 0 markers, but the limits round changed 25 cells and
routed 44 nets (30 and 54 in route_fa03d91). The finishing stage counted
no marker, wiring fault or antenna violation, with setup +26.4, +162.4 and
+209.4 ps and hold +16.9, +16.8 and +13.4 ps at SS, TT and FF. The routed
sign-off checks of CI (structure, macros, grid, placement, routing 6 of 6,
slack 36 of 36) passed and the final netlist was proved EQUIVALENT. The
difference was traced to the route stage, not to the ECO or to the
extraction's sample: the time limit of the repair on extracted wires left
its rounds no time at four threads and 142 s at eight, so the rebuild
handed the ECO 4 pins over a limit where route_fa03d91 handed it 7 (run
record "Repeating the route and ECO stages").

Run audit_fa03d91 (``--only sdc,constrained,exceptions,clocks -j 4``,
``patience = 3``) on the same layout passed all four in 11,414 s: sdc 23
of 23, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16.
