Own targets after the clock tree
================================

This run measured the targets that the sign-off command does not judge on
the clock tree stage's database, the first with built trees and repaired
hold. The flow scripts were those of commit ``9900f6f``, and the database was
copied out of ``build/flow/cts`` before it was measured, so that a later run of
the flow could not change it. It is placed but not routed, so every figure
rests on wires estimated from placement, with clock wires at M5's resistance.
You repeat it with::

    make targets TARGETS_DB=build/flow/cts/hfu.odb

``make clock-report`` runs ``scripts/clock_tree.tcl`` once for each mode and
corner, at two threads, with only that corner's Liberty loaded and the 5% OCV
derates taken off. A sink's latency is the mean of its early and late arrival
of the rising edge, counted from the clock's source edge, so it holds the
neighbour's driver that the SDC puts on every input (about 11 ps at SS). Skew
and insertion count the clock pins of every register and macro (34,007 flops
and 20 macro pins). The 285 clock-gate pins sit inside the tree and are
reported apart. The report also counts every register and macro clock pin
of the design, and none lay outside the three domains' trees or in two of
them.
``make targets`` then runs ``scripts/check_targets.py`` on the clock reports
and on the stage's DEF.

Clock trees
-----------

Insertion is the largest sink latency, with the mean beside it. In shift
every register is clocked by clk_tst through its domain's clock mux, so the
figures for clk_tst cover every domain.

=========  ======  ===============  =========  ==========================
Clock      Corner  Insertion (ps)   Skew (ps)  clk_core less clk_cfg (ps)
=========  ======  ===============  =========  ==========================
clk_core   SS      340.2 / 323.7    38.1       +5.0
clk_cfg    SS      320.1 / 318.7    3.2
clk_mem    SS      305.8 / 296.2    13.6
clk_core   TT      262.0 / 246.6    32.7       +0.8
clk_cfg    TT      247.7 / 245.8    3.7
clk_mem    TT      242.1 / 232.0    14.3
clk_core   FF      220.6 / 205.4    30.2       -0.9
clk_cfg    FF      208.5 / 206.3    4.4
clk_mem    FF      208.4 / 198.0    16.6
clk_tst    SS      570.8 / 548.2    58.9
clk_tst    TT      475.4 / 456.3    44.4
clk_tst    FF      428.6 / 410.8    39.5
=========  ======  ===============  =========  ==========================

Every functional domain meets the specification's skew and insertion limits
at all three corners, and the padded clk_cfg tree lies within 5 ps of
clk_core. The clk_tst insertion misses the 380 ps limit at every corner. The
clk_tst net runs from its pin on the east edge to the three clock muxes with
no buffer, because the tree builder ran in the functional mode, where clk_tst
is held low. Each mux is an ``OA222x2`` that takes clk_tst on four inputs, so
the net carries twelve loads over about 260 um. Behind the muxes the shift
trees are the functional ones, with the same skew. The skew over all three
domains at SS (58.9 ps) lies 1 ps under the limit, because the clk_mem sinks
arrive about 40 ps before those of clk_core.

The estimate depends on the tool. On a DEF of the same stage's tree before
its repairs (``tree.odb``), plain OpenROAD read 363.1 ps of clk_core insertion
at SS, 44.0 ps of skew and a core to cfg difference of +11.9 ps, where the
router read 340.2, 38.2 and +5.0 ps. The router prices clock trunks by the
layers that they will be routed on.

Layout
------

==========================  ================================  ===================
Target                      Result                            Verdict
==========================  ================================  ===================
Placed instances            124,593 against about 85,000      miss (pending)
SLVT share                  7.4% of 124,579 cells             met (at most 28%)
Hold-buffer area            2.57% (6,407 buffers, 544.6 um2)  met (under 7%)
Utilization                 63.7%                             met (62%, 4 points)
Outline                     332.3 x 166.6 um, 1.99:1          met (1.8 to 2.2)
Pin sides                   4,059 pins on their edges         met
==========================  ================================  ===================

Placed instances leave out fill and decap cells, and the SLVT share counts
every standard cell with taps. Utilization counts cells, taps and macros over
the row area. The band on instances is 10%, and those on utilization and the
outline are the floorplan check's.

Hold buffers are told by name. The hold repair names each buffer
``hold`` and a number, and no other step uses that name, so the check counts
those instances and fails if one of them is not a buffer. The 6,407 so named
are exactly the 2 of placement and the 264, 22, 3,554 and 2,565 that the
clock tree stage's four hold repairs report inserting.

Bad cases
---------

``make targets-bad`` first gives the unchanged inputs a pending row for each
key that they miss, and requires a pass. It then requires each of the
fourteen cases in ``tests/cases/targets_*.json`` to fail on its own item,
which must pass on the unchanged inputs. All fourteen were caught: skew,
insertion and the core to cfg difference moved past their limits, a
truncated sink list, a truncated summary, a corner that did not run, clock
pins outside every domain's tree or in two, a pin on the wrong edge, SLVT
over its share, hold buffers over their area, a flop with a hold buffer's
name, a lower utilization and a stale pending row.

Open
----

* The clk_tst insertion misses in shift at every corner, and needs a pending
  row under ``clock_insertion`` until the flow buffers clk_tst.
* 124,593 placed instances against about 85,000 (already pending).
* No routed database exists yet. The clock report's extraction and SPEF
  paths were not run on this design, and every figure here is an estimate
  from placement.
