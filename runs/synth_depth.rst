Synthesis by tracker depth
==========================

The block was synthesized from the RTL at commit ``e10b191`` at the real clock
(clk_core 0.952 ns) with the SS libraries, LVT first and SLVT logic where a
path needs it, once at the planned depth of 128 and once each at 32, 64 and 96.
The depth is the only difference between the four runs. You can repeat a row
with::

    make synth SYNTH_DIR=build/synth_d64 TRACKER_DEPTH=64

Results
-------

Cells include the inverters and buffers that synthesis places (about 37,000 at
128). Cell area is the standard cells alone. The 14 macros add 13,699 um2 at
every depth. Slack per clock is the worst setup slack of the paths that the
clock captures, with ideal clocks and wires by fan-out. The estimate column is
the synthesis estimate of the layout (wires, clock tree and port buffers), which
covers all clocks together.

=====  =======  =========  =========  ======  ========  ========  ========  ==========
Depth  Cells    Cell area  SLVT       Flops   clk_core  clk_cfg   clk_mem   Estimate
       (std)    (um2)      share                (ps)      (ps)      (ps)      (ps)
=====  =======  =========  =========  ======  ========  ========  ========  ==========
32     132,204  20,659     2.7%       38,983  -73       +330      +61       +1
64     147,843  22,919     3.5%       41,994  -169      +335      +5        -10
96     163,801  25,212     5.4%       45,005  -95       +412      +40       +3
128    178,636  27,429     4.8%       47,981  -172      +376      +2        -23
=====  =======  =========  =========  ======  ========  ========  ========  ==========

Each step of 32 entries adds about 15,500 cells, 2,300 um2 and 3,000 flops.
At 128 every flop is a ``DFFHQNx1`` (47,942), ``DFFHQNx2`` (36) or ``DFFHQNx3``
(3), each of which has an ``SDFH`` scan twin, and the 439 ICGs that the RTL
instantiates are kept.
SLVT stays far below the specification's cap of 28% at every depth. The
setup misses by ideal clocks at 64 and 128 end on the write queue storage
(``u_media.u_write_fifo.storage``), from the entry registers of ``u_issue``::

    Endpoint u_media.u_write_fifo.storage[0][307]$_DFFE_PP_/D, slack -171.9206
    Startpoint u_issue.result_entry_q[6]$_DFF_P_/CLK, rising edge of clk_core

The estimate's worst path at 128 is the media take input into the count of
outstanding reads, at -23 ps::

    Path from mem_rd_take to u_media.reads_outstanding[9]$_DFF_P_/D: starts at 785.291,
    arrives at 1183.094, is needed at 1160.507, slack -22.587

Placed instances
----------------

Placed instances are estimated as the synthesized cells, plus 5% for the
buffers that placement and repair add, plus tap and end cells. The tap count
assumes a core at 62% utilization in a 2:1 rectangle, rows of 0.27 um, a tap
every 50 um along a row (25 um apart in the checkerboard) and an end cell at
each end of a row. Macros that cut rows are not counted.

=====  =========  ============  ===========  ================
Depth  Cells      Core (um)     Tap and end  Placed instances
=====  =========  ============  ===========  ================
32     132,218    333 x 166     5,400        about 144,000
64     147,857    344 x 172     5,700        about 161,000
96     163,815    354 x 177     6,000        about 178,000
128    178,650    364 x 182     6,300        about 194,000
=====  =========  ============  ===========  ================

No depth in the legal range comes near 85,000 placed instances. Depth 32 comes
nearest, at about 144,000. The logic that follows the depth (the tracker and the
per-entry state of the issue unit) is only about a quarter of the cells at 128
(46,400 of 178,650). At depth 32 the four head units still hold 4,356 flops
each, the three media FIFOs 8,988 and the issue unit 7,096, so the size is set
mostly by logic that does not follow the depth. Every depth is also above the
110,000 synthesized cells up to which the sign-off command fits this machine in
one level.

Equivalence
-----------

``make equiv`` proved the netlist at depth 128 equal to the RTL of the same
commit (exit 0, all four clocks, ``scan_en`` held at 0, ``scan_out`` taken
off both sides, the 14 macros compared at their pins) in about 3 minutes.

To see the target fail, one ``AND2x2`` of the netlist at commit ``2665dbc`` was
changed to an ``OR2x2``. The target then failed with exit 2 after
17 minutes and named the changed cell as the first suspect. The other depths
were not proved.

Early sign-off of the constraints
---------------------------------

``signoff run --early`` was run three times at depth 128 while the functional
constraints were mended, the first time on a netlist from an earlier state of
the RTL and then twice on the netlist above. Each run took 20 to 50 minutes.

The first run, with clk_tst defined in the functional mode, failed two checks.
The specification's limits give clk_tst no uncertainty in that mode, and
clk_tst reached the DRS data clock gates through the clock muxes with no bound
from clk_core::

    fail uncertainty/func: clk_tst: no [[timing.clock]] gives uncertainty_ns
    fail crossings/func: clk_core to clk_tst: no bound on the paths to
        g_head[0].u_head.u_drs_data_gate.u_icg/ENA, ... and 2 more

The three clock muxes (``test_mode ? clk_test : clk_func``) are mapped to
``OA222x2`` with a redundant term of both clocks, so clk_tst keeps a timing arc
to every functional register even while ``test_mode`` is 0. The logic is
correct and free of glitches with ``test_mode`` static. The functional mode now
defines no clk_tst and holds the port low by case analysis, and the scan ports
are held there by a bound of one clk_core period. The same run showed that the
FIFO storage exceptions also cut the hold check of each entry's own recirculation
path, so they are now limited to the reading clock.

=====================  ==========  ==========  ==========
Check                  First run   Second run  Third run
=====================  ==========  ==========  ==========
sdc                    fail        pass        pass
constrained            fail        fail        pass
exceptions             pass        fail        fail
=====================  ==========  ==========  ==========

The second run failed only on the clk_tst input, which had neither a delay nor a
bound. In the second and third runs the four exceptions on the scan ports match
no path, because the synthesized netlist ties ``scan_out`` low and has no scan
flops::

    fail paths: 4 of 15 exceptions match no path in any mode: set_max_delay at
        constraints/hfu_func.sdc:73, set_false_path at constraints/hfu_func.sdc:74, ...

These paths exist only once the layout has swapped the scan flops and stitched
the chains, so the check is expected to pass on the placed design. That has not
been run yet.

What was not run
----------------

Timing here is from synthesis alone, before placement, clock tree and repair.
No depth was placed, so the buffer share and the tap count are estimates. The
shift mode was judged only by the early checks above, on a netlist without scan
flops.
