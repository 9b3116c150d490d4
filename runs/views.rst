Hand-off views on the placed design
===================================

The block has no routed layout yet, so ``make views`` was run on the
placed design (114,026 instances, as in run place_01d1d3a) with the
development switch that accepts a layout without signal wires. Scripts at
commit ``e92600e``, two threads::

    make views VIEWS_DIR=build/views/placed VIEWS_DEF=build/flow/place/hfu.def \
        VIEWS_ODB=build/flow/place/hfu.odb VIEWS_UNROUTED=1 THREADS=2

Every view was written in 3 minutes. Each timing model took about 37 s in
its own session, and the GDS merge 6 s. With the switch the clocks stay
ideal and the wires are estimated from the placement, so none of the
timing figures below describe the routed block.

GDS merge
---------

The merge found a layout for every standard cell. The three SRAM masters
have none in the kit and are left empty, as allowed. From ``gds.rpt``::

    empty cells  fakeregfile_128x64 (4), fakeram7_64x256 (8), fakeregfile_64x64 (2), allowed: the kit has no layout of them
    top cell     hfu, 246 cells
    die          336.582 x 170.910 um (DEF 336.582 x 170.910 um)
    placed       114026 instances, 93110 vias (DEF 114026 and 93110)
    ports        4059 pin shapes (datatype 251), 4059 labels (datatype 2), 4059 DEF pins

The platform's layer map puts port shapes on datatype 251 and labels on
datatype 2, and the kit's cells carry their pin labels on datatype 251
too, so nothing is on datatype 16.

The routed path was checked on the routed example design (``gcd``) of the
installed flow, because the block itself has no wires yet. The merge
counted 2,982 signal vias and 204 supply vias in its DEF and found all
3,186 in the output. Its GDS had no difference on any layer from the one
that the stock flow wrote (the XOR of every layer was empty, and every
layer had the same number of text labels). The view scripts without the development switch extracted its
wires, read the SPEF back for six models and passed the corner check.

``make check-gds-bad`` showed the merge failing on each bad input and
passing on the same DEF once its unlaid macro is allowed.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - A macro without layout (``fakeram7_256x32``)
     - exit 1, cell fakeram7_256x32 has no layout
   * - The same macro allowed
     - exit 0
   * - A GDS missing
     - exit 1, missing input
   * - A LEF missing
     - exit 1, missing input
   * - No signal wires
     - exit 1, the DEF has no signal wires or vias
   * - Technology LEF without its vias
     - exit 1, 0 vias in the output, 3 in the DEF

The last case is the known trap of a DEF read without its LEF vias. The
reader only warned (``Invalid via name: VIA12``), and the via count caught
it. Without the switch, ``make gds`` and the parasitics step both refused
the placed design.

Timing models
-------------

Each model was checked for the order of its clock-to-output delays by
corner (mean of the first entry of every late clock-to-output arc):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Pins
   * - func
     - 212.8
     - 153.1
     - 119.5
     - 4,059
   * - shift
     - 212.6
     - 152.9
     - 119.4
     - 4,059

The check failed, as it must, on a copy of these models in which the
func FF model was replaced by the SS one::

    views: func clock-to-output is not ordered by corner (ss 212.8, tt 153.1, ff 212.8 ps)

A one-off model session on the clock-tree database, with propagated
clocks and estimated wires, gave the clock pins an insertion of about 307
to 355 ps at SS, so a model with a tree carries it. Those figures are not
the routed block's.

What was not checked
--------------------

* The abstract, netlist, SPEF and models of the routed block. With the
  development switch the SPEF holds wires estimated from the placement,
  and the models are timed from it as they will be from the extracted one.
* Reading the views in a top level.
* The latency reports, which are written only for a layout with a tree.

Views of the routed block
-------------------------

Run views_fa03d91 is ``make views`` at two threads on the layout of run
route_fa03d91, without the development switch: the tree is propagated and
the wires are extracted from the routed layout with the kit's rules. Every
view was written in about 3 minutes, each timing model in a session of its
own (about 35 s each). The corner check passed::

    func ss, 4059 pins, 1847 clock-to-output arcs, mean 592.0 ps
    func tt, 4059 pins, 1847 clock-to-output arcs, mean 439.1 ps
    func ff, 4059 pins, 1847 clock-to-output arcs, mean 355.8 ps
    shift ss, 4059 pins, 1847 clock-to-output arcs, mean 696.1 ps
    shift tt, 4059 pins, 1847 clock-to-output arcs, mean 519.3 ps
    shift ff, 4059 pins, 1847 clock-to-output arcs, mean 422.5 ps

The GDS merge of the same layout found every standard cell and via; the
three SRAM masters stay empty, as allowed. From ``gds.rpt``::

    instances    286471 of 286 masters, 4059 pins
    signal nets  2155388 wire segments, 1995250 vias
    supply nets  18552 wire segments, 55938 vias
    die          343.224 x 173.880 um (DEF 343.224 x 173.880 um)
    placed       286471 instances, 2051188 vias (DEF 286471 and 2051188)

The views are build products and are not committed.
