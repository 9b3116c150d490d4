=================================
Host failover unit specification
=================================

The host failover unit (top module ``hfu``, sign-off level ``hfu``) sits
between the four CXL.mem head ports of the controller and the media
scheduler of one DDR5 channel. The chip carries four of these units, one
per channel. Each unit checks that a head owns the extent it addresses,
keeps requests to one line in order across the heads, logs each write
until the media has taken it, and moves a failed head's extents to a
survivor when its link drops.

The unit is one flat block in ASAP7 with 14 SRAM macros and a planned
size of 131,000 placed instances at a tracker depth of 32. Its ports,
registers and externally visible behaviour are specified in the *Host
failover unit interface*. This document covers the structure, sizes,
floorplan and clocking.

Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``hfu_head`` (4)
     - Pin registers, Req and RwD skid buffers, one admission per cycle,
       ownership check, opcode decode, NDR and DRS output queues, fence
   * - ``hfu_hazard``
     - ``TRACKER_DEPTH`` entries of line address, head, extent and state,
       four search ports, age order, allocation and release
   * - ``hfu_log``
     - Two-bank write log with data, pre-image and byte mask of each entry,
       and the arbitration of the bank ports
   * - ``hfu_merge``
     - Merges a partial write's bytes over its pre-image
   * - ``hfu_issue``
     - Core-side write, read and pre-image queues to the media, take
       tracking, entry release, replay after a memory reset
   * - ``hfu_readtag`` (4)
     - Read-tag tracker per head with the CXL tag and line of each
       outstanding read
   * - ``hfu_route``
     - Sends each media response to the log (pre-image) or to a head's DRS
       queue, and discards those of fenced heads
   * - ``hfu_sequencer``
     - Failover, rollback writes and extent handover
   * - ``hfu_regs``
     - AXI4-Lite slave, registers, ownership table and policy, on clk_cfg
   * - ``hfu_media``
     - clk_mem side of the three media FIFOs, queue heads, take and credit
       handling, core-reset rule
   * - wrappers
     - ``hfu_sram_64x256``, ``hfu_rf_64x64``, ``hfu_rf_128x64``,
       ``hfu_clock_gate``, ``hfu_clock_mux``, ``hfu_sync``,
       ``hfu_reset_sync``, ``hfu_async_fifo``

A request is captured in its head's pin register (stage C0) at the north
edge and moves to a skid buffer beside the hazard tracker. The skid buffer
covers the cycles that the registered ready needs to fall. The head takes
its Req and RwD skid entries into C1 in the order of their handshakes at
the pins, from a small order queue of one bit per waiting entry, and takes
RwD first when both were transferred in one cycle. In C1 the head reads its
ownership bit and searches the tracker with the line address. The search compares the address with every valid entry
and with any same-line write that an older request of another head
presents in C1 in the same cycle. A 4-by-4 age matrix, set as requests
enter C1, gives that order. A hit holds the request in C1 and the search
repeats in the next cycle. This loop of search, hit reduction and stall
closes in one cycle, so an entry allocated at the end of C1 is searched by
all heads in the next.

A write that misses allocates an entry from its head's pool in C1. Entry
*e* uses log bank e[0] at row e[6:1], so neighbouring entries of a pool
lie in different banks. Once beat 0 is admitted, C1 takes only that head's RwD
beats until ``last``, and beat 1 is not searched. Both beats are
assembled and written to the log in one cycle. In the same cycle a full
write's line enters the core-side write queue, so the five-cycle bound
does not depend on the log bank. The log is read only to merge, roll back
and replay. A partial write sends its pre-image read to the read queue in
the cycle after allocation. The pre-image returns through ``hfu_route``
into the log, and ``hfu_merge`` sends the merged line to the write queue.

A read that misses takes an index in its head's read-tag tracker and
enters the read queue. Its response is looked up by media tag and sent as
two DRS beats. A tracker entry is released when the media takes its write
(``push_retired`` from the write FIFO). A write marked for rollback, or a
dropped partial write whose pre-image is still on its way, keeps its
entry longer, as the interface document describes.

Three asynchronous FIFOs of eight entries cross to clk_mem: the write
queue (line, address, poison), the read queue (address, media tag) and the
response FIFO (line, media tag, poison). ``hfu_media`` drives the queue
heads straight from flops and takes ``mem_wr_take`` and ``mem_rd_take`` as
selects of the next head value in the same clk_mem cycle.

