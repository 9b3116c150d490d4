===============================
Host failover unit interface
===============================

The host failover unit (module ``hfu``) connects four CXL.mem heads to the
media scheduler of one DDR5 channel. Each head sends reads and writes of
64-byte lines. The unit admits a request only when its head owns the
addressed extent, keeps requests to one line in order across the heads,
and holds each write in its log until the media has taken it. When a
head's link drops, the unit fences that head, completes or rolls back its
writes and hands its extents to a survivor that you name in a register.

This document describes what you can observe at the ports and registers.
The internal structure, floorplan and clocking are in the *Host failover
unit specification*.

Addresses and data
==================

A head addresses the channel with a 30-bit line address. Bits [29:22] of
the line address are the extent number, so the channel is split into 256
extents of 256 MiB. Byte *i* of a line is bits [8i+7:8i] of a 512-bit line
value. On the head ports a line travels as two 256-bit beats. Beat 0
carries bytes 0 to 31 (line bits [255:0]) and beat 1 carries bytes 32 to 63
(line bits [511:256]). The media port carries the whole line in one
transfer. Poison is kept per line.

Parameter
=========

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Parameter
     - Default
     - Meaning
   * - ``TRACKER_DEPTH``
     - 32
     - Number of hazard tracker entries (written as *D* below). Legal values
       are 32 to 128 in steps of 8. Each head may hold at most *D*/4 writes
       in flight. The value can be read back from the PARAM register.

Ports
=====

All head ports are on clk_core, the media port is on clk_mem and the
register port is on clk_cfg. In the tables, *N* stands for the head number
0 to 3, and each head has its own copy of the ports with prefix ``hN_``.

Head ports
----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``hN_req_valid``
     - in
     - 1
     - M2S Req valid
   * - ``hN_req_ready``
     - out
     - 1
     - M2S Req ready (registered)
   * - ``hN_req_opcode``
     - in
     - 4
     - Req opcode
   * - ``hN_req_tag``
     - in
     - 16
     - CXL tag, returned on both DRS beats
   * - ``hN_req_addr``
     - in
     - 30
     - Line address
   * - ``hN_rwd_valid``
     - in
     - 1
     - M2S RwD beat valid
   * - ``hN_rwd_ready``
     - out
     - 1
     - M2S RwD ready (registered)
   * - ``hN_rwd_opcode``
     - in
     - 4
     - RwD opcode, taken from beat 0
   * - ``hN_rwd_tag``
     - in
     - 16
     - CXL tag, taken from beat 0 and returned on NDR
   * - ``hN_rwd_addr``
     - in
     - 30
     - Line address, taken from beat 0
   * - ``hN_rwd_data``
     - in
     - 256
     - Half a line
   * - ``hN_rwd_be``
     - in
     - 32
     - Byte enables of this beat (``be[i]`` for byte *i* of the beat)
   * - ``hN_rwd_poison``
     - in
     - 1
     - Poison of this beat
   * - ``hN_rwd_last``
     - in
     - 1
     - Low on beat 0, high on beat 1
   * - ``hN_ndr_valid``
     - out
     - 1
     - S2M NDR valid
   * - ``hN_ndr_ready``
     - in
     - 1
     - S2M NDR ready
   * - ``hN_ndr_opcode``
     - out
     - 3
     - NDR opcode
   * - ``hN_ndr_tag``
     - out
     - 16
     - Tag of the completed write
   * - ``hN_drs_valid``
     - out
     - 1
     - S2M DRS beat valid
   * - ``hN_drs_ready``
     - in
     - 1
     - S2M DRS ready
   * - ``hN_drs_tag``
     - out
     - 16
     - Tag of the read, the same on both beats
   * - ``hN_drs_data``
     - out
     - 256
     - Half a line
   * - ``hN_drs_poison``
     - out
     - 1
     - Line poison, the same on both beats
   * - ``hN_drs_last``
     - out
     - 1
     - Low on beat 0, high on beat 1
   * - ``hN_link_down``
     - in
     - 1
     - Link-down sideband, synchronous to clk_core

