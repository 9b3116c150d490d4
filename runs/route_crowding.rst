Crowding behind the clock tree
==============================

The first pass through routing (run route_daf448f) left 14,146 router
markers. Of the 19,732 markers that the router's report listed at its
last full check, 15,688 lay north of y = 129 um between x = 126 and
294 um, around heads 1 to 3 and the hazard tracker, and about 1,400 of
the M4 markers touched the supply via stacks. The horizontal layers carry
the load (global route of route_daf448f)::

    M2   44.35%   M3   38.88%   M4   59.35%   M5   28.97%   M6   55.26%   M7   30.35%

By the router's estimate, 40% of the die asked for more than detailed
routing can fill, up to 133% near (179.0, 166.4) um.

Where the wire goes
-------------------

A count of half-perimeter wire by driver on the placement of
route_daf448f put the log macros' read data first among the named
drivers: the pre-image and data outputs of both banks made 250,000 of the
973,000 um of horizontal wire, because each bank sent data, pre-image and
mask (1,088 bits) to one merge and bank select. Commit ``5da3a6f`` merges
each bank's read beside the bank, so that one 512-bit line leaves it.

Trials at placement and behind the tree
---------------------------------------

Each trial was placed, and some given their trees, at four threads from
the netlist of ``5da3a6f``. Each database was then routed globally twice
with no timing, once with every track free and once with a 0.25 layer
adjustment on M2 to M7, and the router's routability check judged the placement.
The percentage is the router's own share of the die that asks for more
than detailed routing can fill. OLD is the database of route_daf448f.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement: edges over at 0.25, tightest area
     - Behind the tree: share over, free / at 0.25
     - Hold buffers (tree stage)
     - Setup behind the tree (ps)
   * - OLD (route_daf448f)
     - 4,774, 125%
     - 41% / 30%
     - 6,024
     -
   * - E0: ``5da3a6f`` as committed
     - 2,349, 121%
     - 37% / 28%
     - 4,560
     - +20.7
   * - E1: density 0.56 and ``improve_placement``
     - 2,527, 124%
     - 41% / 32%
     - 6,685
     -
   * - E2: E1 and one site of padding in placement
     - 3,418, 122%
     - not run
     -
     -
   * - E4: density 0.65, one site of padding in legalizing only, and ``improve_placement``
     - not judged
     - 41% / 35%
     - 5,329
     - +34.7

The merged read took the share behind the tree from 41% to 37%. Lower
density and padding both made it worse behind the tree: the spread cells
need longer wires and more repair, and E1 had 3,499 endpoints failing
setup behind the tree against E0's clean start. E2 also lost 72 ps at
placement. The committed flow keeps density 0.65 and no padding.

Global route of the merged read
-------------------------------

The flow of ``5da3a6f`` at eight threads stopped in global routing with
28 gcell edges short of tracks, all in one column at x = 197.2 to
197.8 um, from 45 to 75 um up::

    comment: capacity:9 usage:11 congestion:2   bbox = (197.2200, 73.5300) - (197.7900, 74.1000)

The router counted 6,435 nets across the edge of the area from x = 0 to
198.9 um, for 7,400 tracks.

That column is the west edge of head 2's read-tag file. The outer read-tag
files stood one halo from the banks, 4 um in front of the data columns'
pins, and horizontal nets between the middle and the banks had to cross
the files on M6, the only horizontal layer over them (capacity 9 a gcell).
The placement's tightest area also lay in the 4 um gap at bank 0. Commit
``892924e`` stands the outer files back from the banks by a gap as wide
as the middle one (review table row B5). Its global route at eight
threads still stopped, with 10 edges short along the west edge of head
2's file, now at x = 183.0 um. By the router's estimate 44% of the die
asked for more than detailed routing can fill, up to 143% near (182.4,
37.6) um, and 6,453 nets crossed the edge of the area from x = 0 to
183.5 um, for 7,190 tracks.

The cut through the middle of the die carries 6,453 nets for 7,190
tracks. Each head's assembled line (512 bits of data and 64 of mask) goes
to both banks' selects, so every line crosses the middle: about 2,300
nets. A trial RTL that selected each pair of heads on its own side and
ORed the two pairs' selections (not committed) was meant to let one line
for each pair cross instead of two. Synthesis gave 95,721 cells (960
more), and its global route at eight threads crossed the cut with 6,388
nets, only 65 fewer, while the demand over all layers rose from 40.7% to
43.6% and 42 gcell edges were left short, at head 2's file and in the
north band. By the router's estimate 41% of the die asked for more than
detailed routing can fill, up to 143% near (200.6, 119.7) um, and 6,388
nets crossed the edge of the area from x = 0 to 184.7 um, for 7,304
tracks.

The trial was dropped.

Detailed routing past the overflow
----------------------------------

Commit ``49a01e5`` let the route stage go on past a global route with
overflow (run route_49a01e5, the flow of ``892924e`` at eight threads).
The first global route left 6 gcell edges short. After repair, the
incremental update rerouted the nets around them and the crowding rose
sharply, setup at global route fell to -330 ps, and detailed routing gave
up after 45 minutes with 120,490 violations after 13 rounds. The
incremental update of 5 nets had left an overflow of 15,023 and rerouted
them with the nets around the congestion. The router's estimate then read
91,743 tracks over 115%, 5 gcell edges short and up to 149% of what
detailed routing can fill near (173.3, 166.4) um, and ``report_worst_slack
-max`` read -330.01 ps. The repair on extracted wires did nothing on a
route so far from closing. The router's lines stand in
``tools/log_excerpts.rst``.