Failover
========

Each fence register sits in its head and is duplicated, because it fans
out to every tracker entry and every response beat. All set fences act at
once on response discard and write classification, so a second failure
does not wait for the first. Only rollback writes and extent handover go
one head at a time through ``hfu_sequencer``. The sequencer writes
ownership through strobes into clk_cfg, launched only in a core cycle that
ends on a clk_cfg edge (see `Clocks`_). The steps and their timing at the
pins are specified in the interface document, section *Link down and
failover*.

Size
====

``TRACKER_DEPTH`` (*D*) sets the depth of the hazard tracker and of the
state kept for each entry. The requirements accept 32 to 128 and estimate
about 85,000 placed instances. The compare array grows with *D* (four
30-bit compares on each entry), while the log and read-tag macros and most
of the registers do not. The first synthesis gave 132,204 cells at *D* = 32
and 178,636 at 128, so every depth lies above the estimate and the block is
built at 32, the bottom of the range. Later rounds took the netlist at 32
to 94,856 cells, which the table below counts. Full-line writes still run at the
channel rate at this depth (see Throughput). A stream of partial writes is
limited by the entries held through the pre-image round trip to about
32/145, or 22% of the channel rate.

The planned size is 131,000 placed instances at *D* = 32, with fill and
decap cells left out. It is a fixed figure, and the target check holds every
routed layout within 10% of it (117,900 to 144,100), so a change that grows
the block by more than that fails. The estimate of 85,000 cannot be reached
at any legal depth without removing function, because most of the block is
storage that the port widths and queue depths set: the pin registers, skid
buffers and response queues of four heads with 256-bit beats, the three
FIFOs of 512-bit lines, and the staging of log lines in the issue unit. The
layout adds taps, clock trees, port buffers, repair and hold buffers on top
of the synthesized cells. Nothing is padded or cut to meet the figure. The
issue unit's copy of the line addresses and the first-beat holding registers
are redundant copies that a later area round can remove.

.. include:: size_table.inc

Throughput
----------

The media takes at most one line per clk_mem cycle, which is 0.76 line per
core cycle. The four heads can offer two lines per core cycle (a beat per
cycle each), so under full load the write FIFO stays full and the heads
see back-pressure.

Each log bank writes both beats of a line into its two data macros in one
cycle and reads a line in another, so a bank moves half a line per core
cycle and the two banks one line. That covers the 0.76 line that the media
can take.

A full write holds its entry from admission until the media takes it. That
is at most five core cycles to the FIFO, two or three clk_mem cycles
through the synchronizers and up to eight clk_mem cycles in the FIFO,
about 20 ns in all. At 0.8 line per ns about 16 entries are in flight, so
full-line writes at the channel rate need far fewer than 128 entries. A
partial write also holds its entry through the pre-image round trip of
128 clk_mem cycles. A stream of partial writes at the channel rate would
need about 180 ns x 0.8 = 145 entries, so at *D* = 128 it is estimated to
run at about 88% of the channel rate. A head draws only on its own pool of
*D*/4 entries, so one head writing partial lines alone is estimated to
reach about 22%.

The NDR queue of each head holds 32 tags, which equals *D*/4 at 128. A
head has at least as many NDR slots as entries, so the NDR limit costs no
write rate.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 24 8 26 16

   * - Instance
     - Macro
     - Count
     - Contents
     - Clock
   * - ``u_log/bank[b]/data[lo,hi]``
     - fakeram7_64x256, single port
     - 4
     - write data, 512 bits a row
     - clk_core
   * - ``u_log/bank[b]/pre[lo,hi]``
     - fakeram7_64x256, single port
     - 4
     - pre-image, 512 bits a row
     - clk_core
   * - ``u_log/bank[b]/mask``
     - fakeregfile_64x64, two port
     - 2
     - byte mask, 64 bits a row
     - clk_core
   * - ``u_readtag[h]/tags``
     - fakeregfile_128x64, two port
     - 4
     - CXL tag, line and flags of each outstanding read
     - clk_core