Media port
----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``mem_wr_valid``
     - out
     - 1
     - Write queue head holds a line
   * - ``mem_wr_addr``
     - out
     - 30
     - Line address of the queue head
   * - ``mem_wr_data``
     - out
     - 512
     - Line data of the queue head
   * - ``mem_wr_poison``
     - out
     - 1
     - Line poison of the queue head
   * - ``mem_wr_take``
     - in
     - 1
     - The media takes the write queue head in this cycle
   * - ``mem_rd_valid``
     - out
     - 1
     - Read queue head holds a read
   * - ``mem_rd_addr``
     - out
     - 30
     - Line address of the read
   * - ``mem_rd_tag``
     - out
     - 10
     - Media tag of the read
   * - ``mem_rd_take``
     - in
     - 1
     - The media takes the read queue head in this cycle
   * - ``mem_rsp_valid``
     - in
     - 1
     - Read response in this cycle
   * - ``mem_rsp_tag``
     - in
     - 10
     - Media tag of the read being answered
   * - ``mem_rsp_data``
     - in
     - 512
     - Line data
   * - ``mem_rsp_poison``
     - in
     - 1
     - Line poison
   * - ``mem_rsp_credit``
     - out
     - 1
     - One response credit returned in this cycle

Register port
-------------

The register port is an AXI4-Lite slave with 12-bit addresses and 32-bit
data. It has no ``prot`` signals.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_awvalid``, ``cfg_awready``
     - in, out
     - 1
     - Write address handshake
   * - ``cfg_awaddr``
     - in
     - 12
     - Write byte address
   * - ``cfg_wvalid``, ``cfg_wready``
     - in, out
     - 1
     - Write data handshake
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_wstrb``
     - in
     - 4
     - Write byte strobes
   * - ``cfg_bvalid``, ``cfg_bready``
     - out, in
     - 1
     - Write response handshake
   * - ``cfg_bresp``
     - out
     - 2
     - OKAY (2'b00) or SLVERR (2'b10)
   * - ``cfg_arvalid``, ``cfg_arready``
     - in, out
     - 1
     - Read address handshake
   * - ``cfg_araddr``
     - in
     - 12
     - Read byte address
   * - ``cfg_rvalid``, ``cfg_rready``
     - out, in
     - 1
     - Read data handshake
   * - ``cfg_rdata``
     - out
     - 32
     - Read data
   * - ``cfg_rresp``
     - out
     - 2
     - OKAY (2'b00) or SLVERR (2'b10)

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 0.952 ns (1.05 GHz)
   * - ``clk_cfg``
     - in
     - 1
     - Register clock, 1.904 ns, divided 2:1 from the core PLL and
       edge-aligned with ``clk_core`` at the pins
   * - ``clk_mem``
     - in
     - 1
     - Media clock, 1.25 ns (800 MHz), asynchronous to the other clocks
   * - ``clk_tst``
     - in
     - 1
     - Test clock, 10 ns, drives all registers in scan shift
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_mem_n``
     - in
     - 1
     - Active-low resets of the clk_core, clk_cfg and clk_mem domains,
       asserted and released through a synchronizer
   * - ``test_mode``
     - in
     - 1
     - Selects ``clk_tst`` for all domains. Low in functional mode.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional mode.
   * - ``scan_in``
     - in
     - 32
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - Scan chain outputs. The RTL drives them to zero and the chains are
       connected in the layout.

Port timing
-----------

The budgets below are the external delays at the pins, counted from the
mean clock arrival at the unit's registers. The neighbour's registers have
the same arrival, because the chip clock tree feeds both.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - Input max/min (ps)
     - Output max/min (ps)
   * - ``hN_req_*``, ``hN_rwd_*``, ``hN_ndr_*``, ``hN_drs_*``
     - clk_core
     - 430 / 25
     - 430 / -20
   * - ``hN_link_down``
     - clk_core
     - 380 / 25
     -
   * - ``mem_*``
     - clk_mem
     - 810 / 30
     - 810 / -40
   * - ``cfg_*``
     - clk_cfg
     - 950 / 50
     - 950 / 50
   * - all ports in scan shift
     - clk_tst
     - 2000 / 0
     - 2000 / 0

Head port protocol
==================

Handshakes
----------

Each of the four channels of a head (Req, RwD, NDR, DRS) is a valid and
ready handshake on clk_core. A transfer takes place at a rising edge of
``clk_core`` at which valid and ready are both high. Once a source asserts
valid, it must keep valid and the payload stable until the transfer. The
unit obeys this rule on NDR and DRS, with two exceptions. When the head is
fenced (see `Link down and failover`_) and during a core reset, the unit
lowers NDR and DRS valid without a transfer. A write whose beat 1 has not
been transferred by edge 4 of its head's fence, or when a core reset
acts, is abandoned, and you must not present its beat 1 afterwards.

The ready outputs are driven from registers. You may hold NDR or DRS ready
low for any length of time. Holding DRS ready low can make the unit read a
line from the media a second time (see `DRS back-pressure`_). The unit may
hold Req or RwD ready low for any length of time while it waits for an
admission resource.

