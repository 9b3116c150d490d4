Routing capacity from the grid and the outline
==============================================

The last CI run stopped in the route stage: its global route ended with no
overflow, so the router wrote no congestion report file, and the stage
failed to open it. The stage now reads the overflow from the total row of
the final congestion table (commit ``65bb34f``). Rebuilt at eight threads,
the committed flow (run route_b7260d7) again ended its global route with no
overflow, but the repair after it left the incremental update an overflow
of 11,511 tracks, the crowding rose from 39,499 to 72,646 tracks over 115%
of what detailed routing can fill, and setup at global route read
-220.13 ps, as in route_e91fcb6. That run was stopped before detailed
routing.

Where the capacity went
-----------------------

Two causes were judged on the clock tree database of each variant at four
threads, with the router's routability estimate (a first detailed route on
a copy, without timing) and a global route with timing:

* The supply grid. M5 and M6 straps stood every 5.4 um, twice as dense as
  the kit's grid, and every M5 strap met every rail of its net with a via
  stack through M3 and M4. M6 is one of the two crowded horizontal layers.
* The outline. The core allowed for 8% growth of the cell area over
  synthesis, but the routed block had grown by 14.5% (64.5% utilization in
  route_e91fcb6 against the 62% target).

===============================  ===========  ===========  ============  ===========  ==============
Variant                          Estimated    Violations   Die over      Tracks over  Setup at first
                                 violations   a net        100%          115%         global route
===============================  ===========  ===========  ============  ===========  ==============
Committed flow (b7260d7)         590,542      9.5          45%           41,481       -273.7 ps
E1: M5 and M6 at 10.8 um         370,155      7.4          37%           21,489       -173.7 ps
E2: core sized for 15% growth    440,994      8.0          41%           22,486       -235.5 ps
E3: E1 and E2                    93,707       2.5          37%           13,489       -179.5 ps
===============================  ===========  ===========  ============  ===========  ==============

At 10.8 um the global router counts 8.7% more M6, 4.5% more M5 and 1.7%
more M3 and M4 capacity. By the router's estimate E3 would route, though
crowded, where the committed flow would not (2.5 against 9.5 estimated
violations a net where they lie). E3's core is 338.9 x 169.6 um, the die
343.2 x 173.9 um.

Detailed route of E3
--------------------

The full route stage on E3 (run route_e3, eight threads) met setup at
global route after repair (-4.8 ps, hold +12.6 ps), but the incremental
update again spread an overflow of 3,762 tracks and left 36,133 tracks
over 115%. Detailed routing stopped at its 45-minute limit with 5,338
markers (14,146 in the best earlier layout, route_daf448f), falling too
slowly to close. Of the 5,330 markers in its report, 4,350 lay in one box
of about 30 x 24 um at the north edge (x = 165 to 195 um, y over 150 um),
behind the write-data pins of heads 1 and 2 and the DRS pins of head 2,
on their port buffers, hold buffers and first registers.

The second repair and the grid over the macros
----------------------------------------------

A fresh global route of E3's repaired netlist left 14,310 tracks over
115% but read -94.5 ps of setup. A second repair on it, followed by the
incremental update, met setup (+5.8 ps) and left the update an overflow of
1,713 tracks and 24,544 tracks over 115%. Commit ``80d754f`` makes the
route stage do so: repair, route afresh, repair again, then legalize.

The sparser core straps raised the static drop at the macros. In the
router's own grid analysis of E3's placement (an estimated 153 mW, the
bump points as sources, the kit's sheet resistances), the worst drop was
5.62% on VDD at bank 1's mask file with the sparser core straps alone, and
2.30% (VDD) and 2.78% (VSS) once the log macros kept M5 and M6 straps
every 5.4 um and the register files M6 straps every 5.4 um of their own.
Together with M8 straps every 10 um, M7 risers every 20 um for each rail
and the register files' own straps up to M8 (commits ``d9ce648`` and
``8a3e6ab``), this is the committed grid. The old grid read 10.96% and
11.79% in the same analysis, which overstated the sign-off command's
figures of layout_49a01e5 by a factor of 1.3 to 1.4.

Two further changes were judged on the same basis and dropped:

===================================  ===========  ===========  ==============
Variant (each with the grid above)   Estimated    Tracks over  Setup after
                                     violations   115% (end)   repair
===================================  ===========  ===========  ==============
Committed (route_80d754f)            61,954       17,782       +1.0 ps
Placement aiming at 85% of capacity  69,452       26,031       +2.5 ps
Head pins spread bus by bus          352,425      48,841       -0.2 ps
===================================  ===========  ===========  ==============

Spreading each head's pins evenly over its quarter of the edge, bus by
bus, moved the crowding into the middle of the die and was far worse than
the pin placer's own order.

Result
------