Two banks of 64 rows give one row to each of 128 entries. At smaller
depths the upper rows are unused. The kit ships no behavioural model of
fakeram7_64x256 and a register-file model whose ports do not match its
LEF, so each wrapper instantiates the macro by its LEF pin names and
simulation uses a model of each macro kept in the project. The kit's macro
Liberty files hold one typical view (0.7 V, 25 C), which all corners
read. Timing and hold at the macro pins are therefore estimates.

.. _Clocks:

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Clock
     - Source
     - Domain
   * - clk_core
     - core PLL
     - heads, tracker, log, issue, read tags, route, sequencer, all SRAMs
   * - clk_cfg
     - chip clock controller, 2:1 from the core PLL, edge-aligned with
       clk_core at the pins
     - AXI4-Lite, registers, ownership table, policy
   * - clk_mem
     - memory PLL, asynchronous to the others
     - media port, clk_mem side of the FIFOs
   * - clk_tst
     - tester
     - all domains in scan shift

clk_cfg and clk_core are timed against each other in both directions with
no synchronizer. The core reads the ownership table and the policy
registers straight from clk_cfg flops. A clk_cfg toggle flop, sampled by a
clk_core flop, gives the core the phase of clk_cfg. A core strobe into
clk_cfg launches only in the core cycle that ends on a clk_cfg edge, and
an event from clk_cfg into the core passes as a toggle. Both rules keep a
one-cycle strobe from being lost or taken twice, and both paths close in
one core period without an exception.

The three media FIFOs use Gray-coded pointers and two-stage synchronizers.
Their pointer and data paths between clk_mem and clk_core carry a maximum
delay of one clk_core period (0.952 ns) without clock latency, and their
hold checks are cut. This is the only timing exception, and its reason is
that the synchronizers, not the clock relation, make these paths safe.

Each domain's clock passes one ``hfu_clock_mux`` beside its clock pin,
which selects clk_tst while ``test_mode`` is high. In mode ``func``,
``test_mode`` and ``scan_en`` are low. In mode ``shift`` both are high and
every register shifts on clk_tst. Full scan uses 32 chains, each inside
one clock domain and stitched by location after a first global placement.
Chains are shared out in proportion to each domain's flops, with at least
one per domain. Clock gates are ICG cells behind ``hfu_clock_gate`` with
their test enable on ``scan_en``.

Each domain has an active-low reset that is asserted and released through
the two-stage synchronizer ``hfu_reset_sync`` and applied synchronously,
because ASAP7 scan flops have no reset pin. The interface document
specifies what a reset of each domain alone does at the ports. Inside the
unit, a core reset leaves the clk_mem side running. It drops its untaken
requests, counts the reads and pre-image reads that the media has taken
and not answered, drops their responses with a credit each, and holds the
core's reads (``read_hold``) until the count is zero. A memory reset stops
``hfu_issue``, which treats each entry not yet retired by the write or
read FIFO as untaken and replays from the log and the read-tag trackers
once the reset ends. Each FIFO is flushed as a whole while either of its
domains is in reset, by a four-phase handshake in ``hfu_async_fifo``. The
reset side raises its request only after the acknowledgement of any
earlier flush has fallen, clears its pointers only on the acknowledgement
of its own request, and holds the request past the end of the reset until
then. A side in reset acknowledges nothing. The testbench can compile
``model/hfu_sync_random.sv`` in place of ``hfu_sync``, in which every bit
takes two or three destination cycles at random, because fixed delays hide
the orders in which a pointer and a flush request can arrive.

Clock tree targets
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
     - Skew
     - Insertion delay
   * - clk_core
     - 30 ps
     - 10 ps
     - 60 ps or less
     - 380 ps or less, within 40 ps of clk_cfg
   * - clk_cfg
     - 60 ps
     - 10 ps
     - 60 ps or less
     - 380 ps or less, within 40 ps of clk_core
   * - clk_mem
     - 40 ps
     - 10 ps
     - 60 ps or less
     - 380 ps or less
   * - all, in shift
     - 60 ps
     - 10 ps
     - as in ``func``
     - as in ``func``

The clk_cfg tree drives far fewer flops than the clk_core tree and would
be much shorter, so it is padded with delay at its root to land
within 40 ps of the clk_core insertion delay. Without that, the
edge-aligned crossings would see the whole difference as skew. In shift
all four trees are driven from clk_tst and differ by their insertion
delays, so keeping each chain inside one domain avoids shift paths with
up to 380 ps of skew between launch and capture.