Opcodes
-------

.. list-table::
   :header-rows: 1
   :widths: 15 12 20 53

   * - Channel
     - Value
     - Name
     - Meaning
   * - Req
     - 4'h1
     - MemRd
     - Read one line
   * - Req
     - 4'h2
     - MemRdData
     - Read one line, handled as MemRd
   * - Req
     - other
     -
     - Rejected as a read
   * - RwD
     - 4'h1
     - MemWr
     - Full write of one line. Byte enables are ignored.
   * - RwD
     - 4'h2
     - MemWrPtl
     - Partial write. Byte *i* of the line is written when its enable is
       high.
   * - RwD
     - other
     -
     - Rejected as a write
   * - NDR
     - 3'h0
     - Cmp
     - The write has been taken by the media
   * - NDR
     - 3'h7
     - error
     - The write was rejected and nothing was written

Reads
-----

A read is one Req transfer. The unit answers it with two DRS beats, beat 0
with ``hN_drs_last`` low and beat 1 with ``hN_drs_last`` high, both with
the request's tag. No beat of another line is sent between the two beats of
a line. The data are the line as the media returned it, and
``hN_drs_poison`` on both beats is the line poison that the media returned.

Writes
------

A write is two RwD beats. The opcode, tag and address are taken from
beat 0, and the same fields on beat 1 are ignored. Beat 0 must have
``hN_rwd_last`` low and beat 1 must have it high. A write with ``last`` on
its first beat or without ``last`` on its second beat is a host protocol
error whose outcome is not specified. You may leave gaps between the two
beats of a write and you may send Req transfers in those gaps.

A full write (MemWr) writes the whole line. Its line poison is the OR of
the poison bits of its two beats, and its data are written even when
poisoned. A partial write (MemWrPtl) reads the line's current contents
from the media (the pre-image), replaces the enabled bytes and writes the
merged line back. The merged line is poisoned when either beat or the
pre-image was poisoned. A partial write with no byte enabled writes its
pre-image back unchanged.

The unit returns NDR Cmp with the write's tag once the media has taken the
write (``mem_wr_take``), so a Cmp means that the write is ordered at the
media ahead of any request that the media takes later.

Rejection
---------

A request is rejected when its opcode is not listed above or when its head
does not own the addressed extent (see `Ownership`_). A rejected request
makes no tracker entry and no media access.

* A rejected read returns two DRS beats with the request's tag, data zero
  and poison set on both beats. It waits while its head's DRS queue has no
  room for a line.
* A rejected write consumes both beats and returns one NDR with opcode
  3'h7 and the write's tag. Its NDR can come before its beat 1 is
  transferred. It reserves an NDR slot like any other write (see
  `Admission limits`_).

Response order
--------------

NDR and DRS responses are not returned in request order, and each response
is matched to its request by its tag. The unit does not check tags, so you
can reuse a tag while a request with that tag is outstanding, but you then
cannot tell the responses apart.

DRS back-pressure
-----------------

Read responses of all four heads and pre-image responses reach the unit
through one shared response path, in the order in which the media returns
them. Each head has a DRS queue of two lines. So that one host holding DRS
ready low does not stop the other heads, a read response that cannot enter
its head's queue is dropped after a short wait, and the read is sent to the
media again.

A head is stalled in a core cycle when its DRS queue has no free line and
transfers no beat in that cycle. A line that is reserved for a replay (see
below) does not count as free. The rules below apply to a read response at
the head of the shared path.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Condition
     - What the unit does
   * - The head's DRS queue has a free line
     - The response is passed to the queue.
   * - No free line, and the head has been stalled for fewer than four
       consecutive core cycles
     - The response waits, and every response behind it waits too. While
       you keep DRS ready high, a line leaves the queue every two core
       cycles, so the wait ends without a drop.
   * - No free line, and the head has been stalled for four consecutive
       core cycles
     - The response is dropped and its credit is returned
       (``mem_rsp_credit``). Its read keeps its read tag and is marked for
       replay.
   * - The response answers a replay
     - The response is passed to the line reserved for it without waiting.
   * - The head is fenced
     - The response is dropped without waiting (see
       `Link down and failover`_).

Pre-image responses never wait. A head that holds DRS ready low therefore
delays the responses of other heads and pre-images by at most four core
cycles for each response of its own that reaches the head of the path. A
head that transfers beats with gaps of fewer than four cycles is never
stalled long enough for a drop, and the responses behind its own wait until
it has transferred a line.

