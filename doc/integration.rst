=========================================
Host failover unit integration notes
=========================================

The host failover unit (cell ``hfu``) is one flat hard block in ASAP7. You
place one copy per DDR5 channel, four in all. Each copy contains its own
14 SRAM macros, its clock trees and its scan chains, and is powered from
bumps over its own M8 and M9 mesh. The four head ports and the clock pins
are on the north edge, the media port on the south edge, the register port
on the west edge and the resets and test ports on the east edge. What the
block does at its ports is specified in the *Host failover unit interface*,
and its structure and clocking in the *Host failover unit specification*.

.. include:: integration/source.inc

.. include:: integration/signoff_source.inc

Views
=====

``make views`` writes every view of the routed block into ``build/views/``
from the final layout of the flow (``build/flow/final/hfu.def`` and
``.odb``). Each file can also be made alone with the command in the table.
Set ``VIEWS_DEF``, ``VIEWS_ODB`` and ``VIEWS_DIR`` to take the views of
another layout, and ``VIEWS_LAYOUT`` to name it in the written constraints.

.. list-table::
   :header-rows: 1
   :widths: 27 45 28

   * - File
     - Contents
     - Command
   * - ``hfu.gds``
     - The layout merged with the kit's cell layouts, with every row
       filled by filler cells. No metal fill is inserted. Port shapes are
       on datatype 251 of their metal and their labels on datatype 2.
       ``gds.rpt`` gives the shapes of each layer.
     - ``make gds``
   * - ``hfu.lef``
     - Abstract (``CLASS BLOCK``) with its size, every signal pin, the VDD
       and VSS pins on their M9 straps, and obstructions over the whole die
       on M1 to M9
     - ``make build/views/hfu.lef``
   * - ``hfu_MODE_CORNER.lib``
     - Timing model of mode ``func`` or ``shift`` at corner ``ss``, ``tt``
       or ``ff`` (six files), one cell ``hfu``, in ps and fF like the kit
     - ``make build/views/hfu_func_ss.lib`` and so on
   * - ``sdc/hfu_MODE_CORNER.sdc``
     - The constraints of that mode with the clock arrivals of that corner
       written out as numbers. Any timer reads them.
     - ``make build/views/sdc/hfu_func_ss.sdc``, made with the model
   * - ``hfu_MODE_CORNER_latency.rpt``
     - Clock insertion inside the block for that mode and corner
     - made with the model
   * - ``hfu.v``
     - Netlist of the final layout without taps and fill cells
     - ``make build/views/hfu.v``
   * - ``hfu.spef``
     - Parasitics of the routed wires, extracted with the kit's rules and
       via resistances. ASAP7 has one set of extraction rules, so this one
       file serves all three corners. It is the same extraction as the
       sign-off command's for each corner.
     - ``make build/views/hfu.spef``

Each timing model is written in a session that loads its corner alone,
because with several corners loaded the fast model carries the slow
clock-to-output and hides hold misses at your level. ``make views`` checks
that each mode's clock-to-output falls from ``ss`` to ``tt`` to ``ff``.
The models and the numeric constraints are written without the
neighbour's driving cell on any input, the clock pins included, so that no
arc holds the driver's delay. Your own constraints supply the real drivers.
The folder also holds ``sdc/hfu_MODE_model.sdc``, the constraints that the
models were written from, which source the sign-off command's clock-arrival procedures.

The models leave out exceptions given with ``-to`` or ``-through``, such
as the bound on the scan outputs in ``func``. Give the scan ports their own
constraints at your level (see `Test mode and scan`_).

Time the models with the block's derates (``set_timing_derate -early 0.95
-late 1.05`` on cell delays). Their clock-to-output arcs are nominal and
match the block only with that derate, while their setup and hold arcs
were computed with it.

.. include:: integration/model_check.inc

``make views-check`` reads every view back: the abstract by the router
into an empty top with one placed instance, the abstract and the GDS by the
layout viewer into empty tops, and each model by the timer in a top of its
own, timed with its numeric constraints and compared with the block's own
timing at sample ports. It fails on a missing, truncated or unreadable view, and on a
model that differs from the block by more than 2 ps.

The kit has no layout of the SRAM macros (``fakeram7_64x256``,
``fakeregfile_64x64`` and ``fakeregfile_128x64``). They are empty cells in
the GDS. Treat them as black boxes at chip DRC and LVS, from their LEF. The
macros also have only a typical timing view, so every figure that depends
on an SRAM pin is an estimate.

Clocks
======

.. include:: integration/clock_pins.inc

The loads are the pin capacitances of the SS models. The block was closed
with a ``BUFx4_ASAP7_75t_L`` driving every input, the clock pins included.
Drive each clock pin from a buffer at least that strong, placed close to
the pin. The models give the insertion as a table of the input
transition (``min_clock_tree_path`` and ``max_clock_tree_path``), so read
it there for the slew that your tree delivers.