Timing budgets
==============

The setup figures use the slow corner (SS, 0.63 V, 100 C) with 5% OCV.
Hold is checked at SS, TT and FF in both modes.

Hazard loop
-----------

The loop runs from the skid and C1 registers through the compare over all
entries, the OR reduction, the same-cycle age priority and back to the
hold enable of the C1 register and the skid write. The 952 ps cycle loses
30 ps to setup uncertainty, up to 60 ps to skew, about 20 ps to OCV on the
unshared part of the 380 ps clock paths and about 30 ps to flop setup,
which leaves about 810 ps. The loop's logic in LVT is estimated at 680 ps,
so the loop has room for about 130 ps of wire and no more. The pin
registers of heads 0 and 3 lie 115 um or more from the tracker, and that
wire alone would cost more. The skid, C1, ownership mux and stall logic of
each head therefore sit beside the tracker, and only the pin registers and
output queues stay at the north edge. The search address and the fence are
duplicated by head and by region to limit fan-out. SLVT on the loop is
kept as a last resort, because SLVT is capped at 28% of cells.

Port budgets
------------

The table shows what each port budget in the interface document leaves
inside the unit, before flop setup and OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - Setup (clock to pin or pin to register)
     - Hold (earliest change)
   * - Head inputs
     - 952 - 430 - 30 = 492 ps to the pin register
     - data may change 25 ps after the edge
   * - Link-down input
     - 952 - 380 - 30 = 542 ps
     - 25 ps after the edge
   * - Head outputs
     - 492 ps from clock to pin
     - must hold until 20 ps after the edge
   * - Media inputs
     - 1250 - 810 - 40 = 400 ps, including the take select fanning out to
       about 600 queue-head flops
     - data may change 30 ps after the edge
   * - Media outputs
     - 400 ps from clock to pin
     - must hold until 40 ps after the edge
   * - AXI4-Lite
     - 1904 - 950 - 60 = 894 ps each way
     - 50 ps after the edge

Hold budget
-----------

Hold buffers must stay under 7% of the standard-cell area, about
1,050 um2 at the planned 15,000 um2 or some 14,000 BUFx2 cells. Hold
repair is expected in these places.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Place
     - Endpoints
     - Cause
   * - Media inputs
     - 526
     - 30 ps minimum input delay against the fast-corner hold of the first
       register
   * - Media outputs
     - 586
     - the scheduler needs the queue heads stable until 40 ps after the
       edge
   * - SRAM input pins
     - 2,972
     - macro hold from the typical-only model, short paths from the bank
       registers
   * - clk_cfg and clk_core crossings
     - about 800
     - up to 40 ps of insertion difference on same-edge paths (ownership,
       policy, strobes, status)
   * - Shift paths between domains
     - few
     - up to 380 ps of tree difference at FF in ``shift``

The endpoint counts come from the port and macro pin lists. The budget
allows about three buffers per listed endpoint. The run records report the
repair per place.

Floorplan
=========

Outline
-------

The core area follows from the cell and macro area at 62% utilization,
counting both.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 8 fakeram7_64x256 (33.25 x 46.8 um)
     - 12,449 um2
   * - 2 fakeregfile_64x64 (8.36 x 28.0 um)
     - 468 um2
   * - 4 fakeregfile_128x64 (8.36 x 33.6 um)
     - 1,124 um2
   * - Standard cells, planned
     - 15,000 um2
   * - Core at 62%
     - (15,000 + 14,041) / 0.62 = 46,840 um2

At 2:1 the core is sqrt(46,840 / 2) = 153 um tall and 306 um wide, which
is 567 rows of 0.27 um. The cell area is replaced by the synthesized
figure before the outline is frozen. The cells then fill about half of the
area outside the macros and their 2 um halos, which leaves room for hold
buffers and repair.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Edge
     - Ports
     - Pins
     - Placement
   * - North
     - heads, link down, the four clocks
     - 2,772
     - 692 a head, heads 0 to 3 from west to east, the clocks together at
       the middle
   * - South
     - media
     - 1,112
     - middle of the edge between the log clusters
   * - West
     - AXI4-Lite
     - 106
     - north part of the edge, above log bank 0
   * - East
     - resets, test
     - 69
     - above log bank 1

