Placement at depth 32
=====================

This run placed the block after the area round, at tracker depth 32, the
legal depth nearest the specification's 85,000 placed instances. RTL at
commit ``c44f915``, flow at ``8bf4b7b`` (outline with the placement growth
allowance, loop report), eight threads as in CI. A run at four threads gave the
same instance count and the same slack per clock. Timing is at SS with 5% derates, the stated
uncertainties, ideal clocks and wires estimated from placement.

Results
-------

==========================  ====================
Synthesized cells           92,956
Placed instances            113,037
Utilization                 62.1%
Core                        330.6 x 165.8 um (1.99:1)
SLVT share                  6.1% of cells
WNS clk_core                +61.1 ps
WNS clk_cfg                 +272.6 ps
WNS clk_mem                 +164.0 ps
Crossing bounds             +179.7 ps
Hold buffers at placement   15
Floorplan check             all items passed
Equivalence (placed)        EQUIVALENT
==========================  ====================

Every clock meets setup at placement. The worst clk_core paths are the NDR
outputs of head 2 (``g_head[2].u_head.ndr_read_ptr`` to ``h2_ndr_tag``),
which now come from a row select after the area round. The worst clk_mem
path is the ``mem_rd_take`` input into ``u_media.reads_outstanding``, which
the plan names as a risk (the take arrives 810 ps into the cycle).

Hazard loop by head
-------------------

The loop is reported from each head's C1 search address registers, through
the compare over every entry, the hit reduction and the stall into the C1
clock gate and the skid write.

=====  ===============
Head   Slack at SS (ps)
=====  ===============
0      +105.7
1      +99.7
2      +163.1
3      +122.7
=====  ===============

Congestion
----------

Global routing for the congestion map finds one gcell edge short of tracks,
with 22% of the die above 115% of its tracks, and the peak (151%) at the
south end of bank 0's inner column pin edge near (51.3, 77.5) um. Clock
tree, detailed routing and hold at TT and FF were not run for this record.

Open
----

* 113,037 placed instances against about 85,000 (see the area round record).
* Utilization before this change of the outline was 64.8% (same RTL).
* The picture (``place_d32.png``) is drawn from this run's placed DEF by
  ``make picture``.

Final RTL from a clean checkout (place_01d1d3a)
-----------------------------------------------

The flow was run again from a clean clone of commit ``8c79a3a`` (RTL
``01d1d3a``, which adds the fence mark of each read tag and sets the depth
default to 32) at eight threads, with the commands that CI runs.

==========================  ====================
Synthesized cells           94,856 (34,007 flops)
Placed instances            114,026
Utilization                 61.5%
Core                        332.3 x 166.6 um (1.99:1)
SLVT share                  6.4% of cells
WNS clk_core                +53.4 ps
WNS clk_cfg                 +216.9 ps
WNS clk_mem                 +114.4 ps
Hazard loop head 0 to 3     +83.8, +83.6, +72.4, +134.3 ps
Floorplan check             all items passed, 12 of 12 bad cases caught
==========================  ====================

The read-tag fence marks add 512 flops and move the loop slack by up to
90 ps between heads, because placement changes with them. Every head keeps
more than 70 ps.
