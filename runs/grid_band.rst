Supply grid behind the head ports
=================================

Cause
-----

The rows behind the head ports hold the heads' pin registers and output
queues, and they have the densest pin access of the block. Each M5 strap
of the core grid meets every rail of its net there with a stack from M2 to
M5 (a V2, an M3 pad 90 nm wide, a V3, an M4 pad and a V4), so a strap pair
carries one stack every 0.27 um. The M3 pads take three or four M3 tracks
at the strap, and each M4 pad cuts one or two M4 tracks. In run
route_fa03d91 detailed routing left 31 markers, all beside the stacks of
the straps at x = 218.5, 229.3 and 240.1 um, and the routing ECO freed them
by taking 56 stacks out. The grid there was thus set by the router's
markers.

Design
------

``flow/grid.tcl`` now finds the band by query and designs it (commit
``9215b56``):

* The band spans the head pins (x = 26.24 to 317.50 um, from the placed
  block terminals). The floorplan places the pins before the grid for this,
  and the pin positions are unchanged.
* Its depth comes from the heads' pin registers and output queues (6,968
  flops, 2,526 um2, found by name). They share their rows about equally with
  their muxes and port buffers (40 to 48% of the cell area in those rows of
  the placement before the band), so the band is as deep as they would fill
  at half the target utilization: 28.0 um, from y = 143.74 um to the top of
  the core.
* In the band only every second strap pair, counted from the core's west
  edge, keeps its stacks, so each rail meets a stack every 21.6 um. The
  floorplan takes 1,456 stacks out. All M5 and M6 straps stay.

The band lies north of the last VDD bump row (y = 124 to 140 um), so its
VDD rails are fed from the south. The last VSS bump row lies inside it.

Run grid_9215b56 is the flow of ``9215b56`` at four threads from the
synthesized netlist of the main build. Its floorplan and placement are the
same when built again (identical DEFs).

IR drop at SS
-------------

The drop was judged by the sign-off command's ir check (with its power
check) at SS against 18.9 mV (3% of 0.63 V). A run on the placed DEF, from
a copy of ``signoff/hfu.toml`` outside the repository whose ``[files] def``
pointed at it, failed in both checks, because the power check extracts
routed wires::

    ERROR power   error run: extraction found no routed net
    ERROR ir      error run: extraction found no routed net

The judgement was therefore made on the database of the first detailed
route of grid_9215b56 (``route/detailed.odb`` written as DEF), again from a
configuration copy outside the repository whose ``def`` points at that DEF
(run ir_detailed_9215b56, ``--only power,ir``). The reference is the
sign-off configuration's own run ir_ss on the final layout of
route_fa03d91, which includes the ECO's 56 stacks. The band column gives the
worst point with x = 26.24 to 317.50 um and y at least 143.74 um, read from
the check's ``NET.voltage.csv``.

====  ================================  ==========  =====================================  ==========
Rail  route_fa03d91, worst (ir_ss)      In band     grid_9215b56, worst                    In band
====  ================================  ==========  =====================================  ==========
VDD   12.7 mV (2.01%), log bank 1 mask  9.35 mV     14.2 mV (2.25%), input buffer at       14.2 mV
      file at (283.6, 114.8)                        (164.7, 171.5)
VSS   17.6 mV (2.80%), clock leaf       8.55 mV     17.1 mV (2.71%), clock buffer at       14.1 mV
      buffer at (239.6, 74.0)                       (239.2, 74.0)
====  ================================  ==========  =====================================  ==========

::

    PASS  ir    2 of 2 items passed, 2509 s
      drop/VDD 2.2514 % (at most 3), 14.2 mV at input17941 (164.727, 171.45)
      drop/VSS 2.7149 % (at most 3), 17.1 mV at clkbuf_7_16__f__055390_ (239.193, 73.98)