Pins on the north and south edges use M5 and M7. At one pin on every
second track (96 nm on M5, 128 nm on M7) the 306 um north edge offers
about 5,500 places, so the head pins take about half of them. The media
pins fit between the clusters, where the 141 um of edge offers about 2,500
places. The east and west edges use M4 and M6.

The clock pins stand 2 um apart at the middle of the north edge, in the
order clk_cfg, clk_core, clk_tst and clk_mem, and each clock mux is placed
beside its own pin. The tester clock then reaches every mux within a few
microns, so its insertion in shift is that of the functional trees. The
middle of the north edge suits clk_core, whose registers lie mostly in the
north half behind the head ports, and the smaller clk_mem tree takes the
trunk to the media logic. The clk_cfg registers (the ownership table and
``hfu_regs``) are placed by their connections, between the heads' C1 stage
that reads them and the AXI pins on the west edge, whose 950 ps budgets
leave room for the wire. Their own tree is then shorter than clk_core's
(221 ps against 323 ps at SS at the clock tree stage of the closure
layout), and its root is padded to clk_core. A region that held them beside
C1 lay in the band behind the head ports and left global routing 127 gcell
edges short, so it is not used.

Macros
------

Data flows from north to south. The head slices sit along the north edge
in head order and the media logic sits in the middle of the south edge.

Log bank 0 is a cluster of four fakeram7_64x256 in the south-west corner,
flush with the west and south core edges, and bank 1 is the mirror image
in the south-east corner. Each cluster has two columns of two macros,
1.08 um apart so that the upper macro's lowest pin, 48 nm above its edge,
has room for its wire, with a channel of 20 um between the columns. In R0 a macro has all
its pins on its west edge (M4). The outer pre-image column faces the
channel, and the inner data column faces the middle of the core, so bank
0's columns are both in MY and bank 1's are both in R0. Only the
pre-image nets then leave through the channel, and the data nets run
straight to the logic in the middle. With both columns facing a 16 um
channel, about 4,200 nets had to leave bank 0's corner over the data
column on M6, and global routing overflowed. A cluster is
2 x 33.25 + 20 = 86.5 um wide. Each bank's mask register file sits just
north of its cluster beside the mouth of the channel, which makes the
cluster 93.6 um of RAM, the 1.08 um gap, the 28 um register file and its
gap, about 126.7 um tall. That leaves about 29 um above each cluster for the AXI logic
on the west and the test logic on the east.

The four read-tag register files stand in a row between the clusters,
north of the media logic, in head order, with pins facing the issue and
response logic. The 306 - 2 x 86.5 = 133 um between the clusters holds
them (about 50 um with halos) and the media logic. The hazard tracker sits
at the centre of the north half, with each head's skid, C1 and stall logic
around it.

Power grid
----------

M1 and M2 carry the followpins. M5 and M6 straps every 10.8 um feed the
rows, and the macros get M5 and M6 straps of their own every 5.4 um that
cross their M4 supply pins. M7 risers every 20 um for each rail join M6
to the top mesh, where M8 straps repeat every 10 um for each rail and M9
straps run under the bump columns. Signals route on M1 to M7 only, and
M4 and M6 are their crowded horizontal layers, so the core straps stay at
the kit's 10.8 um pitch, and the drop is kept down by the risers and the
mesh above, which take few signal tracks. Each M5 strap meets every rail
of its net with a via stack from M2 to M5, except in the band behind the
head ports. The heads' pin registers and output queues give that band the
densest pin access of the block. It spans the head pins and is as deep as
those registers would fill at half the target utilization (28 um), and in
it only every second strap pair keeps its stacks, so each rail meets a
stack every 21.6 um. The band costs about 5 mV of drop at SS on its rails.
Where detailed routing still leaves markers beside a stack, the routing
ECO takes that stack out of the grid, and the rail stays joined through
the straps to either side.

