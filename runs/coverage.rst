Bench coverage and mutant survivors
===================================

The sign-off command measures line and branch coverage of the RTL over all
twelve bench runs together, and draws mutants of the RTL that the runs must
catch. Both checks were run on the bench before and after the changes
below, at three jobs, with the RTL unchanged (tracker depth 32). Runs cov0
and bc1 are ``signoff run signoff/hfu.toml --only coverage`` (bc1 with
``bench`` as well), mut1 is ``--only mutants``.

Coverage
--------

The bench already passed the coverage bars before this round. The points it
missed were a B or R response held by the master, the sequencer meeting an
extent that is no longer owned when it hands it over, the sequencer paused
by a configuration reset during its scan, and a merged line that is no
longer wanted while it waits in the second result place of the write
issue. Each now has a case in an existing run:

* ``registers`` holds ``cfg_bready`` and ``cfg_rready`` low for several
  cycles on a mapped and on an unmapped address. B and R must stay valid
  and unchanged, and a second write or read offered meanwhile must not be
  taken before the held transfer.
* ``registers`` moves the extent that head 0's failover is draining to
  head 2 by a register write. The handover must skip it, so the extent
  stays with head 2.
* ``reset_cfg`` resets clk_cfg while head 0's failover waits on an extent
  held by a late pre-image. The pre-image returns during the reset, and
  after it the failover must finish with every extent unowned, ERROR clear
  and the rolled-back line holding its pre-image.
* ``failover`` fills the write FIFO with head 2's lines, so that a clean
  merged line of head 0 and a poisoned merged line of head 1 wait in the
  two result places. Head 1 then fails, and its line must never reach the
  media.

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
   * - cov0 (before)
     - 99.40% (1,000 of 1,006)
     - 98.38% (424 of 431)
   * - bc1 (after, bench commit ``5fb088c``)
     - 99.80% (1,004 of 1,006)
     - 99.54% (429 of 431)

Two points stay uncovered, and no legal input reaches either of them:

* ``hfu_issue``, the else arm of ``if (!ring_count_q[RING_BITS])``. A line
  is pushed only while the eight-entry write FIFO has room, and the media
  side's pop is retired within a cycle, so at most nine pushed lines wait
  for retirement and the sixteen-row ring never fills.
* ``hfu_sequencer``, ``default`` of the state case. Reset sets ``Idle`` and
  every state assigns one of the six named codes, so the two spare codes of
  the three-bit state never occur.

Each can take a coverage exclusion with that reason in the sign-off
configuration, which this round does not change. The uncovered list of bc1
reads::

    rtl/hfu_issue.sv:645	hfu_issue	else	if (!ring_count_q[RING_BITS]) begin
    rtl/hfu_sequencer.sv:190	hfu_sequencer	case	default: begin

The two entries were tried in a copy of the configuration outside the
repository, on the bench of commit ``483e19f`` (run try1). Each matched its
points (two for the ring, since the line carries both arms, and one for the
default), and coverage then read 100% of 1,002 lines and 100% of 428
branches.

Mutant survivors
----------------

