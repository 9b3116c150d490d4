First placement
===============

The first placement ran the flow through placement on the first full
synthesis (tracker depth 128, 206,796 cells, before the area round) with four
threads. It decided two things: the floorplan and scan stitching work at full
size, and the block is far too large at depth 128.

Results
-------

==========================  ================
Placed instances            243,514
Utilization                 65.4%
Core                        395.8 x 198.2 um
SLVT share                  11.0%
WNS clk_core (SS)           -251.8 ps
WNS clk_cfg (SS)            +258.9 ps
WNS clk_mem (SS)            -121.4 ps
Scan chains                 32 stitched, 28 clk_core, 1 clk_cfg, 3 clk_mem
Floorplan check             all items passed, every bad case caught
==========================  ================

The worst clk_core paths were 128-wide selections in the RTL
(``g_head[*].u_readtag.need_q`` into the tag register file, -252 ps, and
``u_issue.valid_q`` into ``job_rollback_q``, -249 ps). The worst clk_mem
path ran from the ``mem_rd_take`` input (810 ps budget) into
``u_media.reads_outstanding`` (-121 ps).

Faults found and fixed
----------------------

Scan chains first ended on write FIFO storage and started on the clk_cfg
reset synchronizer. The crossing bounds then covered the scan port paths,
which missed by about 1.1 ns. Chains now start and end away from crossings,
and the floorplan check enforces it. The check also lost two chains where
setup repair had put an inverter on a chain net, so it now follows every
one-input buffer and inverter.

A 50% density cap in the bank channels moved the congestion peak only from
142% to 140% and was dropped.

What followed
-------------

The RTL was trimmed for area and timing (see the area round record), and the
outline now allows for the growth of standard-cell area in placement.