clk_cfg must be divided 2:1 from the same PLL as clk_core and reach the
block's pins edge-aligned with it. The two clocks are synchronous, and
paths between them are timed in both directions with no synchronizer.
Inside the block, the clk_cfg tree is padded at its root so that its
insertion lies within 40 ps of the clk_core tree's. Any skew that your
tree leaves between the two pins falls on these crossings, which the block
closed with the pins aligned, so treat the pair as one related group and
balance them to the same edge. clk_mem is asynchronous to the other
clocks. Every path between clk_mem and the other clocks enters a
two-stage synchronizer or leaves the storage of an asynchronous FIFO, so
you need no timing relation between clk_mem and the other clocks.

Insertion delay
---------------

The port budgets count from the mean clock arrival at the block's
registers, so your tree must reach each clock pin early by that mean to
give the block's registers and their neighbours the same arrival. The
table gives the mean (the figure to balance against) and the earliest and
latest arrival at any sink of the tree, macros included, with the block's
derates.

.. include:: integration/insertion.inc

Port budgets
============

Each budget is the external delay at the block's pins, counted from the
rising edge of its clock as it arrives, on average, at the block's
registers. The neighbour's registers must see the same arrival, which your
clock tree provides. An input's budget comes from the window in which the
neighbour keeps the data stable at the pin, and an output's from the setup
and hold that the neighbour needs at the pin, its own wire and logic
included. Your side of each interface must close within that window.

.. list-table::
   :header-rows: 1
   :widths: 24 8 13 12 43

   * - Ports
     - Mode
     - Clock, edge
     - Max / min at the pin (ps)
     - Neighbour's window
   * - Head inputs: ``hN_req_*`` and ``hN_rwd_*`` (valid and payload),
       ``hN_ndr_ready``, ``hN_drs_ready``
     - func
     - clk_core, rising
     - 430 / 25
     - data stable from 430 ps after one edge until 25 ps after the next,
       which leaves 522 ps of setup and 25 ps of hold at the pin
   * - Head outputs: ``hN_req_ready``, ``hN_rwd_ready``, ``hN_ndr_*`` and
       ``hN_drs_*`` (valid and payload)
     - func
     - clk_core, rising
     - 430 / -20
     - the neighbour needs 430 ps of setup and 20 ps of hold at the pin
   * - ``hN_link_down``
     - func
     - clk_core, rising
     - 380 / 25
     - stable from 380 ps after the edge, 572 ps of setup and 25 ps of
       hold at the pin
   * - Media inputs: ``mem_wr_take``, ``mem_rd_take``, ``mem_rsp_*``
     - func
     - clk_mem, rising
     - 810 / 30
     - stable from 810 ps after the edge, 440 ps of setup and 30 ps of
       hold at the pin
   * - Media outputs: ``mem_wr_*`` and ``mem_rd_*`` (valid and payload),
       ``mem_rsp_credit``
     - func
     - clk_mem, rising
     - 810 / -40
     - the scheduler needs 810 ps of setup and 40 ps of hold at the pin
   * - Register inputs: AXI4-Lite ``cfg_*``
     - func
     - clk_cfg, rising
     - 950 / 50
     - stable from 950 ps after the edge, 954 ps of setup and 50 ps of
       hold at the pin
   * - Register outputs: AXI4-Lite ``cfg_*``
     - func
     - clk_cfg, rising
     - 950 / 50
     - the neighbour needs 950 ps of setup, and its path keeps at least
       50 ps, so the data may change from 50 ps before the edge
   * - Every input but the clocks
     - shift
     - clk_tst, rising
     - 2000 / 0
     - stable from 2000 ps after the edge until the next edge
   * - Every output
     - shift
     - clk_tst, rising
     - 2000 / 0
     - the tester needs 2000 ps of setup and no hold

In ``func`` the resets, ``scan_in`` and ``scan_out`` have no budget of this
kind (see `Resets`_ and `Test mode and scan`_), and ``test_mode`` and
``scan_en`` are constants. The committed constraints are
``constraints/hfu_func.sdc`` and ``constraints/hfu_shift.sdc``.

In ``sdc/hfu_MODE_CORNER.sdc`` each budget is written as a delay from the
ideal clock edge. An input delay is the budget plus the mean arrival of
its clock at that corner, and an output delay the budget minus it.
Sign-off counts the budgets from the one register whose arrival is nearest
the mean, with that register's own early and late arrival, so its slack at
the ports differs from what the numeric files give.

.. include:: integration/port_delays.inc

.. include:: integration/pins.inc

Resets
======

