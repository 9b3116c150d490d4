=========================================
Host failover unit integration notes
=========================================

The host failover unit (cell ``hfu``) is one flat hard block in ASAP7. You
place one copy per DDR5 channel, four in all. Each copy contains its own
14 SRAM macros, its clock trees and its scan chains, and is powered from
bumps over its own M8 and M9 mesh. The die is 343.224 um by 173.880 um,
with the four head ports on the north edge and the media port on the
south edge. What the block does at its ports is specified in the *Host
failover unit interface*, and its structure and clocking in the *Host
failover unit specification*.

Views
=====

``make views`` writes every view of the routed block under
``build/views/``, and ``make gds`` writes the GDS alone. Both read the
final layout of the flow (``build/flow/final/hfu.def`` and ``.odb``). Set
``VIEWS_DEF``, ``VIEWS_ODB`` and ``VIEWS_DIR`` to take the views of another
layout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``hfu.gds``
     - The layout with the standard cells as instances of the kit's cell
       layouts. Port shapes are on datatype 251 of their metal and their
       labels on datatype 2. ``gds.rpt`` gives the shapes on each layer.
   * - ``hfu.lef``
     - Abstract (``CLASS BLOCK``) with every signal pin, the VDD and VSS
       pins and obstructions on M1 to M9 over the whole die
   * - ``hfu_func_ss.lib`` and the other five
     - Timing models of each mode (``func``, ``shift``) at each corner
       (``ss``, ``tt``, ``ff``). Each has one cell ``hfu`` and is in ps and
       fF, like the kit.
   * - ``hfu_MODE_CORNER_latency.rpt``
     - Clock insertion inside the block for that mode and corner
   * - ``hfu.v``
     - Netlist of the final layout without taps and fill cells
   * - ``hfu.spef``
     - Parasitics extracted from the routed wires with the kit's rules
   * - ``sdc/hfu_MODE.sdc``
     - Constraints of each mode as committed, with the port budgets
   * - ``sdc/hfu_MODE_layout.sdc``
     - The same constraints as the routed layout resolves them
   * - ``sdc/hfu_MODE_model.sdc``
     - The constraints that the timing models were written from

The kit has no layout of the SRAM macros (``fakeram7_64x256``,
``fakeregfile_64x64`` and ``fakeregfile_128x64``). They are empty cells in
the GDS, and the merge lists them in ``gds.rpt``. Treat them as black boxes
at chip DRC and LVS, from their LEF. The macros also have only a typical
timing view, so every figure that depends on an SRAM pin is an estimate.

Each timing model is written in a session that loads its corner alone,
because with several corners loaded the fast model carries the slow
clock-to-output and hides hold misses at the top. ``make views`` checks
that each mode's clock-to-output falls from ``ss`` to ``tt`` to ``ff``.
The models are written without the neighbour's driving cell on the
inputs, so that the driver is not counted into every arc. Your top-level
constraints supply the real drivers.

The models leave out exceptions given with ``-to`` or ``-through``, such
as the bound on the scan outputs in ``func``. Give the scan ports their
own constraints at the top (see `Test mode and scan`_).

Modes and constraints
=====================

The block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - ``test_mode``, ``scan_en``
     - Clocks
   * - ``func``
     - 0, 0
     - ``clk_core``, ``clk_cfg`` and ``clk_mem`` run, ``clk_tst`` is held low
   * - ``shift``
     - 1, 1
     - ``clk_tst`` clocks every register of the three domains

Time the top in each mode with that mode's models. The committed files
state the port budgets against the mean clock arrival at the block's
registers, and they source a helper of the sign-off command that finds
that arrival on the layout. The ``_layout.sdc`` copies have the helper's
answer written out. Each port delay there names the register whose
clock arrival is nearest the mean as its ``-reference_pin``, so you can
read them in any timer without the helper.

Port budgets
============

Each budget is the external delay at the block's pins, counted from the
mean clock arrival at the block's registers. The neighbour's registers
must see the same arrival, which your clock tree provides. The block
meets these budgets with a ``BUFx4_ASAP7_75t_L`` driving each input and
10 fF on each output. Your side of each interface must close in what is
left of the period.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 14 19 19

   * - Interface
     - Edge
     - Clock
     - Pin layers
     - Input max/min (ps)
     - Output max/min (ps)
   * - Head N Req, RwD, NDR and DRS (``hN_req_*``, ``hN_rwd_*``,
       ``hN_ndr_*``, ``hN_drs_*``)
     - north
     - clk_core
     - M5, M7
     - 430 / 25
     - 430 / -20
   * - Link down (``hN_link_down``)
     - north
     - clk_core
     - M5, M7
     - 380 / 25
     -
   * - Media write, read and response queues (``mem_*``)
     - south
     - clk_mem
     - M5, M7
     - 810 / 30
     - 810 / -40
   * - Registers, AXI4-Lite (``cfg_*``)
     - west
     - clk_cfg
     - M4, M6
     - 950 / 50
     - 950 / 50
   * - Resets, test and scan
     - east
     -
     - M4, M6
     - see `Resets`_ and `Test mode and scan`_
     -
   * - Every port in ``shift``
     -
     - clk_tst
     -
     - 2000 / 0
     - 2000 / 0

