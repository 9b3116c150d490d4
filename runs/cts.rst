Clock trees and hold after the tree
===================================

The clock tree stage (``flow/cts.tcl``) builds the trees of clk_core,
clk_cfg and clk_mem behind their clock muxes, pads clk_cfg to clk_core,
reorders the scan chains, brings clk_tst to the muxes and repairs setup and
hold in both modes. These runs decided its shape. Latencies are the mean of
early and late arrival at the register clock pins, on wires estimated from
placement with clock wires at M5's resistance.

Tree cells
----------

With LVT buffers (commit ``9900f6f`` before this change) the clk_core tree
came out with a mean latency of 351.5 ps at SS and its SRAM clock pins at
396 ps, over the 380 ps limit. SLVT buffers took the mean to 324.3 ps and
the largest register latency to 340.7 ps, with 38 ps of skew. The tree adds
about 1,400 SLVT cells, about 1% of the cells. Five BUFx4 delay cells at
the root of the clk_cfg tree bring its mean from 212.8 to within a few ps
of clk_core (``cts:`` lines of the stage log).

Hold buffers and the scan chains
--------------------------------

The first hold repair after the tree stopped at its buffer cap with hold
still failing, having inserted about 24,000 buffers. Nearly all of the
failing ends were scan inputs::

    Startpoint: g_head[1].u_head.rwd_free_ptr[1]$_DFFE_PP_
    Endpoint: g_head[1].u_head.g_rwd_payload[3].row_value[8]$_DFF_P_
      ... g_head[1].u_head.rwd_free_ptr[1]$_DFFE_PP_/QN -> .../row_value[8]$_DFF_P_/SI
      -26.61   slack (VIOLATED)          (ff)

The chains were stitched by location before the tree existed, so a link
often ran from a register under one leaf buffer to a neighbour under a
later one, behind a clock gate. ``flow/scan_reorder.tcl`` now keeps each
chain's flops, ends and ports, groups the flops between the ends by leaf
clock net and runs the groups from the latest clock to the earliest. Hold
buffers after the tree fell from about 24,000 to 6,407, and setup after the
repair rose from +29.7 to +35.9 ps.

Shift mode
----------

Once the shift constraints took part in the repair (``flow/modes.tcl``),
shift at the fast corner showed 11,028 hold misses and a -5,200 ps check at
each clock mux:

* every path into a scan flop's D pin was timed, although no flop samples D
  while scan_en is 1, because the library gives D a hold check with no
  condition on SE;
* the reset pins reached the registers through the test-mode reset path;
* the functional clock pins were inputs with an input delay that met
  clk_tst at each mux as a gating check.

The shift constraints now hold the functional clock pins low and the
resets high, and skip the scan flops' D checks (``constraints/hfu_shift.sdc``).
That left 82 misses, which showed that clk_tst reached the clk_core mux
330 ps late over one unbuffered wire from its east pin. ``flow/test_clock.tcl``
gives each mux a chain of repeaters from the pin and pads the early domains
at their mux. The first version chased the latest domain and added 24 pads
(585 ps of shift insertion at SS). With a fixed target and one pad only
while a domain is more than half a pad short, it adds five, and the three
domains' shift means lie within 3.2 ps of each other (457.3 to 460.5 ps at
SS).

The functional constraints likewise skip the scan flops' SI checks, which
timed every chain link as a functional path. At global route a link across
the die had been the worst setup path (-115 ps).

===========================  ===================  ==================  ===============
Run                          Hold buffers after   Setup after tree    Hold after tree
                             the tree             (ps, SS)            (ps)
===========================  ===================  ==================  ===============
``9900f6f``, LVT tree        about 24,000 (cap)   +29.7               +11.2
reordered chains, SLVT       6,407                +35.9               +11.8
both modes (``f710ef5``)     7,464                +9.6                +11.6
SI checks skipped, ports     6,024                +17.7               +12.3
buffered (``ad1fd44``)
===========================  ===================  ==================  ===============

What was not checked here: the figures rest on estimated wires. The clock
report on the routed block, by mode and corner, is in the run record of the
first routed pass.