The supply comes from a bump array with 40 um pitch per rail, VDD and VSS
interleaved. Each rail gets 8 columns by 4 rows, and the VSS array is
offset by 20 um from the VDD array in both directions. The pair spans
7 x 40 + 20 = 300 um by 3 x 40 + 20 = 140 um and is centred on the core.
That gives 32 bumps per rail. The M9 straps run under the bump columns,
so each bump lands on a strap of its rail, and each bump is given to
sign-off as ``power.sources`` points on the M9 strap under its pad.

Static IR drop may reach 3% of the supply per rail, 19 mV at 0.63 V. The
unit is signed off as one flat level with its sources at the bumps, so
that whole share belongs to the grid from M9 to the cell rails and macro
pins. The drop in the package and bumps lies outside it and must be
budgeted by the chip. The macros draw 30 mW (3 mW for each log data
macro, 1 mW for each other macro), which is about 1.5 mA per VDD bump at
0.63 V. The cell power is taken from the workload run's activity.

Verification
============

The failover protocol and the tracker pipeline are model-checked in
Murphi before their RTL, at two heads, two lines in two extents and three
tracker entries. One model covers the failover messages, in which a
message that a state does not expect is an error. The other follows the
admission pipeline cycle by cycle with its tables and only the stalls and
bypasses stated here. Both check ownership, data, order and deadlock.
``make model`` runs them outside CI. The notes beside the models say what
each leaves out, and each counterexample becomes a bench case.

The reference model is a SystemVerilog package of transaction-level
classes that the testbench uses as its scoreboard. The self-checking
testbench ``hfu_tb`` is written from the interface document, independently
of the RTL, and has these runs. Each runs in about 3 s in
Verilator and all together in under 40 s. Sign-off adds
``+period_ns=0.952`` to each run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+test=workload``
     - Sustained full-line writes from four heads at peak rate against a
       media model with a 128-cycle round trip. Prints
       ``FIGURE write_rate_pct N``, the share of clk_mem cycles in a
       2,000-cycle steady-state window in which the media takes a write,
       and asserts the five-cycle bound from last beat to write FIFO,
       same-bank pairs included.
   * - ``+test=hazard``
     - Cross-head hazards, a head's next request hitting the write it just
       allocated, a read between a write's beats, and the starvation bound
       on a shared line
   * - ``+test=backpressure``
     - NDR ready low under a write stream, 20 partial writes with NDR ready
       low, DRS back-pressure, and a DRS stall on each head in turn in
       which a response that meets the stalled head returns its credit as
       fast as one that the queue takes, dropped reads come to hold all
       128 read tags while two more reads wait for a tag, no dropped read
       is sent again while ready is low and each is sent exactly once more
       after ready rises
   * - ``+test=failover``
     - Partial and full writes in flight in each state, poison, completed
       or rolled back, extents moved in order to the survivor, rollback
       write holding its entry, dropped partial write with its pre-image
       still on its way, and the link-down swept from two cycles before to
       seven after the pre-image response of a poisoned or half-sent
       partial write
   * - ``+test=failover_double``
     - Two heads failing two cycles apart, classification of both heads'
       writes, invalid or fenced survivor with its error bit and every
       extent of the failed head read back as unowned
   * - ``+test=fence``
     - Fence with a request held in C1, the four-cycle link-down bound,
       fence release
   * - ``+test=reset_core``
     - Core reset in mid-traffic with reads taken by the media, access in
       the first cycle after
   * - ``+test=reset_mem``
     - Memory reset with partial writes waiting for pre-images, access in
       the first cycle after, and a link-down swept over the reset's start
       and end with a partial write waiting for its pre-image or a merged
       line waiting in the write queue
   * - ``+test=reset_cfg``
     - Configuration reset in mid-traffic, requests rejected until
       ownership is written again, access in the first cycle after
   * - ``+test=registers``
     - AXI4-Lite access, ownership rejects, handover strobes at both
       clk_cfg phases, register writes during a failover
   * - ``+test=random +seed=1``
     - Mixed random traffic against the reference model
   * - ``+test=random +seed=2``
     - The same with another seed

The bench drives clk_core at 0.952 ns, clk_cfg at 1.904 ns edge-aligned
with it, clk_mem at 1.25 ns and clk_tst at 10 ns, and prints
``BENCH PASS`` as its last line on success. The workload's
``write_rate_pct`` must reach 100. Measured figures are kept with the runs
and in the README, not here.
