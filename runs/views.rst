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

Run views_fa03d91 was ``make views`` at two threads on the layout of run
route_fa03d91, without the development switch. The tree was propagated and the wires were extracted by the router with
the kit's rules. Each timing model was written in a session of its own
(about 35 s each), and the corner check passed with a mean clock-to-output
of 592.0, 439.1 and 355.8 ps in ``func`` at SS, TT and FF. The views of that
run were not read back by any tool, and three of them fell short of the
hand-off list, as the next section shows.

Release views and their read-back
---------------------------------

Run views_1f9dae2 is ``make views views-check`` at two threads on the same
layout (route_fa03d91), with the scripts of ``1f9dae2`` (later commits change
only comments and documents)::

    make views views-check THREADS=2 VIEWS_LAYOUT=route_fa03d91 \
        -o build/flow/final/hfu.odb -o build/flow/final/hfu.def

The two ``-o`` hold the final database, which was copied from the flow's
build, so that make does not rerun the flow. The run took 5 minutes 35 s:
about 2 minutes of extraction, 33 s for each model, 8 s for each sample-port
session and 53 s for the read-back. make kept the GDS that ``make gds`` had
merged from the same DEF with the same script earlier in the same build
folder (1 minute).

The same command was run again at ``870afeb``, whose view scripts differ
from ``1f9dae2`` only in a comment. It took 7 minutes 27 s on a loaded
machine and passed the read-back. The abstract, the netlist, the six models,
the six constraint files and every latency and sample-port report came out
the same byte for byte, and the SPEF differed only in its date line.

