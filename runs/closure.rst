Closure layout route_7a38128
============================

Run route_7a38128 is the flow of commit ``7a38128`` at eight threads, from
synthesis of the RTL with the fixes of review cases R4 to R6. It is the
first layout with the four clock pins together at the middle of the north
edge, the designed supply band behind the head ports, and route and ECO
stages that no time limit decides. Run closure_7a38128 is the sign-off
command on it with every check except the four that rest on the constraint
audit (sdc, constrained, exceptions, clocks), whose audit of the routed
block took 11,414 s on the last layout (audit_fa03d91).

What changed
------------

* RTL: response path isolation (R4, C1, C2), intake in handshake order (R5)
  and the FIFO flush fix (R6). Synthesis gave 101,746 cells and 30,763.9
  um2, against 94,856 cells and 29,990.6 um2 before.
* Clock pins: clk_cfg, clk_core, clk_tst and clk_mem stand 2 um apart at the
  middle of the north edge, each clock mux beside its pin
  (``runs/clock_pins.rst``). The clk_cfg registers are placed by their
  connections. A region that held them beside the heads' C1 stage left
  global routing 127 gcell edges short in run route_clock_pins_north.
* Grid: only every second M5 strap pair joins the rails in the band behind
  the head ports (``runs/grid_band.rst``).
* Route and ECO: a router time limit that ends a route now stops the stage,
  and the repair on extracted wires has three rounds and prices every net
  exactly (``runs/eco_repeat.rst``).

Stages
------

==================================  ================  ================
Figure                              route_fa03d91     route_7a38128
==================================  ================  ================
Synthesized cells                   94,856            101,746
Hold buffers at the clock tree      4,438             3,987
Setup / hold at the clock tree      +19.9 / +10.3     +29.5 / +5.4
Setup / hold at global route (ps)   +17.6 / +14.9     +10.8 / +6.5
gcell edges short after repair      0                 0
Markers after first detailed route  1,032             578
Markers at end of route stage       31                0
Stacks taken out by the ECO         56                0
Pins over a limit before the ECO    7                 0
Finishing stage setup SS/TT/FF      +26.4/+162.5/     +11.2/+83.4/
                                    +209.4            +122.8
Finishing stage hold SS/TT/FF       +16.9/+16.8/      +15.0/+13.7/
                                    +13.4             +10.2
==================================  ================  ================

The slack figures of the stages are the flow's own, with its extraction.
route_fa03d91 was built at four threads. The route stage's repair on
extracted wires kept its first round::

    [INFO RCX-0910] Routed: setup slack -4.087, total -4.087, hold slack 5.788, pins at or over limits 21.
    [INFO RCX-0911] Round 1 kept: setup slack 12.003, total 0.000, hold slack 5.788, pins at or over limits 0.

The ECO stage found nothing to do (``build/flow/eco/eco.txt``)::

    markers_before 0
    limits_before 0
    stacks_taken 0
    markers_after 0

So the band behind the head ports keeps every stack that the grid script
gives it.

Own targets
-----------

``make clock-report targets`` met all 33 targets on the final database.
Insertion is the largest register or macro latency, skew its spread.

========  =============  ==============  ==============  ==============
Clock     Mode           SS              TT              FF
========  =============  ==============  ==============  ==============
clk_core  func           353.2 / 44.7    273.1 / 40.1    231.3 / 38.5
clk_cfg   func           326.8 / 4.0     255.0 / 3.4     216.6 / 3.2
clk_mem   func           333.8 / 18.3    262.8 / 17.1    224.8 / 18.0
clk_tst   shift          339.1 / 44.7    261.5 / 40.1    221.2 / 38.5
========  =============  ==============  ==============  ==============

clk_core less clk_cfg, by mean insertion in ``func``, is +5.5, -3.2 and
-7.9 ps at SS, TT and FF. clk_tst in shift was 466.9 ps at SS on
route_fa03d91. Other targets: 137,191 placed instances against the plan's
131,000 (within 10%), SLVT 4.6% of cells, hold buffers 2.54% of the
standard-cell area (7,119 buffers), utilization 61.8%, outline 1.99:1, and
every pin on its edge. ``make scan-shift`` passed through all 32 chains,
``make reset-xcheck`` found all 28 control outputs known, and ``make
equiv-final`` proved the final netlist equal to the RTL.

Sign-off checks
---------------

Run closure_7a38128 (``signoff run signoff/hfu.toml --only`` every check
but sdc, constrained, exceptions and clocks, ``-j 5``).