A second trial at six threads from the same tree replaced the incremental
update with a full global route after repair. It also read -284 ps of
setup and 57,591 tracks over 115%, so the incremental update was not the
cause. The merged read and the wider read-tag gaps were judged by their
global routes, which did not close where the frozen RTL and floorplan
close with none (route_daf448f), and the layout that went past the
overflow was far worse. The three commits were reverted (``c6ff960``,
``ef4fe3b``, ``868d989``), so that the flow again rebuilds the layout of
route_daf448f with the functional constraints of ``0e7c170``.

=============================  ===================  ==================  ==============  ==================
Run                            Global route          Tracks over 115%    Setup at GR     Detailed route
=============================  ===================  ==================  ==============  ==================
route_daf448f (frozen RTL)     0 edges short         22,675              not recorded    14,146 markers
route_5da3a6f (merged read)    28 edges short        27,043              not reached     not reached
route_892924e (wider gaps)     10 edges short        51,435              not reached     not reached
route_pairs (trial RTL)        42 edges short        69,221              not reached     not reached
route_49a01e5 (past overflow)  6, then 5 short       91,743              -330 ps         120,490 markers
=============================  ===================  ==================  ==============  ==================

The rebuild of the reverted flow (frozen RTL and floorplan, functional
constraints of ``0e7c170``, eight threads) then stopped in global routing
too, with 3 gcell edges short in the north band at x = 180 um, where
route_daf448f had closed with none. By the router's estimate 45% of the
die asked for more than detailed routing can fill, up to 140% near
(179.0, 166.4) um, with 39,461 tracks over 115%.

So the global route of this block sits at the edge of closing whatever the
RTL or read-tag gaps, and the revert does not give back a layout that
closes. Commit ``e91fcb6`` lets the route stage go on past the overflow
again (run route_e91fcb6), so that CI and the release get a routed
layout, with its markers listed.

What was not run: a detailed route of the merged read on the frozen
floorplan, and the whole sign-off of route_49a01e5 beyond the layout
checks below.

Layout of the committed flow
----------------------------

Run route_e91fcb6 is the flow of ``e91fcb6`` at eight threads, which
``make`` rebuilds. Past the 3 short edges, the update after repair
crowded the die again (``report_worst_slack -max`` read -220.13 ps at
global route), and detailed routing gave up after 8 rounds with 83,466
violations, as in route_49a01e5. The repair on extracted wires again did
nothing. The router's lines stand in ``tools/log_excerpts.rst``.

The finishing stage counted 83,401 router markers, 192 wiring faults and
no antenna violations. Its own extraction, which keeps the shorted nets,
read setup +77.5 ps at SS, +187.2 at TT and +229.9 at FF, and hold -36.8,
-44.6 and -50.2 ps. The block has 131,104 placed instances without fill.
This layout is worse than route_daf448f, which stays the best routed
layout; its figures in the README are those of route_daf448f where the
row says so.

Layout checks of route_49a01e5
------------------------------

The sign-off command's layout checks ran on the layout of route_49a01e5
(run layout_49a01e5, ``--only`` with every layout check but the RTL
checks and gate-level simulation, three jobs), the first run of its power
and IR checks on this block::

    PASS  size, placement, structure, grid, rtl, macros, corners
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  power        6 of 6 items passed
    OPEN  lvs          fail shorts: 1232 shorts: VDD to VSS to _000627_ to _000643_, ...
                       fail opens: 1 of 129756 nets open: net18210
    FAIL  electrical   fail slew/func/SS: 660 pins over; worst ... g_drs_row[1].row_value[70]$_DFF_P_/SI 1.579 ns (at most 0.32)
    FAIL  parasitics   fail SS: 1 of 129666 loaded nets have no or partial parasitics (unrouted or open?): net18210
    FAIL  slack        fail setup/func/SS: -0.13147 ns (at least 0), h0_rwd_data[91] to g_head[0].u_head.g_rwd_payload[3].row_value[124]$_DFF_P_/D
    FAIL  ir           fail drop/VDD: 5.0816 % (at most 3), 35.6 mV at u_log.g_bank[1].mask.u_macro (276.938, 113.712)
                       fail drop/VSS: 4.8861 % (at most 3), 34.2 mV at g_head[0].u_readtag.tags.u_macro (126.282, 58.752)

The crossings check passes with the configuration's entries, which the
frozen RTL shares, since the merged read changed no crossing. The slew,
open-net and setup misses sit on the router's shorts and on a layout that
was not repaired on extracted wires. The IR drop is a finding of its own:
both worst points lie at macros, which reach the supply only through their
M4 pins and the M5 straps that cross them, so the macro grid needs more
connection. The power and IR figures are estimates, since the macros'
power is only what the specification states. The DRC and routing checks
of this run had not finished when this record was written.

The slack check on route_e91fcb6 (run routed_s1, ``--only slack,routing``)
passed 34 of 36 items, with hold met at every corner in both modes::

    FAIL  slack        34 of 36 items passed, 3475 s
        fail setup/func/SS: -0.030877 ns (at least 0), g_head[0].u_head.c1_search_line[17]$_DFF_P_/QN to g_head[0].u_head.beat_valid_q$_DFF_P_/D; 19 of 36784 endpoints miss
        fail output_setup/func/SS: -0.097986 ns (at least 0), g_head[3].u_head.drs_read_ptr$_DFF_P_/QN to h3_drs_data[148]; 7 of 1847 endpoints miss

Its routing check had not finished when this record was written.
