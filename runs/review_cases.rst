Directed cases of the second review
===================================

The bench has a directed case for each open case of the second review
(R4 to R6) and for the review of the plan's changes (C1 and C2), placed in
the existing runs so that the bench keeps its twelve. Three further cases
settle the rejected write, measure the partial-write rate at depth 32 and
check the media's credit rule. One-sided FIFO resets also have a bench of
their own, ``tb/hfu_fifo_reset_tb.sv``, which ``make fifo-reset`` runs with a
synchronizer model of random latency in place of ``rtl/hfu_sync.sv``,
together with the top-level reset runs. The bench's own model served until
the project's ``model/hfu_sync_random.sv`` came with the fixes, and was
then removed.

The cases were written from the specification and the plan, and first run
on the RTL as it stood before the response path, intake order and FIFO
reset changes (RTL of ``2a95e4c``, tracker depth 32). They were run again
after those changes were merged, with the bench unchanged but for the
FIFO sweep. The verdict is ``signoff run signoff/hfu.toml --only
design,bench -j 3``, run cases_59c51e4 on commit ``59c51e4`` before the
fixes and cases_c14c192 on commit ``c14c192`` after them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 38 19 19

   * - Case
     - Run
     - What the case requires
     - Before the fixes (cases_59c51e4)
     - After the fixes (cases_c14c192)
   * - R4
     - ``+test=backpressure``
     - Head 0 holds DRS ready low for 2,000 core cycles with 32 reads
       outstanding while heads 1 to 3 send 120 reads and 60 partial writes.
       Their mean read latency may exceed that of the same sequence with
       ready high by at most 10% and 8 cycles, their worst by 10% and 16
       cycles, and their partial-write rate may fall by at most 10%. Head 0
       then gets every response with the right data, each read sent to the
       media at most twice.
     - fails: mean 725.1 against 231.4 cycles, worst 2,245 against 442,
       2.41 against 8.71 partial writes per 100 cycles
     - passes: mean 229.7 against 229.2, worst 447 against 447, 8.66
       against 8.66, and 30 of head 0's 32 reads replayed once
   * - C1
     - ``+test=workload``
     - Head 1 reads 100 lines alone with DRS ready high. From the first DRS
       beat on, the port carries a beat in every cycle, and each line is read
       from the media once. ``FIGURE write_rate_pct`` stays 100.
     - passes: 200 beats in 200 cycles, no line read twice, write rate 100
     - passes, the same figures
   * - C2
     - ``+test=fence``
     - Head 0 fails with all 128 read tags in use behind a DRS stall, some
       replays taken by the media and held there, the rest queued. After
       the handover head 0 must hold exactly 128 minus the sent replays at
       the media, all 128 tags once the held responses are discarded, and no
       reused tag may meet an old line.
     - fails: the responses never leave the media for want of credits, no
       replay is sent, and head 0 gets 10 reads to the media after the
       handover
     - passes: one replay taken and held at the fence, 127 reads at the
       media after the handover, then all 128 tags
   * - R5
     - ``+test=hazard``
     - Head 0's write V waits in C1 behind a write to its line, write W to
       line L hands over beat 0, and a read of L hands over 2 or 9 cycles
       later. The media holds W. The read must not reach the media before W
       and must return W's data. Each pair of delays runs after zero and
       after one contest between Req and RwD, which sets either channel
       preference.
     - fails in the first round (2 cycles, no contest): the read returned
       the old line
     - passes in all four rounds
   * - Rejected write
     - ``+test=hazard``
     - Head 1's write to a line of head 0 waits in C1 for an NDR slot while
       head 0 reads that line. The read must be answered while the write
       waits, and head 1's own next read must wait behind it.
     - passes: the read is answered, the interface document is right
     - passes
   * - Partial-write rate
     - ``+test=workload``
     - Four heads stream partial writes. ``FIGURE partial_write_rate_pct``
       is the share of clk_mem cycles with a write take in a 2,000-cycle
       window that opens after 64 takes, which must lie above zero and at or
       below the ceiling of ``TRACKER_DEPTH`` / 128.
     - 20.8% (416 takes in 2,000 cycles, ceiling 25.0%)
     - 20.8%
   * - Credit rule
     - every run
     - A monitor of the media port counts eight credits after a memory
       reset, one spent on each response and one returned for each cycle of
       ``mem_rsp_credit``, and fails a response sent without a credit.
     - passes in all twelve runs
     - passes in all twelve runs
   * - R6
     - ``make fifo-reset``
     - See below.
     - passes: 256 one-sided resets at each of three seeds, and
       ``reset_core`` and ``reset_mem`` at the same seeds. With the pairs
       of resets added later, the FIFO as it stood fails at every seed.
     - passes: 512 resets at each of three seeds, and the reset runs

