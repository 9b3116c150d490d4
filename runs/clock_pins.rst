Clock pins together
===================

On route_fa03d91 the tester clock entered on the east edge and reached the
three clock muxes over chains of repeaters up to 268 um long, one mux on
each of three edges, before any tree. Its insertion in shift was 466.9 ps
at SS after routing and 464.7 ps on the same layout's clock tree database.
These runs put the four clock pins together, each clock mux beside its own
pin, so that clk_tst in shift costs little more than the functional trees.

Every run here stops at the clock tree stage, at four threads, on the
synthesized netlist of the first full pass. The clock figures come from
``make clock-report`` on the stage's database (one session a mode and
corner, wires estimated from placement with clock wires at M5's resistance,
no derates). The before figures were measured the same way on the clock
tree database of route_fa03d91 (run cts_fa03d91, at four threads as its
log shows).

Cause
-----

With all four pins at the middle of the south edge (run clock_pins_south,
commit ``8b75902``), the tester clock reached each mux within 6 um and
clk_tst fell to 379.6 ps at SS, only 0.4 ps under the limit. The functional
clk_core tree had grown from 335.4 to 373.4 ps, and the padded clk_cfg tree
followed it to 373.8 ps. Its latest sinks lay all over the die (the tree is
balanced), so the cost was ahead of the first branch. The capture clock of
a tracker register shows it::

    _115109_/Y (OA222x2_ASAP7_75t_SL)                80.9  the clk_core mux
    clkbuf_0__055390_/Y (BUFx16f_ASAP7_75t_SL)      103.1  fanout 1
    clkbuf_2_0_0__055390_/Y (BUFx16f_ASAP7_75t_SL)  143.5  fanout 2
    clkbuf_3_1_0__055390_/Y (BUFx4_ASAP7_75t_SL)    179.7  fanout 1
    clkbuf_4_2__f__055390_/Y (BUFx8_ASAP7_75t_SL)   217.5  fanout 4

The tree ran about 100 um of trunk north before it branched, because most
of the 27,745 clk_core registers lie in the north half, behind the head
ports and in the tracker. On cts_fa03d91, with the clk_core pin at the
middle of the north edge, the root buffer branched four ways and the tree
reached 335.4 ps. The media logic of
clk_mem, with 5,389 registers, lies in the south half, and its tree fell
from 336.5 to 280.4 ps once its mux stood beside its pin instead of about
91 um inside the die. That tree had room for the trunk.

Change
------

The four clock pins stand 2 um apart at the middle of the north edge on M5
(``flow/pins.tcl``), in the order clk_cfg, clk_core, clk_tst, clk_mem. The
placement stage puts each clock mux in the row beside its pin
(``flow/place.tcl``, muxes found by ``flow/clock_mux.tcl``). The clk_cfg
registers are held during the timing-driven placement to a box at the mean
place of the heads' C1 registers from the first placement, sized so that
the registers fill under a third of it (run clock_pins_north: 873
registers in 157.8 to 190.4 by 129.0 to 161.5 um, its middle about 30 um
south of the pins). The AXI pins stay on the west edge. clk_cfg is still padded to
clk_core at its root, now with eight delay cells. The floorplan check holds
the four clock pins to the middle of the north edge with clk_tst among the
functional ones, and two new bad cases show it failing.

Run clock_pins_north (commit ``a667a9c``) gave::

    [INFO CTS-0901]  Latency 37.4 - 340.6 ps, skew 303.2 ps, ...   (clk_core)
    cts: mean latency at ss clk_core 316.7 clk_cfg 159.9
    test_clock: clk_cfg mux 7 um from the port, 1 repeaters
    test_clock: shift_ss means clk_core 306.3 clk_cfg 301.0 clk_mem 308.9, pad 20.9 ps

A second make of the same commit placed the block again and wrote a
placement database identical to the first, so the clock tree stage was not
repeated.

Clock trees after the change
----------------------------

Insertion is the largest register or macro latency and skew its spread,
both in ps. In shift every register is clocked by clk_tst, so its row
covers all three domains.