The three resets are active low, on the east edge. Each is asserted and
released through a two-stage synchronizer in its own domain, so you can
drive it from any clock or from a chip reset controller. You can assert
each reset alone, at any time.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Domain
     - Rule
   * - ``rst_core_n``
     - clk_core
     - Hold low for at least eight clk_cfg cycles (15.2 ns) with all
       functional clocks running. The head ports show ready and valid low
       until at most eight clk_core cycles after the release.
   * - ``rst_cfg_n``
     - clk_cfg
     - Hold low for at least eight clk_cfg cycles (15.2 ns) with all
       functional clocks running. Ownership is cleared, so software must
       write it again before any head request is accepted.
   * - ``rst_mem_n``
     - clk_mem
     - Hold low for at least eight clk_cfg cycles (15.2 ns) with all
       functional clocks running, and reset the media scheduler with it.

What each reset does at the ports is given in the *Host failover unit
interface* (section Resets). A reset pin reaches only its synchronizer's
first stage, so the block bounds it to one clk_core period from the pin
and checks no hold on it. In ``shift`` the tester holds every reset high.

Media scheduler
===============

The media scheduler of the channel must meet these rules, which the
*Host failover unit interface* (section Media port protocol) states in
full:

* Take a queue head in the cycle that it is presented. The write and read
  queue heads come straight from registers, and ``mem_wr_take`` or
  ``mem_rd_take`` selects in the same clk_mem cycle whether the head
  register loads its successor. Take only while the matching valid is
  high. One write and one read may be taken in each cycle.
* Keep requests to one line in the order in which you take them, across
  both queues.
* Answer each taken read once, with its media tag, in any order. Send a
  response only against a credit. The scheduler holds eight credits after
  its reset, spends one on each response, and gets one back for each
  cycle in which ``mem_rsp_credit`` is high. The response port has no
  ready.
* Reset together with ``rst_mem_n``, so that no response to a read taken
  before the reset arrives after it.

The queue heads are valid at the pins 440 ps after the clk_mem edge
(1250 ps less the 810 ps output budget), and a take must reach the pins by
810 ps, which is why the media port has the widest budgets of the block.

A read response that finds its head's DRS queue full after four
consecutive stalled core cycles is dropped, its credit is returned, and
the read is sent on the read queue again, once. The *Host failover unit
interface* (sections DRS back-pressure and Admission limits) gives the
rules.

Power
=====

The block has one supply pair, VDD (0.63 V at SS, 0.7 V at TT) and VSS.
Cells are fed by M1 and M2 followpins, M5 and M6 straps every 10.8 um, M7
risers every 20 um for each rail and a top mesh on M8 and M9. The macros
have M5 and M6 straps of their own that cross their M4 supply pins. In a
band 28 um deep behind the head ports, only every second M5 strap pair
joins the rails. The mesh has a 2.0 um M9 strap of each rail every 40 um and M8 straps of each
rail every 10 um, with VDD and VSS interleaved. In the abstract the VDD and
VSS pins are these M9 straps (|supply straps|), and every other supply
shape lies under the obstructions.

Place the supply bumps on the M9 straps as below. The sites are listed in
``signoff/hfu_bumps.toml``, which ``make bumps`` writes from the
floorplan and which the sign-off IR analysis takes as its sources.

.. include:: integration/bumps.inc

The static IR drop limit of 3% per rail is used up inside the block, from
the M9 straps under the bumps to the cells and macro pins, so budget the
drop in the package and bumps at the chip level on top of it.

.. include:: integration/ir.inc

The specification plans the macros' power at 3 mW for each of the eight
log data macros and 1 mW for each of the six register files, 30 mW in all.
The sign-off power analysis adds these figures to each macro's own
Liberty power, so its macro power holds both.

.. include:: integration/macro_power.inc

Test mode and scan
==================

``test_mode`` switches every domain to ``clk_tst`` through a clock mux
beside each functional clock pin. ``scan_en`` shifts the chains and also
enables every clock gate. Tie both low in functional operation, and hold
``scan_in`` low, since the functional constraints take it as a constant.
The block has 32 chains (``scan_in[i]`` to ``scan_out[i]``), each inside one
clock domain.

.. include:: integration/scan.inc

Each scan flop passes its data inverted (the kit's scan flop has only QN),
so the chains of odd length invert.

In ``shift`` hold ``test_mode`` and ``scan_en`` high, keep ``clk_core``,
``clk_cfg`` and ``clk_mem`` low and every reset high, and time every port
at 2000 ps of maximum and 0 ps of minimum delay against clk_tst. In
``func`` the scan outputs are bounded to one clk_core period and their hold
is not checked, because no register uses scan data while ``scan_en`` is
low.

Physical rules
==============

Signals and clocks inside the block route on M1 to M7. M8 and M9 carry only
the supply mesh. The abstract obstructs M1 to M9 over the whole die, so you
route no signal over the block and reach its pins at the die edge.

.. include:: integration/drc.inc

Open items
==========

The README gives the state of each target and the items that are still
open.