cases_59c51e4 reads::

    FAIL  bench        15 of 18 items passed
            fail run/test=hazard: BENCH FAIL at 17362.100 ns: head 0 read tag 00e8 line 07000010 returned version 0 of the line, expected version 1
            fail run/test=backpressure: BENCH FAIL at 8704.622 ns: backpressure: R4: heads 1 to 3 mean read latency 725.1 cycles with head 0 stalled, 231.4 without
            fail run/test=fence: BENCH FAIL at 7947.782 ns: fence: C2: the media took 128 of head 0's 128 reads and still holds 118 responses for want of credits
    figures: bench_write_rate_pct=100 bench_partial_write_rate_pct=20.8

The twelve runs took 18.1 s of simulation together (the figure
``rtl_simulation_s``), within the 40 s that ``design.json`` gives the bench.

The three failures are the ones that the review predicted. In R4 the
stalled head's third response waits at the head of the shared response
path until head 0 raises ready after 2,000 cycles, so every other head's
reads and pre-images wait with it. In C2 the same stall keeps 118 of head
0's responses at the media, so no replay exists to be sent or cancelled,
and the tags of the held reads are still in use after the handover. In R5
the head took the read into C1 ahead of W, so the read missed W, reached
the media while W was held, and returned the old line.

cases_c14c192 reads::

    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    figures: bench_write_rate_pct=100 bench_partial_write_rate_pct=20.8

After the fixes the twelve runs took 15.6 s of simulation together. Head
0's stall no longer moves the other heads' figures by more than half a
cycle. Its own recovery is slow, though: the 30 replays took 2,650 ns after
ready rose, because a head has at most two replays at the media at a time.
The part of ``backpressure`` in which every head drives NDR and DRS ready
high in 40% of cycles took 2,172 ns against 850 ns before, since gaps of
four cycles or more in a random ready now drop responses, which are read
again from the media. The interface document allows both.

The R4 bound
------------

The plan lets a stalled head hold the shared response path for at most
four core cycles before its response is discarded, and the sequence with
ready high already carries head 0's responses through the same path. The
two runs differ in clk_mem phase and in how the media interleaves head 0's
reads with the others, which moves single responses by a few cycles. The
margins of 10% and 8 or 16 cycles cover that, while a path that waits for
the stalled head costs the others about 2,000 cycles. The rate of partial
writes is their count over the span from the first beat to the last Cmp.

One-sided FIFO resets
---------------------

The FIFO bench resets the push side or the pop side alone at each of the
16 pointer values, with the FIFO empty or holding one, four or eight
entries, while the other side keeps pushing or popping at random. It runs
with the push side faster and with the pop side faster, and with and
without a queue head register as the media port keeps. It fails when the
pop side takes an entry twice, out of order or never pushed, when the push
side counts a take that the pop side did not make, when a side in reset
shows ready or valid, or when a burst after the reset is not taken and
retired whole. The reset runs add eight core resets and eight memory
resets, each at another fill of the write queue: no untaken line may reach
the media after a core reset, and after a memory reset a write whose Cmp
was sent must not reach it again, while each held write reaches it once.

Half of the resets of the final sweep (512 at each seed) are followed by a
second reset of either side 0 to 12 cycles after the first ends, while its
flush is still ending. The case was added once the fixes were merged,
because the FIFO change named a reset during the tail of an acknowledgement
as the open fault. It was run on the FIFO of both commits:

.. list-table::
   :header-rows: 1

   * - FIFO
     - Fixed synchronizer, seed 1
     - Random synchronizer, seeds 1 to 4
   * - before the fix (``2a95e4c``)
     - fail, 16 errors: the push side counted a take of entry 8174, which
       the pop side never took
     - fail at every seed, with a flush that never ends, bursts not taken
       whole, or takes counted for entries never taken
   * - after the fix (``c14c192``)
     - pass, 512 resets
     - pass, 512 resets at each seed