A read marked for replay is sent to the media again from its head's
read-tag tracker, but only once one line of that head's DRS queue has been
reserved for it. A line is reserved only when it is free and not claimed in
the same cycle by a response or a rejected read. The replay's response
always has room, so each read is replayed at most once. A head holds at
most two reservations, one for each line of its queue, so at most two of its
replays are outstanding at the media at a time.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A head with no replay outstanding reads at its full rate and keeps
       DRS ready high
     - No response is dropped, and the head transfers one DRS beat in every
       core cycle in which its queue holds a line.
   * - Replays hold both lines of a head's DRS queue and no line waits to
       be transferred
     - The head counts as stalled whatever its DRS ready is, so its other
       responses are dropped and replayed after four core cycles.
   * - A replayed read and a write to its line
     - The replay stays behind every write that was older than the read,
       because such a write was taken by the media before the read was first
       sent. It may return the data of a younger write that the media took in
       between, which is allowed (see `Where requests meet`_).
   * - Head fenced while a replay is marked or waits in its read-tag
       tracker, before it enters the media read queue
     - The read tag is freed at once, the replay is removed from the
       tracker's request queue and never sent, and its reserved line is
       released.
   * - Head fenced after the replay entered the media read queue
     - The media may still take it, and the read tag stays in use until the
       replay's response returns and is dropped, as for any read outstanding
       at the fence.
   * - Memory reset with replays marked, queued or taken
     - The reset releases every reserved line. Each replay is sent again
       with the other outstanding reads, once a line has been reserved for
       it again.

Media port protocol
===================

The media scheduler reads the queue heads directly. The write queue head
(``mem_wr_valid``, ``mem_wr_addr``, ``mem_wr_data``, ``mem_wr_poison``) and
the read queue head (``mem_rd_valid``, ``mem_rd_addr``, ``mem_rd_tag``)
are driven straight from registers. The media takes a queue head by
asserting ``mem_wr_take`` or ``mem_rd_take`` for one clk_mem cycle in which
the matching valid is high, and the next entry appears in the following
cycle. The media may take one write and one read in each clk_mem cycle.
A take while valid is low is a media protocol error. The media must keep
requests to one line in the order in which it takes them, across the two
queues. A write and a read taken in the same cycle may be performed in
either order, because the unit never presents a write and a read of one
line whose order matters at the same time.