The heads' pins lie west to east in head order, each head in its own
quarter of the north edge. The media scheduler samples the queue heads and
returns ``mem_wr_take`` and ``mem_rd_take`` in the same clk_mem cycle,
which is why the media inputs have the widest budget of the block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 14 28

   * - Pin
     - Period
     - Place
     - Layer
     - Domain
   * - ``clk_core``
     - 0.952 ns
     - north edge, middle
     - M5
     - heads, tracker, log, issue, read tags, sequencer, all SRAMs
   * - ``clk_cfg``
     - 1.904 ns
     - west edge, 151.9 um from the south
     - M4
     - AXI4-Lite, registers, ownership and policy
   * - ``clk_mem``
     - 1.25 ns
     - south edge, middle
     - M5
     - media port and the clk_mem side of the FIFOs
   * - ``clk_tst``
     - 10 ns
     - east edge, 151.9 um from the south
     - M4
     - every register in ``shift``

clk_cfg must be divided 2:1 from the same PLL as clk_core and reach the
block's pins edge-aligned with it. The two clocks are synchronous, and
paths between them are timed in both directions with no synchronizer.
Inside the block, the clk_cfg tree is padded at its root so that its
insertion lies within 40 ps of the clk_core tree's, which keeps the edges
aligned at the registers. Any skew that your tree leaves between the two
pins therefore falls on these crossings, which the block closed with the
pins aligned. Treat the pair as one related group in your clock plan.

clk_mem is asynchronous to the other clocks. Every path between clk_mem
and clk_core enters a two-stage synchronizer or leaves the storage of an
asynchronous FIFO. You need no timing relation between clk_mem and the
other clocks at the top.

The insertion inside the block is given for each clock pin in the timing
models (``min_clock_tree_path`` and ``max_clock_tree_path``) and in the
latency reports beside them. Your tree must reach each clock pin early
by that insertion, so that the block's registers and their neighbours see
the same arrival. The figures of the routed block are recorded with its
run in ``runs/``.

Resets
======

The three resets (``rst_core_n``, ``rst_cfg_n``, ``rst_mem_n``) are active
low and asynchronous at the pins, on the east edge. Each is released
through a two-stage synchronizer in its own domain, so you can drive it
from any clock or from a chip reset controller. Hold each reset low for
at least eight clk_cfg cycles with the functional clocks running. You can
assert each reset alone, and the *Host failover unit interface* (section
Resets) gives what each does at the ports. The media scheduler must be
reset with ``rst_mem_n``.

A reset pin reaches only its synchronizer's first stage, so the block
bounds it to one clk_core period from the pin and checks no hold on it.

Test mode and scan
==================

``test_mode`` switches every domain to ``clk_tst`` through a clock mux
beside each clock pin. ``scan_en`` shifts the chains and also enables
every clock gate. Tie both low in functional operation. The block has 32
chains (``scan_in[31:0]`` to ``scan_out[31:0]``), each inside one clock
domain. The layout flow writes each chain's domain and length to
``scan_chains.txt`` in the build folder of the stage that last ordered
the chains.

In ``func`` the scan ports are only bounded to one clk_core period, from
``scan_in`` into the chains and from the chains to ``scan_out``, and their
hold is not checked, because no register uses scan data while
``scan_en`` is low. In ``shift`` every port has 2000 ps of maximum and 0 ps
of minimum delay against clk_tst.

Power
=====

The block has one supply pair, VDD and VSS. Cells are fed by
M1 and M2 followpins, M5 and M6 straps every 10.8 um, M7 risers every
20 um for each rail and a top mesh on M8 and M9. The macros have M5 and
M6 straps of their own every 5.4 um (M5 every 2.7 um over the register
files). Behind the head ports, in a band 28 um deep, only every second
M5 strap pair joins the rails. The mesh has a 2.0 um M9 strap of each rail every 40 um and a
2.0 um M8 strap of each rail every 10 um, with VDD and VSS interleaved.
It is built in ``flow/grid.tcl``.

Place the supply bumps on the mesh at a pitch of 40 um per rail, VDD and
VSS interleaved with VSS offset by 20 um in both directions. Each bump
sits on an M9 strap of its rail.
The sites are listed in ``signoff/hfu_bumps.toml``, which ``make bumps``
writes from the floorplan. In the abstract, every supply shape of the
block is part of the VDD or VSS pin, but you connect only at these M9
sites.

The static IR drop limit of 3% per rail (19 mV at the slow corner's
0.63 V) is used up inside the
block, from the M9 straps under the bumps to the cells and macro pins.
Budget the drop in the package and bumps at the chip level. The macros
draw 30 mW in all.

Routing layers
==============

Signals and clocks inside the block route on M1 to M7. M8 and M9 carry
only the supply mesh. The abstract obstructs M1 to M9 over the whole die,
so you route no signal over the block, and you reach its pins at the die
edge on the layers in the budget table.

What is not signed off yet
==========================

The block is not signed off. The open items stand in
``signoff/pending``, and the README gives the state of each target.