The run at ``50e49e8`` left six survivors. Three now have a check that
fails when the mutant is on, and mut1 caught two of them
(``hfu_issue.sv:393`` in ``failover``, ``hfu_issue.sv:474`` in
``workload``). The other three change nothing that any legal input can show
at a port, so they stay as survivors within the command's bars.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Survivor
     - Change
     - Answer
   * - ``hfu_hazard.sv:52``
     - Entry 3's valid bit stuck at 0 in the search compare
     - ``hazard`` fills every pool up to entry *k* with full writes that the
       media holds, for *k* = 0 to 7, and sends a read of entry *k*'s line
       from each head in turn, after handing the extent to that head. No
       read may reach the media before its write, and each must return the
       write's data.
   * - ``hfu_issue.sv:393``
     - ``rollback_pushed_q[28]`` inverted, so entry 28 never sends its
       rollback write
     - ``failover`` runs its round of writes in every state on head 3 as
       well, whose fifth entry (28) holds the poisoned partial write that is
       rolled back from the write queue. Without the rollback write the
       extent never drains and the failover does not finish.
   * - ``hfu_issue.sv:474``
     - ``drop_q`` inverted in the check of a result that moves to the first
       place, so every such line is discarded and read from the log again
     - The line still reaches the media, only later. ``workload`` now
       requires a write take in every clk_mem cycle of its 2,000-cycle
       window, which is the specification's write rate. With this mutant
       the run measured 1,996 takes (99.8%).
   * - ``hfu_issue.sv:833``
     - Allocation of entry 9 no longer clears ``pre_poison_q``
     - Not observable by the argument that the bit is read only for a
       partial write's merge or rollback, and both wait until the pre-image
       response has written it. Not proved: the equivalence checker finds a
       difference at ``hfu_issue``'s outputs and cannot decide at the top
       (see below), so it stays a survivor.
   * - ``hfu_rf_128x64.sv:15``
     - Read enable of head 1's read-tag register file stuck at 1
     - Not observable by the argument that the register file's read data
       is used only in the cycle after an enabled read (the line of a fetch
       and the tag of a lookup), and those reads are unchanged. Not proved:
       ``lookup_tag`` differs at ``hfu_readtag``'s outputs in every other
       cycle (see below), so it stays a survivor.
   * - ``hfu_media.sv:245``
     - A response is no longer dropped when the response FIFO is not ready
     - Not reachable with a media that keeps to its credits. The FIFO
       cannot fill, since the media holds at most eight credits, and its
       push side is in a flush only while a core reset drops every response
       anyway (the drop request reaches clk_mem through the same two
       synchronizer stages as the flush). After a memory reset, the first
       read reaches the media several clk_mem cycles after the flush ends.
       The bench now checks the credit rule at the media port in every run,
       from its own count of responses and ``mem_rsp_credit``, so a run in
       which the media sends without a credit fails. The mutant therefore
       changes nothing that a legal media can show at the ports.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - function at ``50e49e8`` (before)
     - 27 of 30
     - 17 of 20
     - 6
   * - mut1 (after, bench commit ``5fb088c``)
     - 28 of 30
     - 18 of 20
     - 4
   * - function_5da3a6f (RTL of ``5da3a6f``)
     - 29 of 30
     - 18 of 20 (one more proved equivalent)
     - 3

The first version of the ``hazard`` case read each entry only from its own
head, and mut1 still listed ``hfu_hazard.sv:52`` as a survivor. The draw
mutates the compare of one search port, and a head's own read searches only
its own port, so the case was widened to reads from all four heads (bench
commit ``483e19f``). With entry 3 removed from the compare of every port
in a hand-edited copy of the RTL, outside the repository, the ``hazard``
run fails at the head 0, 1, 2 and 3 reads of entry 3's line::

    BENCH FAIL at 7796.414 ns: hazard: head 0 read of the line in tracker entry 3 reached the media before the write
    BENCH FAIL at 7900.172 ns: head 0 read tag 002d line 1000012b returned version 0 of the line, expected version 1

The mutant check itself was not run again on ``483e19f``, so the figures
of mut1 above still count this survivor. The other new checks were seen to
fail in the same way, on copies of the RTL in which the AXI port takes a
second AW while B is held, R falls while ``cfg_rready`` is low, the
handover skips its second ownership check, or a stale result is kept and
pushed (the last one stops the ``failover`` run at the tracker's
``release_of_free_entry`` assertion).

Equivalence of the two survivors
--------------------------------

The survivors ``hfu_issue.sv:833`` and ``hfu_rf_128x64.sv:15`` were put to
the equivalence checker as sequential changes. Each mutant is a patch in
``tests/cases`` (``mutant_issue_833.patch``, ``mutant_rf_128x64_15.patch``)
that ``make mutant-equiv`` applies to a copy of the checkout's RTL in the
build folder. The original and the mutant then start from reset with free
registers, so the checker must find how their registers correspond or
prove the outputs equal through induction. The second patch sets the read
enable of every read-tag register file, which covers head 1's. Its job
elaborates the register file from its model instead of comparing the macro
at its pins. Two observable mutants of the same logic show whether the
target can fail. ``mutant_issue_pre_poison.patch`` makes entry 9 keep its
old ``pre_poison_q`` when its pre-image returns, so a poisoned pre-image is
merged as clean, and ``mutant_rf_128x64_fetch.patch`` takes the fetch out
of the read enable, so a fetched read leaves with a stale line.

