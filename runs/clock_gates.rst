Clock gates that span the die
=============================

The RTL fixes of ``e3e398a`` were laid out from synthesis at eight threads
(run route_e3e398a). The layout routed with no marker left and met setup and
hold, but the clock report of its final database missed three targets at
SS: clk_core's largest insertion and skew, and clk_tst's skew in shift.

Cause
-----

The latest clk_core sinks were the 81 registers behind head 3's intake
clock gate (``g_head[3].u_head.u_c1_gate``), which placement had spread
from x = 45 um to x = 321 um because they feed the hazard search of every
head. The gate sat at the middle of the north edge, near the clock pins, and
drove one subtree across the die: a 31 ps wire after the gate, then three
levels of BUFx4 at about 40 ps each. That subtree read 352 ps at the clock
tree stage, and routing added 37 ps to it, where the tree's mean rose by
11 ps. The gates of heads 0 and 2 were next in line.

Attempts
--------

* The tree builder's own copies of clock gates (run route_gate_copies) made
  620 copies. At the clock tree stage skew fell to 32.4 ps, but global route
  read 65,243 tracks over 115% against 33,147 and -36.7 ps of setup, and
  detailed routing still had 27,380 markers after five rounds, where
  route_e3e398a had 751. The run was stopped there.
* The flow now splits a clock gate itself, giving each 100 um of its
  registers' span along x its own copy, placed at the centre of its
  registers (50 copies), and builds the trees with BUFx8 and BUFx12f only.
  Each change was first judged alone at the clock tree stage on the
  placement of route_e3e398a, by the tree builder's own figures: no BUFx4
  gave 35.2 ps of skew and 349.6 ps largest, the split gave 33.5 and
  347.3 ps, and both together 30.7 and 344.0 ps, against 42.0 and 357.5 ps.
  Holding the gates where placement put them, which the builder otherwise
  moves toward the root, gave 41.5 and 391.9 ps and was dropped.

Result
------

Run route_95a6302 is the flow of ``95a6302`` at eight threads, from the
placement that route_e3e398a also used. Figures at SS on the final
database with extracted wires (``make clock-report targets``):

====================================  ================  ================
Figure                                route_e3e398a     route_95a6302
====================================  ================  ================
clk_core largest insertion / skew     389.3 / 77.4 ps   348.0 / 45.0 ps
clk_cfg largest insertion / skew      332.1 / 3.9 ps    317.6 / 6.0 ps
clk_mem largest insertion / skew      315.9 / 20.6 ps   320.3 / 21.5 ps
clk_tst in shift                      379.8 / 77.4 ps   335.8 / 45.0 ps
clk_core less clk_cfg, SS / TT / FF   +4.6/-2.7/-6.0    +10.8/-0.3/-5.5
Setup at the clock tree stage         +30.1 ps          +39.1 ps
Setup / hold at global route          +18.1 / +5.4 ps   +17.7 / +6.3 ps
Tracks over 115% at global route      33,147            27,862
Markers after first detailed route    751               700
Markers at end of route stage         0                 0
Finishing stage setup SS/TT/FF        +38.0/+145.2/     +51.4/+140.0/
                                      +188.7            +187.5
Finishing stage hold SS/TT/FF         +15.2/+15.3/      +17.8/+16.2/
                                      +11.9             +11.4
Placed instances (no fill)            141,850           139,069
Hold buffers                          3.34%             2.57%
Own targets met                       30 of 33          33 of 33
====================================  ================  ================

The routing ECO took nothing out of either layout.

The equivalence proof of the final netlist pairs no copy of a clock gate.
On route_95a6302 it ended with no answer after 900 s, naming the 50 copies
as registers without a partner, and also with copies of gates allowed and
with clock gates read as enables. ``make equiv-final`` now first checks that
each copy's clock, enable and test enable are driven by the same logic as
its original's, through buffers and inverter pairs, then puts each copy's
loads on its original and proves that netlist equal to the RTL
(EQUIVALENT, mode replace, with ``scan_en`` held at 0). The sign-off
command's own equiv check passed on the final netlist with the copies in
place (run full_95a6302).
