First full pass through routing
===============================

Two layouts went through detailed routing at eight threads. Run
route_e71bd70 is the flow of commit ``e71bd70`` (ports buffered, SI checks
skipped in ``func``, before the tester-clock padding was corrected). It was
the first to be finished, merged to GDS and given to the whole sign-off
command. Run route_daf448f is the flow of commit ``daf448f``, which
``make`` rebuilds from the committed files.

Detailed routing
----------------

Global routing closed with no overflow in both runs. Detailed routing did
not close. Its markers fell quickly and then stalled::

    [INFO DRT-0199]   Number of violations = 262570.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 33661.      (iteration 4)
    [INFO DRT-0199]   Number of violations = 19753.      (iteration 5)
    Violations left: 2330 Lef58EolKeepOut on M4, 2086 Lef58EolKeepOut on M2, 1679 Short on M6,
        1319 Short on M2, 1064 Lef58SpacingEndOfLine on M2, 1019 Short on M4, ...
    [INFO DRT-0199]   Number of violations = 14146.      (finishing check, route_daf448f)

The wiring check by metal alone found 105 faults. The markers sit where
global routing had asked for the most, where 42% of the die asked for more
than detailed routing can fill and up to 148% of it, that is, the centre of the north half around the hazard tracker and head
3's slice, and the media band along the south edge. Global routing counted
every track as free. With a layer adjustment of 0.25 on M2 to M7, as the
platform uses, the same placement overflowed on 140,035 gcell edges (run
route_adjust25), so the layout needs about a quarter more routing room
than a 62% utilization of this core gives, or less wire. This was not
solved in this pass. The route stage now stops detailed routing after 45
minutes and lists the markers.

Timing on extracted wires
-------------------------

Repair on extracted wires (hold margin 3 ps) took route_daf448f from
-13.0 ps of setup (total -40.6 ps, 100 pins at or over their limits) to
+2.0 ps in three rounds, with hold at +10.7 ps over both modes at the slow
and fast scenes and no pin over its limit. The router's lines stand in
``tools/log_excerpts.rst``.

These figures are the router's own, on an extraction that reads the
shorted nets as one. The finishing stage's report on the same layout,
which extracts despite the faults, reads hold -40.9 ps at FF between
``u_sequencer.error_head`` (clk_core) and ``u_regs.error_flags`` (clk_cfg).
The sign-off command's slack check on route_daf448f, with its own
extraction, passed all 36 items (``build/signoff/routed``, worst path of
each report):

=====  ======  ==============  =============
Mode   Corner  Setup (ps)      Hold (ps)
=====  ======  ==============  =============
func   SS      +67.1           +34.8
func   TT      +292.1          +30.6
func   FF      +414.0          +26.5
shift  SS      +7,264.6        +21.1
shift  TT      +7,422.1        +17.2
shift  FF      +7,513.1        +10.1
=====  ======  ==============  =============

The layout still holds the router's shorts, so these figures are those of
a layout that is not yet clean.

Sign-off
--------

The whole sign-off run of route_e71bd70 gave these verdicts before the
session ended (``build/signoff/e71``)::

    PASS  lock, size, design, placement, grid
    PASS  equiv        6 of 6 items passed, 1371 s
    FAIL  structure    fail unread_input: 11 unread inputs not listed under [[allow]]
    FAIL  crossings    fail unlisted/func: 20650 crossings with no [[crossing]] entry
    FAIL  lvs          fail shorts: 1104 shorts ...
                       fail opens: 5 of 128796 nets open ...

The unread inputs (the byte offsets of the AXI addresses and the reserved
bits of the owner words) and the crossings (FIFO pointers and handshakes,
FIFO words and the three reset pins) are now listed in
``signoff/hfu.toml``. The structure check passes with them on
route_daf448f. The crossings entries have not yet been judged, because
that check takes about 40 minutes. The shorts and opens are those of the
router and stand in ``signoff/pending``.

The scan shift through all 32 chains and the reset from X passed on the
routed netlist of route_daf448f (``make scan-shift reset-xcheck``, 18 s),
which the router's shorts do not enter.

The CI subset of the sign-off checks on route_daf448f passed structure,
placement, grid, slack and macros, and failed routing (4 of 44 items) on
the router's markers. What was not run: the whole sign-off of
route_daf448f, the power and IR checks, DRC, and the crossings check with
its new entries.