========  ======  ============  ================  ================
Clock     Corner  cts_fa03d91   clock_pins_south  clock_pins_north
========  ======  ============  ================  ================
clk_core  SS      335.4 / 37.0  373.4 / 23.7      334.4 / 37.8
clk_cfg   SS      318.6 / 4.8   373.8 / 1.7       314.6 / 1.6
clk_mem   SS      336.5 / 15.8  280.4 / 13.6      311.8 / 16.2
clk_tst   SS      464.7 / 37.0  379.6 / 23.7      323.9 / 37.8
clk_core  TT      258.2 / 29.7  294.7 / 24.2      256.2 / 27.0
clk_cfg   TT      247.7 / 5.2   292.2 / 2.0       242.1 / 1.8
clk_mem   TT      264.0 / 16.3  221.1 / 13.9      247.3 / 17.1
clk_tst   TT      359.3 / 29.7  298.9 / 24.2      251.2 / 30.9
clk_core  FF      217.2 / 25.8  254.5 / 26.4      216.2 / 24.1
clk_cfg   FF      209.4 / 5.7   247.9 / 2.4       202.9 / 2.2
clk_mem   FF      225.5 / 17.1  191.3 / 15.4      213.2 / 17.3
clk_tst   FF      302.9 / 25.8  257.5 / 26.4      215.8 / 31.8
========  ======  ============  ================  ================

The mean clk_core insertion less that of clk_cfg is -0.4, -3.3 and -4.4 ps
before (SS, TT, FF in ``func``), -9.5, -8.9 and -7.8 ps from the south
edge, and +2.3, +0.7 and +0.9 ps from the north edge. In shift it is +5.1,
+2.8 and +2.5 ps from the north edge. On the routed block route_fa03d91
clk_core reached 347.6 ps with 45.7 ps of skew and clk_tst 466.9 ps at SS,
so routing added about 12 ps to the clock tree stage's figures there.

Timing at the clock tree stage
------------------------------

The stage's own summary after repair, over every scene of both modes:

===========================  ===========  ================  ================
Figure                       cts_fa03d91  clock_pins_south  clock_pins_north
===========================  ===========  ================  ================
Worst setup slack (ps)       +19.9        +0.8              +17.2
Worst hold slack (ps)        +10.3        +5.8              +5.3
Setup TNS (ns)               0.0          0.0               0.0
Hold buffers inserted        4,438        5,488             4,518
===========================  ===========  ================  ================

Single-corner sessions on the same databases, with the 5% derates, in
``func``, gave the worst slack of each group (setup at SS, hold at FF):

=====================================  ===============  ===============
Paths                                  cts_fa03d91      clock_pins_north
=====================================  ===============  ===============
AXI inputs to registers                +531.8 / +19.9   +364.0 / +101.4
Registers to AXI outputs               +437.8 / +107.1  +195.1 / +203.7
clk_cfg registers to clk_core          +104.3 / +23.4   +61.5 / +30.2
clk_core registers to clk_cfg          +228.0 / +21.3   +200.7 / +28.4
From the C1 search registers           +59.7 / +17.8    +60.4 / +19.4
Every path                             +8.5 / +7.7      +17.4 / +14.7
=====================================  ===============  ===============

The AXI ports lose 168 and 243 ps of setup slack to the wire from the west
edge and keep over 190 ps. The crossings from clk_cfg to clk_core lose
43 ps, on the sequencer's reads of the ownership table, and keep 61 ps.
From the south edge the worst path of such a session at SS was -5.2 ps, a
head port's valid into a clock gate of its write payload. The placed hazard loop read 77.8,
69.5, 87.2 and 148.9 ps for heads 0 to 3 from the north edge, against
120.2, 112.2, 98.9 and 147.3 ps before, and after the tree its worst path
has 60.4 ps.

Not checked
-----------

The block was not routed with the new pins, so no routed or extracted
clock figure, router marker count or sign-off check exists for it, and
route_fa03d91's clk_tst figure stays in ``signoff/pending``. The target
check on this database (``make targets``) met every clock target and
failed only on that pending row, which covers no miss here. Shift-mode
slack was read only from the stage's summary. Equivalence, the scan shift
simulation and the early sign-off were not run on these layouts. Before
each mux the tree builder also put two buffers on the clock port's own
net, about 40 ps, in every run here, which was not examined further.

Routing the north arrangement
-----------------------------

Run route_clock_pins_north routed the north arrangement at four threads.
Global routing ended with 127 gcell edges short of tracks (route_fa03d91:
one), and detailed routing left 77,182 markers, 51,966 of them in x = 120
to 200 um, y = 100 to 160 um. That area holds the box of the clk_cfg
registers (157.8 to 190.4 by 129.0 to 161.5 um), which overlaps the band
behind the head ports that placement already keeps at half density.

The closure layout (run route_7a38128, flow of commit ``7a38128`` at eight
threads on the RTL with the review fixes) keeps the pins and the clock
muxes of the north arrangement and places the clk_cfg registers without a
box. At its clock tree stage clk_cfg's own tree reached 221.4 ps at SS
against clk_core's 322.6 ps and was padded to 320.3 ps, and in shift the
mean insertions at SS were 306.7 ps (clk_core), 309.5 ps (clk_cfg) and
301.7 ps (clk_mem). Global routing ended with one gcell edge short, as in
route_fa03d91, and the route stage with no router marker.
