Failover drain and the unowned nibble
=====================================

Two defects of the failover showed at the ports of ``hfu`` after the RTL
freeze, and a race in the testbench hid a third result. Each directed case
below was run on the RTL before its fix (the issue and sequencer units of
commit ``e3e398a^``, the rest of the tree unchanged) and on the fixed RTL
(``e3e398a``), both with the testbench of ``4fe9f64``, in the simulator with
``make bench-run`` and its command line. Runs cases_before and cases_after
below are those two sets.

A pre-image response in the classification cycle
-------------------------------------------------

A partial write of head 3 to extent 7, either poisoned on beat 0, poisoned
on beat 1 or left with beat 1 unsent, waits for its pre-image. The media
returns the pre-image, and ``h3_link_down`` pulses for one clk_core cycle at
offsets from two cycles before to seven after the clk_mem edge that
transfers the response. The ``failover`` run asserts that STATUS clears
within 2,048 cycles, that the OWNER words show the extents handed over in
order, and that the line keeps its pre-image, in the media model and in the
survivor's read.

Before the fix, offset 1 hung for all three kinds::

    BENCH FAIL at 18078.966 ns: failover: pre-image race, poison on beat 0, offset 1: STATUS still 00000188 2080 cycles after the link-down
    BENCH FAIL at 30378.806 ns: failover: pre-image race, poison on beat 1, offset 1: STATUS still 00000188 2080 cycles after the link-down
    BENCH FAIL at 42672.934 ns: failover: pre-image race, beat 0 only, offset 1: STATUS still 00000188 2079 cycles after the link-down

At that offset the response reaches the issue unit in the cycle in which
head 3's writes are classified. It was accepted instead of discarded, the
write was marked dropped with no wait left, and nothing freed its tracker
entry, so the sequencer's drain query on extent 7 never ended. The fix
counts a response in that cycle as the discard. After it, all 30 rounds
finished in 519 to 520 cycles with the line's pre-image kept.

The same cause was looked for in every event that can meet the
classification cycle. Pushes, pre-image picks and sends and job starts are
held off in that cycle, and a retirement already used the new
classification. A memory reset did not. The ``reset_mem`` run now sweeps a
one-cycle link-down from 0 to 7 cycles after the fall and after the rise of
``rst_mem_n``, with a poisoned partial write whose pre-image the reset
loses, and with a merged line waiting in the write queue. Before the fix,
the merged-line case at offset 2 from the fall, where classification meets
the first cycle of the core-side flush, sent the rolled-back line to the
media again after its rollback write::

    BENCH FAIL at 24497.350 ns: reset_mem: memory reset race, merged line queued, offset 2 from the fall: line 01c001a2 does not hold its pre-image

The pre-image case did not fail at any offset on the old RTL, so the half of
the fix that frees a write dropped in the reset's last cycle has no failing
case at the ports. That case stays in the run, because its checks (the
failover ends, the pre-image is kept) are real. After the fix, all 32 rounds
finished in 519 to 560 cycles.

The unowned nibble
------------------

The ``failover_double`` run now reads back every OWNER word after each
handover to a survivor that cannot take the extents.

===================================  ========  ==============  ==============
Case                                 Extents   cases_before    cases_after
===================================  ========  ==============  ==============
POLICY_2 = 2 (head 2 names itself)   128       0x2             0x0
Survivor fenced at the start         128       0x2             0x0
Survivor fails during the handover   46        0x1             0x0
===================================  ========  ==============  ==============

The sequencer loaded the survivor's number whatever the valid bit was, and
now loads zero when the handover is not valid.

The testbench race
------------------

The bench set the media's take enables with a blocking assignment 10 ps
after a clk_core edge. With the random-latency synchronizer model at a skew
of 500 ps and seed 5, that instant fell on a clk_mem edge at 7,498.438 ns,
where the flops that pop the write FIFO saw the take and the clock gate of
the write queue head did not. Line 10000120 was taken twice and line
10400120 never. The takes now come from copies that the clk_mem process
updates with nonblocking assignments, and ``rst_mem_n`` changes only on a
falling clk_mem edge.

``hazard`` with ``+sync_random``, seeds 1 to 16:

==============  ================================  ==============
Skew            Before the bench fix              After
==============  ================================  ==============
500 ps          fails at seeds 5, 6, 7, 10, 12    all 16 pass
900 ps          all 16 pass                       all 16 pass
==============  ================================  ==============

``make fifo-reset`` passed its 9 runs after the bench fix. Every run at
seeds 1 to 3 and both skews passed but ``fence``, which fails with "C2: no
replay of head 0 reached the media" at skew 500 with seeds 1 and 2 and at
skew 900 with seed 1. It fails the same way with the bench before these
changes. The case assumes that no read response is still inside the unit
when DRS ready rises, and one that is takes the freed DRS line that the
replay needed. The case is unchanged and the failure stays listed.

What was not run
----------------

Only one phase between clk_core and clk_mem is swept in the ``failover``
case. The order check reads about 70 OWNER words during a 520-cycle
handover, so it sees the order coarsely.