``make fifo-reset`` after the fixes passed nine runs: the sweep and the
``reset_core`` and ``reset_mem`` runs at three seeds each, on the
project's synchronizer model with 900 ps of skew.

The bench's first synchronizer model sampled each bit at its own random
instant up to 0.9 ns before the destination edge, so a change close to the
edge was seen one destination cycle late, bit by bit. The project's model
delays each change of each bit by a random wire delay below a set skew,
which ``fifo-reset`` sets to 900 ps. Both keep the skew below the 0.952 ns
of the faster clock, which the crossing constraints require of the wires,
and both fail the two edited FIFOs below. A version that delayed any
changed bit by a whole destination cycle was tried first. With
the push side faster, it mixed bits of two successive Gray values, and the
pointer seen at the pop side stepped back (``0010`` then ``0011``), which
made the pop side take an entry twice in ordinary operation at four of four
seeds. That is not a fault of the design, and the skew bound removes it.

On the RTL as it stood, the first sweep, with single resets only, passed
at every seed. It was seen to fail on two edited copies of the FIFO outside
the repository, each of which clears its own pointers on its reset before
the other side acknowledges. The fixed synchronizer hides both faults, and
the random one shows them:

.. list-table::
   :header-rows: 1

   * - FIFO source
     - Fixed synchronizer
     - Random synchronizer, seed 1
   * - ``rtl/hfu_async_fifo.sv`` of ``2a95e4c``
     - pass
     - pass (256 resets, 18,987 checks)
   * - push side cleared on its reset
     - pass
     - fail, 3 errors: the pop side took entry 4923 a second time
   * - pop side cleared on its reset
     - pass
     - fail, 15 errors: the push side counted a take of entry 367, which
       the pop side never took

``make fifo-reset FIFO_SOURCE=FILE`` runs the sweep on such a copy and
exits with 1 on the failure. The single resets did not show the fault that
R6 describes on the RTL as it stood, whose flush handshake already held
each side's pointers until the other side had acknowledged. The pairs of
resets did.

The rejected write
------------------

The interface document says that a write being rejected holds no other
request, and the protocol notes said that it still stalls a younger
same-line request. In the hazard run, head 1's write to a line of head 0
waits in C1 for an NDR slot for 600 cycles while head 0 reads that line::

    rejected write: after 600 cycles head 0's read is answered, head 1's own read behind the rejected write is unanswered

The interface document is right. The notes took the rule from the pipeline
model, which stalls on every older first beat whatever its ownership, and
they now say so.

The credit rule
---------------

With ``+media_ignore_credits``, which no run of ``design.json`` sets, the
media model sends a response whenever one is due. The workload run then
fails from the first response sent without a credit, during the C1 read
stream::

    BENCH FAIL at 4883.438 ns: workload: media sent a response with tag 08e while it held no credit

That makes the surviving mutant at ``hfu_media.sv:245`` unobservable with
a legal media, as the coverage notes explain.

Running one case
----------------

For development, ``make bench-run BENCH_ARGS='+test=hazard'`` builds and
starts one run in the simulator, in four states, in about two seconds. The
sign-off command's bench check builds the bench in Verilator first, which
took 5 to 11 minutes on a loaded machine. The two gave the same failing
lines at the same times in the three failing runs. Runs that draw random
ready or idle cycles differ in detail, because the simulators draw
different numbers from the same seed.

What was not run
----------------

The coverage, mutant and netlist checks were not run on the new bench, and
the protocol models were not run on the merged branches. C1, the
partial-write ceiling, the rejected write and the reset rounds passed on
the design before the fixes and were not seen to fail on an edited copy of
the RTL. The bench marks a read as possibly replayed only when its head's
DRS ready has been low for three cycles, while the unit also counts a head
as stalled when replays hold both its lines with ready high. A read that
must return one exact write could then see a younger one and fail,
although no run does that today. The R4 case does not separate a response that waits four cycles from
one that is discarded at once, and C2 cannot tell which replays the unit
had queued, only which reached the media.