The media tag of a read identifies the request inside the unit.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Request
     - ``mem_rd_tag[9:0]``
     - Fields
   * - Read of head *h*
     - ``{1'b0, h[1:0], index[6:0]}``
     - *index* is the read's place in the head's read-tag tracker
   * - Pre-image read
     - ``{1'b1, 2'b00, entry[6:0]}``
     - *entry* is the write's tracker entry, zero-extended when
       ``TRACKER_DEPTH`` is below 128

The media answers each taken read with one response (``mem_rsp_valid`` for
one clk_mem cycle) that carries the read's media tag. Responses may come
in any order. The response port has no ready. The media may send a
response only while it holds a credit. It holds eight credits after its
own reset, spends one on each response, and gets one back for each cycle
in which ``mem_rsp_credit`` is high.

Registers
=========

Access rules
------------

Registers are 32 bits wide at word-aligned byte addresses. Address bits
[1:0] are ignored. The unit accepts AW and W in either order or in the
same cycle, and sends B after it has both. It holds one write and one read
at a time. After accepting AW or W it does not accept another until the B
transfer of that write, and after accepting AR it does not accept another
until the R transfer. B is valid at most two clk_cfg cycles after the later
of the AW and W transfers, and R is valid at most two clk_cfg cycles after
the AR transfer. A read and a write in progress at the same time are not
ordered against each other, so a read of a register that is being written
returns either the old or the new value.

``cfg_wstrb`` applies per byte. A write to a read-only register is ignored
with OKAY. A write to an unmapped address is ignored with SLVERR, and a
read of an unmapped address returns zero with SLVERR. Reserved bits read
zero and ignore writes.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 63

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 32'h4846_5501
   * - 0x004
     - PARAM
     - RO
     - [7:0] ``TRACKER_DEPTH``, [15:8] NDR queue depth per head (32)
   * - 0x008
     - STATUS
     - RO
     - [3:0] fence of head 0 to 3, [7:4] failover of head 0 to 3 pending
       or running, [8] sequencer busy
   * - 0x00C
     - ERROR
     - W1C
     - [3:0] head *N* failed with no valid survivor and its extents were
       left unowned
   * - 0x010 + 4*N
     - POLICY_N
     - RW
     - [1:0] survivor of head *N* (N = 0 to 3)
   * - 0x100 + 4*W
     - OWNER_W
     - RW
     - Ownership of extents 8W to 8W+7 (W = 0 to 31). Nibble *i*
       (bits [4i+3:4i]) describes extent 8W+i as {valid, 0, owner[1:0]}.

All RW and W1C fields reset to zero. Bit 2 of each OWNER nibble is
reserved. ERROR bits are cleared by writing one. When the unit sets an
ERROR bit in the same clk_cfg cycle as you clear it, the bit stays set.

STATUS is sampled from clk_core state. STATUS[N] is high while head *N*'s
fence is set. STATUS[4+N] is high from the setting of the fence until the
sequencer has finished head *N*. STATUS[8] is high while the sequencer
works on any head.

Ownership
=========

Head *h* owns extent *e* when the valid bit of extent *e* is set and its
owner field equals *h*. At reset no extent is owned, so the unit rejects
every request until you write the OWNER registers.

Ownership is checked once, when the request is admitted. A request
transferred at the head port after the B transfer of an OWNER write is
checked against the new value. A request transferred earlier may be
checked against either value. A request that was admitted before you
remove an extent from its head completes normally, so you must drain a
head's traffic to an extent before you move the extent by register
writes.

Ordering
========

An extent has one owner at a time, so requests of two heads to one line
are both admitted only around an ownership change (a handover, or an
extent moved by register writes). The unit orders requests to one line
regardless of ownership, by the time they enter its admission stage (C1),
where each head has one request at a time. Each head takes its requests
into C1 in the order of their transfers at the pins, across Req and RwD. A
write counts from the transfer of its beat 0. When a Req and the beat 0 of
a write are transferred in the same cycle, the write enters C1 first.
Across heads, order is set where requests enter C1, which is the unit's
point of serialization. When requests of several heads enter C1 in the
same cycle, the lower-numbered head counts as the older. The following
rules then hold for two requests to the same line.

* A request that enters C1 after a write to its line has been admitted
  waits until the media has taken that write. A read then returns the
  written data, and a write lands after it.
* A request waits for an older write to its line that is in C1 in the same
  cycle, whether or not that write is admitted in that cycle. A write that
  is being rejected does not count.
* Reads never wait for reads.
* A write does not wait for an older read. The read returns the line as it
  was either before or after the write.

A request in C1 waits for at most four writes to its line. These are the
write that holds a tracker entry for the line when the request enters C1
and the writes of up to three other heads that entered C1 before it. A
write that enters C1 later cannot be admitted ahead of the waiting
request, so a head is not starved on a shared line. How long each of these
writes takes to reach the media depends on the media.

A read that a head transfers after the beat 0 of its own write to the
same line therefore returns the written data, without waiting for the
write's Cmp. Because Req and RwD of a head share one intake, a request that
waits in C1 (for a hazard, for read queue space or for an NDR slot) also
holds back the younger requests of its head on the other channel. A host
that holds NDR ready low thus stops the reads that it sends after its
next write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Requests to one line from two heads in the same cycle
     - Only the head that owns the extent is admitted, and the other head's
       request is rejected. A rejected request leaves the line unchanged,
       and its response may come before or after the owner's.
   * - Writes to one line from two heads entering C1 in the same cycle,
       with the extent moving between them
     - The lower-numbered head's write counts as older. Unless the older
       write is rejected, the younger one waits for it and then for its
       take.
   * - A read and a write to one line, both admitted in the same cycle
     - The order is free. The read returns the line as it was before or
       after the write, not a mix of the two.
   * - Req and RwD of one head transferred in the same cycle
     - The write enters C1 first and the read after both of its beats. To
       the same line, the read waits for the write's take and returns the
       new data. A read transferred in an earlier cycle than beat 0 enters
       C1 first.
   * - A head's next request to the line of the write it has just admitted
     - The request finds the new tracker entry at its first search and
       waits for the write's take. A read returns the new data.
   * - A read between the two beats of a write of the same head
     - Once beat 0 of a write is admitted, the head admits only that
       write's beat 1 on RwD and nothing from Req, so the read enters C1
       after the write and waits for it.
   * - A read behind a partial write that waits for its pre-image
     - The read waits until the merged line has been taken by the media and
       then returns the merged line.
   * - A read and a younger write to one line
     - The write does not wait. The read returns the old or the new line
       (order free).
   * - Two reads to one line
     - Neither waits. Both return the same line unless a write to it is
       taken between them.
   * - A write behind a fenced head's outstanding read
     - The write does not wait for the read. The read's response is
       discarded whenever it returns.
   * - A request to an extent of a fenced head, from any head
     - Rejected until the extent is handed over. A request of the fenced
       head itself is dropped without a response.
   * - A survivor's request to a handed-over extent
     - Admitted. It sees all writes of the failed head to that extent
       completed or rolled back, because the extent is handed over only
       after they have left the tracker.
   * - A head holding DRS ready low
     - Its DRS queue fills, and its next read response waits at the head of
       the shared response path for at most four core cycles. It is then
       dropped and its read is replayed (see `DRS back-pressure`_). Other
       heads and pre-images wait only for those cycles.
   * - A head holding NDR ready low
     - Its NDR queue fills with Cmp. Its writes stop being admitted once
       its 32 NDR slots are reserved. No Cmp is lost, and other heads are
       not affected.
   * - Ownership written while requests to the extent wait in C1
     - A request held in C1 sees the change one core cycle later. It is
       admitted or rejected by the ownership it sees when it leaves C1.

Admission limits
================

A request waits in C1, and its head's ready eventually goes low, while one
of the following limits holds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Resource
     - Rule
   * - Tracker entries
     - Head *h* allocates entries ``h*D/4`` to ``h*D/4 + D/4 - 1``, so each
       head holds at most D/4 writes in flight (8 at the default depth of
       32). An entry is freed when the media takes the write, or later as
       described under failover.
   * - NDR slots
     - Each head has 32 NDR slots. A slot is reserved when a write is
       admitted or rejected, and freed when its NDR is transferred at the
       pins or when the write is resolved without NDR. A write is admitted
       only while a slot is free, so no Cmp is lost however long NDR ready
       stays low.
   * - Read tags
     - Each head has 128 read tags. A read is admitted only while its
       head has a free tag. A tag is freed when the read's response has
       been passed to the DRS queue or discarded at a fence, or when the
       head is fenced while the read's replay has not entered the media
       read queue. A read whose response is dropped for back-pressure
       keeps its tag for the replay.
   * - DRS room
     - A rejected read waits while its head's DRS queue has no free line.
       A line reserved for a replay is not free.
   * - Log staging
     - A head's next write is admitted only once its previous line has been
       written to the log. Each head therefore starts at most one write every
       three core cycles (0.33 line a cycle). Four heads together offer 1.33
       lines a core cycle, above the 0.76 that the media takes at one line a
       clk_mem cycle.

A write is in flight from the admission of its beat 0 until the media
takes it. A read is outstanding from its admission until its second DRS
beat is transferred or its response is discarded at a fence. A response
dropped for back-pressure does not end it.

Link down and failover
======================

Fence
-----

Raising ``hN_link_down`` fences head *N*. In the table, edge 1 is the first
rising edge of ``clk_core`` at which ``hN_link_down`` is sampled high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 1
     - The pin register captures ``hN_link_down``.
   * - 2
     - The fence of head *N* is set. Each in-flight write of the head is
       classified (see `Write resolution`_). The head's NDR queue and DRS
       queue are discarded, and from now on its media read responses are
       discarded as they return. This is the last edge at which the head
       can have a request admitted.
   * - 3
     - ``hN_req_ready`` and ``hN_rwd_ready`` go low, and NDR and DRS valid
       are gated low, at this edge or the next.
   * - 4
     - From this edge on, ``hN_req_ready``, ``hN_rwd_ready``,
       ``hN_ndr_valid`` and ``hN_drs_valid`` are low until the fence is
       released. Transfers up to and including this edge are valid.

A pulse of ``hN_link_down`` one cycle wide is enough, because the fence is
sticky. While the fence is set, further edges of the pin start nothing
new.

Requests that reach the pins near the fence are handled as follows. A
request transferred at edge -1 or earlier, and not delayed behind an
earlier request of its head that waits in C1, is admitted or rejected
before the fence. A request transferred at edge 2 or later is dropped. A
request transferred at edge 0 or 1 may fall either way. A dropped request
makes no tracker entry, read tag or media access and gets no response.
The second beat of a write whose first beat was admitted is taken and
discarded if it arrives after the fence, and it does not change the
write's outcome.

NDR and DRS responses that the head has not yet transferred by edge 4 are
lost. A DRS line may be cut after its beat 0, and you must discard it.
Each read of head *N* that is outstanding at the fence gets no DRS. Its
read tag stays in use until its media response has returned and been
discarded, so a tag is not reused while a response with that tag can
still arrive. A read waiting for a replay that has not entered the media
read queue has no response to wait for, so its tag is freed at the fence.

Write resolution
----------------

Each of head *N*'s writes admitted before the fence is classified in the
cycle the fence is set, also when the sequencer is still busy with another
head. A beat 1 transferred at edge -1 or earlier has arrived, unless its
beat 0 was delayed in C1 or behind an earlier request of its head that
waits there. One transferred at edge 2 or later has not, and one
transferred at edge 0 or 1 may fall either way. No write of head *N* gets
an NDR after the fence is set.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Write
     - Beats arrived
     - Poison
     - Outcome
   * - MemWrPtl
     - both
     - clear on both
     - Completes as in normal operation, including the merge.
   * - MemWrPtl
     - both
     - set on a beat
     - Rolled back. The line ends as it was before the write.
   * - MemWrPtl
     - beat 0 only
     - any
     - Rolled back. The line ends as it was before the write.
   * - MemWr
     - both
     - any
     - Completes, with poison as received.
   * - MemWr
     - beat 0 only
     - any
     - Dropped. The line is not written.

A rolled-back write that has not yet entered the write queue is dropped.
If its pre-image read has entered the media read queue, the write keeps
its tracker entry until the pre-image response has returned and been
discarded, or until a memory reset ends the wait. Otherwise the entry is
freed at once. A rolled-back write that has already entered the write queue is
followed by a rollback write of its logged pre-image, and it keeps its
tracker entry and log row until the media takes the rollback write. In
both cases the line ends with its pre-image. No tracker entry is reused
while a media response tagged with it can still arrive.

Extent handover
---------------

After the writes are classified, the sequencer works on one failed head at
a time. When it is idle and several heads wait, it takes the
lowest-numbered one, and it finishes a head before it starts the next.

1. At the start of head *N*'s handover the sequencer reads POLICY_N once.
   The survivor is invalid when it equals *N* or when its fence is set at
   that moment. An invalid survivor sets ERROR[N], whether or not head *N*
   owns an extent.
2. The sequencer visits the extents in ascending order. It reads the
   ownership of each extent when it reaches it, and skips the extent
   unless head *N* owns it.
3. It hands an extent of head *N* over once no tracker entry of head *N*
   addresses that extent, rollback writes included. It checks ownership
   again at that moment and skips the extent if head *N* no longer owns
   it. The extent's nibble is then written as owned by the survivor
   ({1, 0, survivor}). It is written as unowned (zero) instead when the
   survivor is invalid, or when the survivor's fence has been set since
   the start, which also sets ERROR[N].
4. When the last extent has been visited, the sequencer has finished head
   *N* and STATUS[4+N] falls.

Until an extent is handed over, requests from all heads to it are
rejected, because no other head owns it and the fenced head's own requests
are dropped. Extents handed to a survivor before it fails are moved on by
that survivor's own failover, in its turn.

The fence of head *N* is released once ``hN_link_down`` is low and the
sequencer has finished head *N*. STATUS[N] then falls, and the head accepts
requests again. It owns only the extents that the ownership table gives it
at that time, normally none.

Register writes during a failover
---------------------------------

The sequencer writes ownership one extent at a time, between your AXI
writes.

* A nibble of an extent that head *N* does not own when the sequencer
  reaches it is left alone by the sequencer.
* For an extent of head *N* that you rewrite during the failover, the
  final value is either yours or the handover's, depending on whether
  your write took effect before the sequencer read the extent or after it.
  When your write to an OWNER word and a handover of an extent in that
  word take effect in the same clk_cfg cycle, your write applies to the
  word and the handover then applies to its own extent.
* A write to POLICY_N takes effect for head *N*'s failover only if it
  lands before the handover of head *N* starts.

To get a defined result, do not write the OWNER words of a failing head or
its POLICY register while STATUS[4+N] is set.

Resets
======

Each domain has its own reset. You can assert each reset alone, at any
time. A reset is asserted and released through a two-stage synchronizer
in its own domain. A port can still transfer at the first three rising
edges of its clock after the pin falls, or at four when the
synchronizer's first stage resolves late, and a request transferred at
those edges counts as outstanding at the reset. Hold each reset low for
at least eight clk_cfg cycles with all functional clocks running. A port
accepts no transfer while the logic behind it is in reset.

A reset of clk_core or clk_mem flushes the three media FIFOs through a
handshake between the two domains. The side in reset requests the flush,
and keeps its pointers until the other side has cleared its own and
acknowledged. Its side of the FIFO then stays flushed until the
acknowledgement has fallen again, however short the reset was. A reset
that begins while an earlier flush is still being acknowledged waits for
that acknowledgement to fall and then flushes again. Neither side passes
an entry or a take while its flush is in progress, so a one-sided reset
never shows the other domain an entry that was already taken or a take
that did not happen.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Cleared
     - Seen at the ports
   * - ``rst_core_n``
     - Heads, hazard tracker, write log state, read tags, sequencer and
       the media FIFOs. Registers, ownership and the clk_mem side are
       kept.
     - All head ports show ready and valid low. The media port drops its
       untaken requests, so ``mem_wr_valid`` and ``mem_rd_valid`` fall, and
       it keeps accepting responses, drops them and returns a credit for
       each. STATUS reads zero in bits [8:0].
   * - ``rst_mem_n``
     - The clk_mem side, its queue heads and the media FIFOs. The core
       side keeps its log, tracker and read tags.
     - The media port shows valid and credit low and ignores its inputs.
       The head ports keep working, and requests wait once the unit's
       resources are used up.
   * - ``rst_cfg_n``
     - Registers, ownership, policy and ERROR.
     - The AXI port shows ready and valid low. Each head request is
       rejected, because no extent is owned, until you write ownership
       again.

Core reset
----------

Each write in flight at a core reset is either performed whole or not at
all. The exception is a write marked for rollback whose rollback write was
not yet taken, which leaves its line as written. Requests outstanding at a
core reset get no response. Reads and pre-image reads that the media has taken
but not answered are counted on the clk_mem side, and their responses are
dropped with a credit each. Until that count reaches zero the unit sends
no read to the media. New reads are admitted during that time and wait.

A failover in progress at a core reset is abandoned. Extents not yet
handed over stay with the failed head in the ownership table. If
``hN_link_down`` is high when the core reset ends, head *N* is fenced again
and its failover starts from the beginning. The first edge after the reset
counts as edge 1 of the fence table, so head *N* can show ready for up to
two cycles, and requests transferred in them are dropped.

Memory reset
------------

The media scheduler must be reset together with ``rst_mem_n``, so that no
response to a read taken before the reset arrives after it. The unit stops
issuing while ``rst_mem_n`` is low. After the reset it sends again:

* each write that the media had not taken, from the log,
* each outstanding read, from the read-tag trackers, replays included,
* the pre-image read of every partial write that still waits for one.

A partial write whose pre-image arrives after the reset is merged with
that pre-image. The host sees only a delay. A write that the media took
before the reset has already had its Cmp, and what the media does with it
is outside the unit.

Configuration reset
-------------------

The sequencer pauses while clk_cfg is in reset, so no handover is lost.
Because ownership is cleared, a failover that resumes finds no extent of
the failed head and finishes. ERROR is cleared by the reset. A handover
that starts after the reset sets ERROR[N] again when POLICY_N, now zero,
names an invalid survivor.

After a reset
-------------

At most eight cycles of its own clock after ``rst_core_n`` or
``rst_cfg_n`` rises, the head ports (unless fenced) or the AXI port raise
ready again. A transfer in the first cycle in which ready is high is
handled normally. After a memory reset the unit resumes issuing once its
FIFOs have been flushed, and the media may take a request in the first
cycle in which valid is high.

Latency bounds
==============

The bounds below hold without contention. A write meets contention when it
waits in C1 for a hazard or an admission limit, or when an earlier write
still waits to enter the write FIFO.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - From
     - To
     - Bound
   * - Edge at which the last beat of a MemWr is transferred
     - Edge at which its line is pushed into the media write FIFO
     - 5 clk_core edges later or fewer, whichever log bank the write uses
   * - Edge at which a line is pushed into the empty media write FIFO
     - Edge at which ``mem_wr_valid`` rises with that line
     - 3 clk_mem edges later or fewer, or 4 when the synchronizer's first
       stage resolves late
   * - Edge 1 of ``hN_link_down``
     - Ready and NDR/DRS valid of head *N* low
     - 4 clk_core edges (edge 4 above)
   * - B transfer of an OWNER write
     - Head requests checked against it
     - All requests transferred after it
   * - Later of AW and W transfers
     - ``cfg_bvalid``
     - 2 clk_cfg cycles
   * - AR transfer
     - ``cfg_rvalid``
     - 2 clk_cfg cycles
   * - Rising edge of ``rst_core_n`` or ``rst_cfg_n``
     - Ready of the head ports or the AXI port
     - 8 cycles of that domain's clock

Partial writes and reads depend on the media round trip and have no
bound. At the default depth the unit sustains one full-line write per
clk_mem cycle at the media port with all four heads writing at their peak
rate.