Run route_80d754f is the flow of ``80d754f`` at eight threads, which
``make`` rebuilds. Its global route had no overflow, and after the two
repairs setup at global route was +1.02 ps and hold +13.39 ps. The first
detailed route stopped after 10 minutes with 813 markers, which the router
put down to markers at obstructions, pins and supply wires that it could
not move, and the calls of the repair on extracted wires took them to
160. The repair itself was undone,
since its changes did not route, and left 7 pins over their slew limit
(worst on a scan input of head 3's DRS rows). The finishing stage counted::

    router_violations 137
    wiring_faults 0
    antenna_violations 0

=======================  ================  ===============  ==============
Run                      Markers           Wiring faults    Utilization
=======================  ================  ===============  ==============
route_daf448f            14,146            105              64.5%
route_e91fcb6            83,401            192              65.1%
route_e3                 5,338             not finished     61.7% (tree)
route_80d754f            137               0                62.4%
=======================  ================  ===============  ==============

Of the 137 markers, 110 lie in the north-edge box of route_e3 (x = 160 to
200 um, y = 140 to 180 um), and 12 at the pins of log macros. They are
end-of-line keep-out and spacing on M2 and M4 and shorts on M2, M4 and M6.

Routing ECO on the routed block
-------------------------------

Three scripted ECOs were tried on the routed databases, at four threads,
and none was kept. On route_80d754f:

* Stripping the wires of the 135 nets that the markers name and routing
  them again from their guides, in rounds of 10 minutes. The first round
  ended with 783 markers, so the trial was stopped.
* A site of padding on each side of the 918 cells within 1 um of a marker,
  legalization (19 cells moved over 12 rows, the farthest 4.8 um) and a
  detailed route of 15 minutes from the wires that were left. It ended
  with 1,729 markers.

On route_98747e9 (below), two further detailed routes of 400 s each from
the wires that were left, with nothing stripped, ended with the same 37
markers, and the router judged that the count no longer falls.

In the crowded rows there is no free track to win by rerouting, and moving
cells there disturbs far more wire than it frees. Each layout stays as the
flow leaves it.

Room behind the middle of the head ports
----------------------------------------

Of route_80d754f's 137 markers, 110 lay behind head 1's east end and head
2's west end. A partial blockage at 50% over x = 150 to 210 um and the top
25 um of the core, held during global placement only, spreads those rows
(commit ``98747e9``). A blockage at 50% over the whole 12 um band along
the north edge was worse (83,297 estimated violations, 25,358 tracks over
115% at the end) and was dropped. The local box read 66,129 estimated
violations and 21,834 tracks over 115% at the end, slightly more than
route_80d754f, but with the tightest area moved from the north edge to
the top of head 2's read-tag file.

Run route_98747e9 is the flow of ``98747e9`` at eight threads, which
``make`` rebuilds. Setup at global route was +16.98 ps and hold +10.55
ps. The first detailed route stopped after 4 minutes with 931 markers, and
the routing calls of the repair on extracted wires took them to 44. The
repair's own rounds were undone, since their changes did not route, and
left 10 pins over their slew or load limit. The finishing stage counted 37
router markers (7 metal spacing on M4, 7 shorts on M2, 4 each on M4 and
M6, the rest end-of-line rules), no wiring faults and no antenna
violations. The markers are spread: the densest 20 um square holds 6.
Utilization after routing is 62.3%.

Sign-off
--------

Run full_80d754f is the whole sign-off run (``signoff run``, three jobs)
on the layout of route_80d754f in both modes at SS, TT and FF::

    PASS  size, placement, structure, design, grid, rtl, corners, macros, lock
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  power        6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  lvs          6 of 7 items passed
            fail shorts: 45 shorts: h2_drs_data[122] to net23159, h2_rwd_data[130] to net16757, ...
    OPEN  routing      4 of 18 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst g_head[3].u_head.g_drs_row[0].row_value[107]$_DFF_P_/SI 0.4109 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (182.62, 169.84) in hfu, ...
            note: the deck ran on 126 of the die's 630 windows; --seed draws others

The IR, slack and parasitics checks failed only on the rows of
``signoff/pending`` that no longer had a miss under them, which were then
removed. The static drop was 1.62% on VDD (11.3 mV) and 2.08% on VSS
(14.6 mV), both worst at a clock leaf buffer beside head 0's read-tag file
(126.95, 52.65 um), against 5.08% and 4.89% with the old grid (run
layout_49a01e5). Setup and hold by the slack check:

=====  ======  ==========  ==========  ==========
Mode   Check   SS (ps)     TT (ps)     FF (ps)
=====  ======  ==========  ==========  ==========
func   setup   +118.0      +328.3      +436.6
func   hold    +30.3       +26.8       +24.0
shift  setup   +7,358.8    +7,534.2    +7,639.4
shift  hold    +26.3       +21.3       +12.6
=====  ======  ==========  ==========  ==========

Run layout_98747e9 is the sign-off command's layout checks (``--only``
structure, placement, grid, macros, routing, lvs, slack, electrical and
parasitics, two jobs) on the layout of route_98747e9. Structure,
placement, grid and macros passed, and slack and parasitics failed only on
the stale pending rows::

    OPEN  routing      4 of 16 items passed
            fail rules/Metal_Spacing/M4: 7 in .../routing/violations.txt: VSS and _034520_ at 88.570 49.020 um, ...
            fail rules/Short/M2: 7 in .../routing/violations.txt: _008511_ and h2_rwd_data[98] at 229.365 169.983 um, ...
    OPEN  lvs          6 of 7 items passed
            fail shorts: 12 shorts: _008511_ to h2_rwd_data[98], _038157_ to _039037_, ...
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 27 pins over; worst scan_en_l1_8/A 0.5037 ns (at most 0.32), ...

=====  ======  ==========  ==========  ==========
Mode   Check   SS (ps)     TT (ps)     FF (ps)
=====  ======  ==========  ==========  ==========
func   setup   +115.5      +330.2      +435.3
func   hold    +25.7       +24.3       +21.1
shift  setup   +7,416.6    +7,559.7    +7,645.4
shift  hold    +37.4       +23.9       +14.6
=====  ======  ==========  ==========  ==========

On this layout the worst slews are on the scan enable tree (two
second-level buffer inputs at 0.504 ns at SS), where route_80d754f had
none. Why the tree's first level drives them more slowly here was not
traced.