What changed from views_fa03d91
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SPEF of views_fa03d91 was the router's own extraction. The technology
LEF gives the cut layers no resistance, and the router's extraction ignores
one set on them: its SPEF came out the same byte for byte with the kit's
values set. The sign-off command extracts with those values (17.2 ohm a cut
on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), and its wires
differ (the first segment of ``h0_req_addr[5]`` reads 48.6 ohm there and
47.8 ohm in the router's SPEF), so the models were timed on other wires
than sign-off's. The SPEF is now extracted by OpenROAD from the
final DEF with the kit's via resistances, and it equals the sign-off
command's ``parasitics/SS.spef`` of full_fa03d91 in every line but the date.
That SPEF is the same for SS, TT and FF, because ASAP7 has one set of
extraction rules, so one file serves all corners.

The abstract's VDD and VSS pins held every supply shape of the block, on M1
to M9 (VDD 9,297 rectangles and 28,067 vias, VSS 9,255 and 27,871). They
now keep only the M9 straps (9 of VDD and 8 of VSS), on which the bumps
land, and the rest lies under the obstructions.

The constraints were a copy of the committed files, which need the sign-off
command's clock-arrival procedures, and a ``write_sdc`` form with a
reference register for each port, resolved without parasitics at SS only. Each model session now
writes ``sdc/hfu_MODE_CORNER.sdc`` with the clock arrivals of its corner as
numbers, measured with the extracted wires and without the driving cells,
as the models were.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - views_fa03d91
     - views_1f9dae2
   * - Mean clock-to-output, func, SS / TT / FF (ps)
     - 592.0 / 439.1 / 355.8
     - 586.9 / 436.3 / 354.3
   * - Mean clock-to-output, shift, SS / TT / FF (ps)
     - 696.1 / 519.3 / 422.5
     - 693.5 / 518.9 / 423.6
   * - Supply pin rectangles, VDD / VSS
     - 9,297 / 9,255, on M1 to M9, with vias
     - 9 / 8, on M9
   * - Constraints for another timer
     - reference registers, SS, no parasitics
     - numeric arrivals, each corner, extracted wires

Read-back
~~~~~~~~~

``make views-check`` read every view once with the tool that will use it.

* The router (OpenROAD 26Q2) read the technology LEF and the abstract. The
  cell is a ``BLOCK`` of 343.224 by 173.880 um, the size of the DEF's die.
  Its 4,059 signal pins are the netlist's ports, one for one, and each
  touches one edge: the head pins the north, the media pins the south and
  the register pins the west edge. The VDD and VSS pins hold all 162 and
  160 bump points of ``signoff/hfu_bumps.toml``, and obstructions cover the
  die on M1 to M9. One instance was then placed at (10, 10) um in an empty
  top, and the top was written as a DEF.
* The layout viewer (the klayout module 0.30.12) read the abstract with the
  technology LEF: one cell ``hfu`` of 343.224 by 173.880 um with all 4,061
  pins, VDD and VSS among them. It read the GDS: one top cell ``hfu`` of
  343.224 by 173.880 um, only the three SRAM masters empty, and a label for
  each of the 4,059 signal pins. In each layout one instance was placed in a
  new top cell, which was then the only top. The viewer's read of the
  abstract was added at ``3ba87d1``, and ``make views-check`` was run again
  on the same views with it (45 s, the same verdicts). In a one-off run
  outside the target, the viewer also refused the abstract cut to 300,000
  bytes (``Expected token: h2_req_addr[29] (inside MACRO/PIN)``).
* The timer (OpenROAD 26Q2) read each of the six models in a top with one
  instance of it, reported four arcs of each, and timed 24 slacks in
  ``func`` (12 sample ports) and 12 in ``shift`` (6 ports) with the model's
  numeric constraints. The same ports were timed on the final database with
  the same constraints and the extracted SPEF, in a session of the router
  with that corner alone.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - SS, largest difference (ps)
     - TT (ps)
     - FF (ps)
     - Allowed (ps)
   * - func
     - 0.9
     - 0.4
     - 0.4
     - 2.0
   * - shift
     - 1.0
     - 1.0
     - 0.8
     - 2.0

A few lines of ``check/hfu_func_ss.rpt`` (model against block, ps)::

    clk_core -> h0_drs_data[0] Reg Clk to Q
      ^ -> ^ 614.05:614.05
    port                 check      block     model difference
    h0_req_addr[0]       setup      340.2     340.2      +0.0
    h0_drs_data[0]       setup      151.7     151.3      -0.4
    mem_wr_data[0]       setup      123.0     122.1      -0.9
    cfg_rdata[31]        hold       221.2     221.0      -0.2

The input checks agree exactly and the clock-to-output arcs within 1 ps,
which is the interpolation of the model's tables. The model matches only
with the block's 5% derates applied at the top. In a one-off session of the
timer without them, outside the make target, the head outputs' slack rose by
30 ps (h0_drs_data[0] setup 182.1 against 151.3 ps, func at SS), while the
inputs did not move, because the setup and hold arcs already contain the
derate and the clock-to-output arcs do not.

The numeric files count each budget from the mean arrival, and sign-off
from one register near the mean with its own early and late arrival. On
the same layout the sample ports' slack under the numeric files differed
from sign-off's form as follows (numeric minus sign-off's, both checks
alike to 0.2 ps, except h0_drs_data[0] hold at TT, -5.9 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_core inputs
     - +25.5
     - +18.8
     - +15.9
   * - clk_core outputs
     - +6.6
     - +4.8
     - 0.0 to +4.0
   * - clk_mem inputs
     - +29.7
     - +22.9
     - +17.9
   * - clk_mem outputs
     - -5.5
     - -3.4 to -8.1
     - -3.7
   * - clk_cfg inputs
     - +25.9
     - +19.6
     - +16.3
   * - clk_cfg outputs
     - -15.6
     - -11.7
     - -9.8
   * - clk_tst, shift
     - 0.1 to +35.6
     - -6.2 to +25.5
     - -5.2 to +22.1

Bad inputs
~~~~~~~~~~

``make views-check-bad`` links every view into a folder of its own, spoils
one and runs the read-back there. Each case failed as it must:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Verdict
   * - Abstract cut to 300,000 bytes
     - ``hfu.lef does not end with END LIBRARY``
   * - ``hfu_func_tt.lib`` cut to 2,000,000 bytes
     - ``the timer cannot read hfu_func_tt.lib: STA-1866``
   * - ``hfu_shift_ff.lib`` removed
     - ``missing or empty view .../hfu_shift_ff.lib``
   * - The SS model in place of ``hfu_func_ff.lib``
     - ``hfu_func_ff differs from the block by 291.4 ps at a sample port``

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The models were compared at 12 ports in ``func`` and 6 in ``shift``, not
  at all 4,059, and only with the driving cells left out, as they were
  written.
* Sign-off's own port check was not run on the numeric constraints. The
  block's worst slack under them, without driving cells, was positive in
  every session: setup +44.4 ps (func, SS) and hold +16.3 ps (func, FF),
  +12.6 ps in shift at FF (``logs/ports_*.log``).
* No chip-level run read the views beside other blocks, and no router
  connected to the abstract's pins or bumps.
* The GDS was read and its labels compared, but no DRC or LVS ran on it.
  It was merged by the same script from the same DEF as the GDS that
  full_fa03d91 checked, but the two files differ in their bytes (the merge
  was not compared further, for example by an XOR).
* The GDS has no labels on the supply nets, and no metal fill.
* The SRAM macros have no layout and only a typical timing view, so every
  timing figure through an SRAM pin is an estimate.

The views are build products and are not committed.
