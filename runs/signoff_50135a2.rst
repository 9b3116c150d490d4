Sign-off runs full_50135a2 and full_04db0e6
===========================================

Run full_50135a2 is ``signoff run signoff/hfu.toml --record -j 12`` on
layout route_95a6302, from a checkout at commit ``50135a2`` (the flow of
``95a6302``, the RTL of ``e3e398a`` and the testbench of ``1e6ef47``), in
both modes at SS, TT and FF, with ``patience = 5``. It started at 12:57 and
ended at 15:10 with the verdict::

    SIGNOFF PASS hfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. The layout, synthesis netlist and GDS were
those of route_95a6302; ``make finish gds views THREADS=8`` found every
stage's inputs unchanged before the run.

Checks
------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  crossings    9 of 9 items passed, 127 s
    PASS  rtl          6 of 6 items passed, 545 s
    PASS  equiv        6 of 6 items passed, 559 s
    PASS  lvs          7 of 7 items passed, 682 s
    PASS  macros       15 of 15 items passed, 726 s
    PASS  coverage     3 of 3 items passed, 941 s
    PASS  electrical   13 of 13 items passed, 1086 s
    PASS  parasitics   3 of 3 items passed, 1088 s
    PASS  slack        36 of 36 items passed, 1090 s
    PASS  corners      11 of 11 items passed, 1090 s
    PASS  bench        18 of 18 items passed, 1135 s
    PASS  power        6 of 6 items passed, 1774 s
    PASS  drc          3 of 3 items passed, 1785 s
    PASS  gatesim      24 of 24 items passed, 1789 s
    PASS  ir           2 of 2 items passed, 1905 s
    PASS  routing      6 of 6 items passed, 1920 s
    PASS  mutants      2 of 2 items passed, 2008 s
    PASS  exceptions   3 of 3 items passed, 7932 s
    PASS  constrained  19 of 19 items passed, 7932 s
    PASS  clocks       16 of 16 items passed, 7932 s
    PASS  sdc          23 of 23 items passed, 7934 s
    PASS  goals        2 of 2 items passed, 0 s

With twelve cores every check outside the constraint audit ended within
2,008 s, against 8,046 s at five cores in run full_95a6302. The audit of
each mode started after the slack check, at about 1,080 s. The ``func``
audit traced 3,975 ports before the exceptions and 4,010 after them in
97 minutes, the ``shift`` audit 1,885 in each pass in 114 minutes, within
the 300 minutes that ``patience = 5`` gives.
The ``shift`` passes slowed to about three ports a minute over the media
port's address bits and ran at 25 to 30 a minute elsewhere.

Figures
-------

From the run's ``report.json``:

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      +47.5        +25.3
func    TT      +137.2       +20.1
func    FF      +184.4       +14.2
shift   SS      +7,327.5     +18.8
shift   TT      +7,493.8     +11.9
shift   FF      +7,602.3     +5.4
======  ======  ===========  ==========

* Worst setup path at SS: ``mem_rd_take``, at its 810 ps budget, to the
  media's count of outstanding reads.
* IR drop at SS from the bump sites: VDD 15.3 mV (2.42%), VSS 17.8 mV
  (2.82%), against 3%.
* Power at SS on the workload: 112.9 mW, of which 89.3 mW in the macros.
  The macro figure is their Liberty power (59.3 mW) plus the planned
  30 mW that the configuration adds.
* DRC: 0 judged violations on 126 of the die's 630 windows, 116,539
  markers in the 14 rules that stock blocks break.
* Die 59,679.8 um2 against the goal of 60,000; utilization 63.8%;
  132,671 placed cells as the command counts them.
* Coverage 99.8% of lines and 99.6% of branches. Left out:
  ``hfu_issue.sv:645`` (the ring's full branch) and
  ``hfu_sequencer.sv:191`` (the default of a full case).
* Mutants: 29 of 30 caught over all logic and 18 of 20 in control logic,
  one more proved equivalent. Survivors: ``hfu_rf_128x64.sv:15`` (a
  read-tag file's read enable stuck at 1), ``hfu_issue.sv:843`` (entry 9's
  pre-image poison allocation) and ``hfu_readtag.sv:253``. The DRS stall
  rounds of ``1e6ef47`` catch ``hfu_head.sv:840``, a survivor of run
  full_95a6302.

The survivor at hfu_readtag.sv:253
----------------------------------

The mutant inverts the allocation condition in the logic of
``g_head[1].u_readtag.replay_q`` for one read tag only. In the mutated
netlist the inverted term is that of tag 35, so head 1's tag 35 never takes
its replay mark. The copy made by hand after run full_95a6302 inverted the
condition for every tag of every head, so it failed the stall rounds while
the real mutant did not. Tags are allocated lowest first, and the rounds
held at most a dozen reads.

Commit ``379a477`` makes each head's stall round hold all 128 read tags with
dropped reads and offer two more, checks that no dropped read goes to the
media again while ready is low, that the two extra reads wait for a tag,
and that every dropped read is answered after exactly one replay. The
replays meet a 16-cycle media round trip. Built against the sign-off
command's mutated netlist and run with ``+test=backpressure``:

=====================  =====================  ==========================================================
Bench                  Mutant 99              Result
=====================  =====================  ==========================================================
``50135a2``            on                     BENCH PASS (the survivor)
``379a477``            off                    BENCH PASS
``379a477``            on                     BENCH FAIL: "head 1 read tag 118a line 17400031 went to
                                              the media 4 times with ready low and every tag held,
                                              not once"
=====================  =====================  ==========================================================

The ``backpressure`` run takes 3.6 s in the Verilator bench in place of
2.3 s, and all twelve runs 14.1 s.

Run bench_379a477 is ``signoff run signoff/hfu.toml --only
design,bench,coverage,mutants,gatesim -j 8`` at commit ``379a477`` on the
same layout::

    PASS  design       14 of 14 items passed, 32 s
    PASS  bench        18 of 18 items passed, 535 s
    PASS  coverage     3 of 3 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 1464 s
            note: survivor 14 (all): rtl/hfu_rf_128x64.sv:15: g_head[1].u_readtag.tags.read_enable stuck at 1 ...
            note: survivor 91 (control): rtl/hfu_issue.sv:843: u_issue.g_entry[9].allocate stuck at 0 ...
    PASS  gatesim      24 of 24 items passed, 1639 s
    SIGNOFF PARTIAL hfu (not signed off): 5 passed; ...

Mutants there: 29 of 30 and 19 of 20 caught, with the same coverage.

Run full_04db0e6
----------------

Run full_04db0e6 is the same command at commit ``04db0e6``, whose
testbench is that of ``379a477``, on the same layout. It started at 15:30
and ended at 17:48 with ``SIGNOFF PASS hfu: 28 passed``, the audit's
checks at 8,272 s. Every figure of its report equals that of run
full_50135a2, and the ``runs/signoff.csv`` that it wrote is identical,
except two: the mutant check caught 29 of 30 over all logic and 19 of 20
in control logic, with ``hfu_rf_128x64.sv:15`` and ``hfu_issue.sv:843``
the survivors, and the bench's simulation took 13.5 s against 12.4 s.

What was not run
----------------

Run full_50135a2 used the testbench of ``50135a2``; run full_04db0e6
repeated the whole run with that of ``379a477``. ``make signoff``
from a clean checkout and a run with ``--release`` were not made.