The sign-off configuration itself then ran the same checks on the final
DEF of grid_9215b56, after the ECO and the finishing stage (run
ir_final_9215b56, ``--only power,ir``, 115.98 mW)::

    PASS  ir    2 of 2 items passed, 2492 s
      drop/VDD 2.2405 % (at most 3), 14.1 mV at input18327 (185.571, 170.91)
      drop/VSS 2.3508 % (at most 3), 14.8 mV at clkbuf_leaf_45__055390_ (228.474, 158.22)

On the final layout both worst points lie in the band, the VSS one on the
freed strap pair at x = 229.3 um. The VSS worst point outside the band
(17.1 mV on the detailed route) no longer binds. That change was not traced.

Both rails stay under 18.9 mV, so the band was adopted. It costs about
5 mV in the band: the worst VDD point of the block moves from a mask
register file into the top row of the band, 4.7 mV under the limit. Each
rail there is now up to 10.8 um from a stack, against 5.4 um before, and
the drop along the 18 nm rails grows with the square of that run. The VSS
worst point lies outside the band and keeps 1.8 mV of margin. Power was
116.0 mW on the workload (116.3 mW in ir_ss).

Routing and ECO
---------------

Global route of grid_9215b56 had no overflow, with setup +17.3 ps and hold
+13.5 ps at global route (route_fa03d91: +17.6 and +14.9).

============================================  ===============  ===============
                                              route_fa03d91    grid_9215b56
============================================  ===============  ===============
Markers after the first detailed route        1,032            649
Markers at the end of the route stage         31               10
Stacks taken out by the ECO                   56 (3 straps)    15 (1 strap)
Markers after the ECO                         0                0
Pins over a limit, ECO before / after         7 / 0            15 / 1
============================================  ===============  ===============

Of the first route's markers listed in its report, 453 of 586 lay in the
band against 975 of 997 in the rebuild of the flow before the band. The
freed strap at x = 229.3 um kept 3 of them (220 before), while the kept strap
at x = 218.5 um kept 243 (232 before). All 10 markers at the end of the
route stage lay on that kept strap, between y = 158.0 and 166.5 um, in
places where the router found more nets than tracks (its lines stand in
``tools/log_excerpts.rst``).

The ECO (``build/flow/eco/eco.txt``) took out 6 VDD stacks at x = 218.460
and 9 VSS stacks at x = 218.652 um, between y = 157.7 and 166.9 um, and
left 0 markers. So the ECO still finds work in the band, on the one strap
pair behind the middle of head 2 where the stacks were kept.

The route stage's repair on extracted wires did nothing this time, because
the router judged the route with 10 markers too far from closing to repair
on. The ECO's limits round therefore met 15 pins over a limit (7 in
route_fa03d91), and left one over the slew limit at SS in the flow's
extraction: the scan input of
``g_head[2].u_head.g_drs_row[1].row_value[38]``, at 406 ps against 320 ps.

The finishing stage counted 0 router markers, 0 wiring faults and 0
antenna violations, with setup +29.6, +110.8 and +130.9 ps and hold +22.8,
+21.3 and +17.0 ps at SS, TT and FF on its extraction (route_fa03d91:
+26.4, +162.5, +209.4 and +16.9, +16.8, +13.4).

A trial that also kept only every second rail's stack on the kept straps
(each rail meeting a stack every 43.2 um) was placed and routed from a copy
of the flow outside the repository. Its update after repair left an overflow
of 3,399 and setup of -90.4 ps at global route, and its first detailed route
still had 3,598 violations after 15 minutes, when it was stopped. At four
times the rail run of the adopted band its drop would also pass the limit,
so it was dropped.

What was not checked
--------------------

* The placed DEF could not be judged for IR, since the power check needs
  routed wires. Why the VSS drop outside the band fell from 17.1 mV on the
  detailed route to under 14.8 mV on the final layout was not traced.
* No whole sign-off run, and no sign-off slack, electrical, routing, LVS or
  DRC check, was run on grid_9215b56. The pin over the slew limit is a
  reading of the flow's extraction only.
* The route stage skipped its repair on extracted wires, so the timing of
  this layout rests on the finishing stage's figures above.
* The power and IR figures are estimates, since the macros' power is only
  what the specification states.