.. list-table::
   :header-rows: 1
   :widths: 24 20 16 40

   * - Mutant
     - Proved at
     - Verdict
     - Reason
   * - ``hfu_issue.sv:833``
     - ``hfu_issue``, *D* = 32
     - not equivalent
     - ``wr_push_poison`` differs in frame 18. The output is driven from the
       result register whether or not ``wr_push`` is high, and the module's
       inputs are free, so the difference need not be a legal one. The
       trace was not settled either way.
   * - ``hfu_issue.sv:833``
     - ``hfu``, from reset
     - no answer
     - Budget spent at 1,889 s (2 threads) and again at 1,051 s (1 thread)
       with unreset registers powered up alike. No relation between the
       registers was found.
   * - ``mutant_issue_pre_poison`` (observable)
     - ``hfu_issue``
     - not equivalent
     - ``wr_push_poison`` differs in frame 17.
   * - ``mutant_issue_pre_poison`` (observable)
     - ``hfu``, from reset
     - no answer
     - Budget spent at 1,046 s (1 thread), so the top-level target was not
       seen to fail.
   * - ``hfu_rf_128x64.sv:15``
     - ``hfu_readtag`` with its register file
     - not equivalent
     - ``lookup_tag`` is the register file's read data. With the enable
       stuck, it follows the row of the waiting read in cycles with no
       lookup. ``hfu_route`` samples it only in the cycle after its own
       lookup, so the difference stops at the top.
   * - ``hfu_rf_128x64.sv:15``
     - ``hfu``, from reset, register files from their model
     - no answer
     - Budget spent at 658 s (2 threads, 900 s wall). No relation between
       the registers was found.

A pass at ``hfu_issue`` or ``hfu_readtag`` cannot be had, because the
difference reaches their outputs. Only the top hides it, and there the
checker could not decide within its budget, so both survivors stay listed
with the reasons in the table above. A proof at the top would need the
checker to be given the invariant (entry 9's ``pre_poison_q`` may differ
only while its ``pre_ok_q`` is clear, and the register file's read data
only in a cycle after no enabled read) as a hint, which was not tried.
The observable mutant at the top ran out of budget as well, so the target
is not yet seen to fail at the top. It fails at ``hfu_issue``, where the
survivor fails too, which shows nothing about its power to tell them apart.

The top-level runs are ``make mutant-equiv MUTANT_PATCH=...`` with one or
two threads (logs in ``build/mutants/``), except the first run of
``hfu_issue.sv:833``, which called the same script with the same job but
left unreset registers free. The ``hfu_issue`` and ``hfu_readtag`` runs
called ``tools/mutant_equiv.sh`` directly with that module as the top and
its synchronous ``reset``. The register file mutant ran at the top with a
900 s wall. The observable fetch mutant was not run.

Runs
----

All twelve runs pass on the bench after these changes, in bc1 (commit
``5fb088c``) and again in b2 (``--only bench`` on commit ``483e19f``).
Together they took 19.1 s in bc1 and 22.1 s in b2, against the command's
limit of 40 s. The widened ``hazard`` run is the longest, at 5.0 s and 17 us
of simulated time against its 25 us watchdog.

Run function_5da3a6f is ``make function`` on the RTL of commit ``5da3a6f``,
in which each log bank merges its own read. Bench (18 of 18 items) and
coverage passed, with 99.8% of lines (1,004 of 1,006) and 99.5% of branches
(429 of 431). The mutant check no longer lists ``hfu_hazard.sv:52``, so the
widened ``hazard`` case catches it. The three survivors left are
``hfu_rf_128x64.sv:15``, ``hfu_issue.sv:833`` and ``hfu_media.sv:245``,
with the reasons in the table above::

    PASS  mutants      2 of 2 items passed, 2412 s
    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)


Run function_b7260d7 is ``make function`` on the frozen RTL (commit
``b7260d7``, three jobs). Lock, design, bench (18 of 18 items), coverage
(99.8% of lines, 99.5% of branches) and mutants passed, and the mutant
check again caught ``hfu_hazard.sv:52``. The survivors are the same three
as above, at 29 of 30 (96.7%) and 18 of 20 (90%) caught::

    PASS  bench        18 of 18 items passed, 715 s
    PASS  coverage     3 of 3 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 1542 s

The credit check was seen to fail on a media model that ignores its
credits (``+test=workload +media_ignore_credits``, a plusarg that no run
of ``design.json`` sets). The response stream of the workload's read case
then runs the credits out, and the run fails from the first response sent
without one::

    BENCH FAIL at 4883.438 ns: workload: media sent a response with tag 08e while it held no credit
    BENCH FAIL workload: 110 errors, first: workload: media sent a response with tag 08e while it held no credit