==========  ==============================  ======================================
Check       Result                          Figures
==========  ==============================  ======================================
slack       PASS, 36 of 36 items            func setup +28.0 / +119.2 / +155.2 ps,
                                            hold +20.1 / +19.6 / +17.4 ps;
                                            shift setup +7,377.6 / +7,512.4 /
                                            +7,598.4 ps, hold +19.4 / +12.1 /
                                            +5.7 ps (SS / TT / FF)
electrical  PASS, 13 of 13 items
routing     PASS, 6 of 6 items              no router violation, 2.25 m of wire
drc         PASS                            no violation beyond the stock rules
lvs         PASS, 7 of 7 items
ir          PASS, 2 of 2 items              VDD 17.0 mV (2.70%), VSS 13.9 mV
                                            (2.21%) at SS
power       PASS, 6 of 6 items              111.6 mW at SS, 89.3 mW in the macros
bench       PASS, 18 of 18 items            write rate 100%, partial writes 20.8%
coverage    PASS, 3 of 3 items              99.8% of lines, 99.6% of branches
mutants     PASS, 2 of 2 items              28 of 30 and 18 of 20 (control) caught
gatesim     PASS, 24 of 24 items
equiv, rtl  PASS, 6 of 6 items each
goals       FAIL, 1 of 2 items              die_area_um2 61,228 (at most 60,000)
==========  ==============================  ======================================

Size, design, structure, grid, crossings, placement, macros, parasitics and
corners passed too, and lock passed. The run ended::

    SIGNOFF FAIL hfu (not signed off): 23 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

The worst setup path at SS runs from head 2's C1 search line to head 3's
C1 clock gate enable (+28.0 ps), and the worst hold in shift at FF is a
scan path inside the issue unit (+5.7 ps).

The die-area goal fails because the floorplan sizes the core from the
synthesized cell area at the target utilization, and the RTL fixes added
773 um2 of cells, so the die grew from 343.224 x 173.880 um to 347.274 x
176.310 um (61,228 um2). The locked limits fix the outline at RTL freeze,
so the floorplan must keep the core of 628 rows of 6,276 sites instead. It
stands in ``signoff/pending``.

The ir check read ``signoff/hfu_bumps.toml`` as it stood, which lacked 27
VDD points of the top bump row: with the band, the floorplan's VDD M9
straps reach y = 173.16 um instead of 163.16 um, and the bump-site check of
CI found the difference. Why the straps now run further was not traced.
The file is regenerated in commit ``51efc31``, and run ir_7a38128
(``--only lock,power,ir``) read the same drop with it: 17.0 mV (2.70%) on
VDD and 13.9 mV (2.21%) on VSS, whose worst points lie away from the top
row.

Not run
-------

The constraint audit (sdc, constrained, exceptions, clocks) was not run on
this layout, so there is no whole-run verdict. ``make views`` wrote the
hand-off views of this layout and ``make views-check`` read every one back
(largest difference of a model's slack from the block's, 1.0 ps, in
``func`` at SS, against 2.0 ps allowed).

Outline fixed at RTL freeze
---------------------------

Commit ``5862e6e`` keeps the core at 628 rows of 6,276 sites (338.904 x
169.560 um, die 343.224 x 173.880 um, 59,679.8 um2), the core of the first
full pass, instead of sizing it from the synthesized cell area. Run
route_5862e6e is the flow of that commit at eight threads on the same
netlist:

====================================  ==============  ==============
Figure                                route_7a38128   route_5862e6e
====================================  ==============  ==============
Die (um)                              347.274 x       343.224 x
                                      176.310         173.880
Setup / hold at global route (ps)     +10.8 / +6.5    +8.9 / +5.9
Markers at end of route stage         0               0
Stacks taken out by the ECO           0               0
Finishing stage setup SS/TT/FF (ps)   +11.2/+83.4/    +14.5/+133.1/
                                      +122.8          +178.3
Finishing stage hold SS/TT/FF (ps)    +15.0/+13.7/    +20.9/+19.9/
                                      +10.2           +17.3
====================================  ==============  ==============

The bump sites of this floorplan are those of the first full pass again
(162 VDD and 160 VSS points), and ``signoff/hfu_bumps.toml`` is
regenerated with it. ``make clock-report targets`` met all 33 targets on
route_5862e6e: utilization 63.6%, outline 2.00:1, 137,817 placed
instances, SLVT 9.1% of cells, hold buffers 2.61% of the standard-cell
area, and at SS clk_core 338.7 ps largest insertion and 35.5 ps skew,
clk_cfg 320.6 / 3.4 ps, clk_mem 321.6 / 23.2 ps, clk_tst in shift 331.1 /
39.6 ps, clk_core less clk_cfg +2.3 ps (-5.6 at TT, -9.7 at FF). No
sign-off check has run on route_5862e6e.
