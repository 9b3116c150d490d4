===========================
Host failover unit review
===========================

The plan of the host failover unit was reviewed against the requirements
before design work began. Each finding was shown with a concrete case
worked through the plan, and the plan was fixed for each one. Findings O1
to O4 concern ordinary operation, L1 to L5 limits, errors and mode
changes, and B1 to B3 the budgets. R1 to R6 came from a second review of
the fixed plan, and R4 to R6 were answered after RTL freeze. C1 to C5 came
from a review of the changes that followed the first full pass. B4 was
shown by the first global route at full size, not by a review, and its fix
to the floorplan has not been reviewed again. The reviewed fix of C3 put
the clock pins at the middle of the south edge. The clock tree runs showed
that the north edge serves better, and that change has not been reviewed
again either. No fix eases a requirement.

Severity is high when the case loses or corrupts data or deadlocks the
unit, and medium when it breaks a bound or a target or stalls traffic for
a time. Each finding is covered by a testbench run, named by its
plusargs, or by a stage of the layout flow. Whether a covering run
passes is recorded with the runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Head 0 admits beat 0 of a full write to line X, and its beat 1 is
       late. C1 then takes head 0's read of X, which hits the new entry and
       stays in C1. Beat 1 waits behind the read, so the entry is never
       released and head 0 deadlocks.
     - high
     - After beat 0 of a write, C1 takes only that head's RwD beats until
       ``last``, and beat 1 is not searched.
     - ``+test=hazard``
   * - O2
     - Head 0 writes line X back to back while head 3 reads X. With a fixed
       head priority, head 0's next write wins every time the previous
       write leaves, and head 3 waits without bound.
     - medium
     - Requests that meet in C1 are ordered by an age matrix set as they
       enter C1, with the lower head first on a tie.
     - ``+test=hazard``
   * - O3
     - Entries leave the tracker at take, so a head whose host holds NDR
       ready low for 400 cycles has about 200 writes taken and no place to
       keep their Cmp tags.
     - medium
     - The entry carries the CXL tag to an NDR queue per head, and writes
       are admitted only while the queue has room. The limit first counted
       taken writes, which R2 showed to be wrong.
     - ``+test=backpressure``
   * - O4
     - Two heads' full writes land in one log bank. Four single-port
       accesses then push the second write into the write queue six core
       cycles after its last beat.
     - medium
     - A full write enters the write queue in the cycle it is written to the
       log. The log is read only to merge, roll back and replay.
     - ``+test=workload``
   * - L1
     - Head 0 fails with a clean partial write waiting for its pre-image,
       then head 1 fails. Head 1's response discard waits for head 0's
       handover, its gated DRS queue fills, and the shared response FIFO
       blocks with head 0's pre-image behind it.
     - high
     - Every set fence discards its head's NDR, DRS and media responses at
       once. Only rollback and handover go one head at a time.
     - ``+test=failover_double``, failover model
   * - L2
     - Reads taken by the media are in flight when ``rst_core_n`` clears the
       read tags. After the reset a new read reuses a tag and receives the
       old line, and the credits of dropped FIFO entries are lost.
     - high
     - The clk_mem side is not reset with the core. It drops untaken
       requests, counts taken and unanswered reads, and drops their
       responses with a credit each. No read is issued until the count is
       zero.
     - ``+test=reset_core``
   * - L3
     - A partial write's pre-image read was taken before ``rst_mem_n``.
       Replay covered only writes and reads, so the entry waits for good or
       merges with a stale row.
     - high
     - Replay also re-issues the pre-image read of each entry still waiting
       for one, and the write merges again.
     - ``+test=reset_mem``
   * - L4
     - The fence lowers ready within four cycles, but a read of the failed
       head held in C1 by a hazard is admitted about 170 cycles later.
     - medium
     - From the cycle after the fence is set, C1 admits nothing from that
       head and its queued requests are dropped, except beat 1 of an
       admitted write.
     - ``+test=fence``
   * - L5
     - A poisoned partial write is taken, its entry frees, the extent is
       handed over, and the survivor's read is taken before the pre-image
       write-back and returns the poisoned merge. The freed log row can
       also be overwritten before its pre-image is read.
     - medium
     - A write marked for rollback keeps its entry and log row until its
       rollback write is taken, and the drain check counts it.
     - ``+test=failover``, pipeline model
   * - B1
     - The hazard loop has about 680 ps of logic against about 810 ps. Head
       0's slice sits 140 um from the tracker, which adds 115 to 182 ps of
       wire, and head 3 also waited for the allocations of heads 0 to 2.
     - high
     - Only pin registers and output queues stay at the north edge. Skid,
       C1, ownership and stall logic sit beside the tracker, and a request
       waits for any older same-line write in C1 whether or not it
       allocates.
     - ``place``, loop paths reported by head
   * - B2
     - Mirroring each outer column turns bank 1's pins away from its
       channel, and an 8.36 um register file in the 16 um channel leaves
       no row of cells beside the macro pins.
     - medium
     - Each column faces its pins to the channel (bank 0's outer and bank
       1's inner column in MY), and the mask register files sit north of
       their clusters.
     - ``floorplan check``
   * - B3
     - A handover strobe launched on a core edge that coincides with a
       clk_cfg edge is sampled before it arrives and is gone by the next
       clk_cfg edge, so the extent stays unowned. Timing passes, because
       it checks only the other edge.
     - medium
     - A phase bit of clk_cfg in the core lets strobes into clk_cfg launch
       only in the core cycle that ends on a clk_cfg edge. Events into the
       core pass as toggles.
     - ``+test=registers``
   * - B4
     - Global routing of the first full-size layout left 1,101 gcell edges
       short of tracks, all on horizontal layers, at bank 0's channel and
       bank 1's. With both columns facing a 16 um channel, every data and
       pre-image net of a bank leaves the corner through the channel mouth
       or over the data column on M6, the only free horizontal layer above
       the macros, and about 4,200 nets cross there.
     - high
     - The data column faces the middle of the core and the pre-image
       column faces a 20 um channel, so half of the nets run straight to
       the logic. Global routing then leaves one gcell edge short.
     - ``route``, ``floorplan check``
   * - R1
     - Head 0 fails while its partial write waits for a pre-image that the
       media has taken. The dropped write frees its entry, which head 0's
       pool gives to a new partial write after the release. The old
       pre-image then returns with the entry's media tag and is merged into
       the new write, so another line receives stale bytes.
     - high
     - A dropped partial write keeps its entry until its pre-image response
       has returned and been discarded, or until the read left the queue
       untaken. No entry is reused while a response tagged with it can
       still arrive.
     - ``+test=failover``
   * - R2
     - With NDR ready low, a head admits 20 partial writes. They wait for
       pre-images, so none counts against the limit of 16 taken writes.
       All 20 are then taken and 4 Cmp find no place in the NDR queue.
     - high
     - An NDR slot is reserved when a write is admitted or rejected, and
       freed when its NDR leaves or the write resolves without one. Each
       head has 32 slots, which equals *D*/4 at 128 and is four times the
       pool at the built depth of 32.
     - ``+test=backpressure``
   * - R3
     - Heads 0 and 1 fail two cycles apart. Head 1's writes wait to be
       classified until the sequencer finishes head 0, so head 1's poisoned
       partial write is merged and taken meanwhile, frees its entry, and can
       no longer be rolled back.
     - high
     - Each failed head's writes are classified in the cycle its fence is
       set, for all failed heads at once.
     - ``+test=failover_double``
   * - R4
     - Head 0 holds DRS ready low with reads outstanding. Its two-line DRS
       queue fills, its next response waits at the head of the shared
       response path, and heads 1 to 3 get no read data and no pre-images
       until head 0 recovers. In the bench the other heads' mean read
       latency rose from 231.4 to 725.1 cycles.
     - high
     - A response waits for its head's DRS queue only while that queue
       keeps sending. After four core cycles with no free line and no beat
       sent, it is discarded, its credit returned and its read tag marked.
       The read is sent again from the read-tag tracker once a DRS line
       has been reserved for it, so it is replayed at most once.
     - ``+test=backpressure``, failover model
   * - R5
     - Head 0's write V is held in C1 by a hazard. Beat 0 of write W to
       line L waits in the RwD skid buffer, and a later read of L is
       accepted on Req. C1 alternated between Req and RwD, so the read
       entered first, missed, and returned the old line.
     - high
     - Each head takes its skid entries into C1 in the order of their
       handshakes, from an order queue updated from registers, RwD first
       when both handshake in one cycle.
     - ``+test=hazard``, pipeline model
   * - R6
     - A one-sided reset that starts while the acknowledge of the previous
       flush is still up made the reset side clear its pointers on that
       stale acknowledge. The far side then cleared under new entries, so
       a taken entry was delivered again and takes were counted that never
       happened.
     - medium
     - The reset side raises its flush request only while the acknowledge
       is low, clears its pointers on the acknowledge of its own request,
       and stays flushed until that acknowledge falls. A side in reset sends
       no acknowledge.
     - ``make fifo-reset``, ``+test=reset_core``, ``+test=reset_mem``
   * - C1
     - The media returns 0.76 line per core cycle and a DRS port sends 0.5,
       so a head that reads alone fills its queue with ready high. A
       discard on a full queue would replay about every third response.
     - high
     - A cycle counts as stalled only when no beat leaves, so a head with
       ready high is never discarded.
     - ``+test=workload``
   * - C2
     - A head with all 128 read tags waiting for replay fails. If the fence
       keeps the tags, no read is admitted after the handover. If it frees
       them, a replay already sent returns on a reused tag.
     - high
     - Each tag records whether its replay was sent. A fence frees the
       unsent ones and removes them from the request queue. A sent replay
       keeps its tag until its response is discarded.
     - ``+test=fence``, failover model
   * - C3
     - No single clock point at the middle of the south edge keeps every
       tree within 380 ps. clk_core's registers lie mostly in the north
       half, so its tree runs about 100 um of trunk before it branches.
     - high
     - The four clock pins stand together at the middle of the north edge,
       each clock mux beside its pin, and the clk_cfg registers are placed
       beside the heads' C1 stage. Judged on the clock report at the clock
       tree stage.
     - ``cts``, ``make clock-report``
   * - C4
     - IR drop was judged at the typical corner against 0.7 V. The first
       full pass's 18.4 mV is 2.92% of the 0.63 V at SS.
     - high
     - Power and IR are judged at SS. The grid band behind the head ports
       is adopted only after an IR run at SS.
     - sign-off ir check
   * - C5
     - A size check against a figure derived from the same netlist cannot
       fail.
     - medium
     - The plan states its size as a fixed figure, and the target check
       holds the placed count within 10% of it.
     - ``make targets``

The runs named ``place``, ``cts`` and ``floorplan check`` are stages of
the layout flow. The failover model and the pipeline model are the two
Murphi models that ``make model`` runs. ``make fifo-reset`` resets one side
of an asynchronous FIFO at every pointer value on the random-latency
synchronizer model.

Case R1 has a twin on the read side. A fenced head's read whose response
is still on its way must not give up its read tag, or a read admitted
after the fence is released could receive the old line. The interface
document therefore keeps such a tag in use until the response has
returned and been discarded. The fence run's one-cycle link-down case then
showed that a head owning no extent can finish its failover and release its
fence before the media answers such a read, and the response reached the
host. Each read tag now keeps a fence mark until its response is discarded,
whatever the fence is by then, and the case passes.
