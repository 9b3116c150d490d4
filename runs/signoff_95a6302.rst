Sign-off run full_95a6302
=========================

Run full_95a6302 is ``signoff run signoff/hfu.toml --record -j 5`` on
layout route_95a6302, from a checkout at commit ``7564491`` (the flow of
``95a6302`` with the testbench of ``4fe9f64``), in both modes at SS, TT and
FF, with ``patience = 3``. It started at 08:11 and every check but the four
that rest on the constraint audit ended within 8,046 s. The audits of
``func`` and ``shift`` started at 09:39 and had not ended when this record
was written, so the run has no verdict and no ``report.json`` yet, and
``runs/signoff.csv`` was not renewed. Figures below are read from the
run's own reports in its folder.

Checks that ended
-----------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         7 of 7 items passed, 2641 s
    PASS  lvs          7 of 7 items passed, 4160 s
    PASS  crossings    9 of 9 items passed, 4198 s
    PASS  equiv        6 of 6 items passed, 4324 s
    PASS  coverage     3 of 3 items passed, 4328 s
    PASS  rtl          6 of 6 items passed, 4478 s
    PASS  bench        18 of 18 items passed, 4827 s
    PASS  electrical   13 of 13 items passed, 4831 s
    PASS  parasitics   3 of 3 items passed, 4837 s
    PASS  slack        36 of 36 items passed, 4841 s
    PASS  corners      11 of 11 items passed, 4841 s
    PASS  power        6 of 6 items passed, 5292 s
    PASS  macros       15 of 15 items passed, 5573 s
    PASS  ir           2 of 2 items passed, 5632 s
    PASS  gatesim      24 of 24 items passed, 6731 s
    PASS  routing      6 of 6 items passed, 6891 s
    PASS  drc          3 of 3 items passed, 7621 s
    PASS  mutants      2 of 2 items passed, 8046 s

Not ended: sdc, constrained, exceptions and clocks (the constraint audit),
and with them the goals and record checks and the verdict.

Timing
------

The worst slack of the paths in each mode's ``setup.rpt`` and ``hold.rpt``
(``timing/MODE/CORNER``):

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

The worst setup path at SS runs from the input ``mem_rd_take``, at its
810 ps budget, to the media's count of outstanding reads (clk_mem).

Power, IR drop and DRC
----------------------

* IR at SS from the bump sites: VDD 15.3 mV (2.42%), VSS 17.8 mV (2.82%),
  against 3% of 0.63 V (``ir/VDD.log``, ``ir/VSS.log``).
* The per-instance power of ``power/instances.tsv`` sums to 82.9 mW at SS on
  the workload, of which 59.3 mW in the 14 macros.
* DRC on 126 of the die's 630 windows: no violation beyond the 14 rules
  that stock blocks break (116,539 markers in those rules, counted by rule
  in the integration notes).

Function
--------

* Coverage: 2 points left uncovered, ``hfu_issue.sv:645`` (the ring's full
  branch) and ``hfu_sequencer.sv:191`` (the default of a full case).
* Mutants: 28 of 30 caught in the draw over all logic, 18 of 20 in control
  logic, one more judged equivalent. Survivors: ``hfu_head.sv:840``
  (the DRS stall count's limit stuck at 1), ``hfu_rf_128x64.sv:15`` (a
  read-tag file's read enable stuck at 1), ``hfu_issue.sv:843`` (the
  allocation condition of entry 9's pre-image poison, the survivor listed
  before at line 833), and ``hfu_readtag.sv:253`` (a replay's reserved-line
  condition inverted). The first and the last are new survivors of this
  draw.

After the run, the ``backpressure`` run gained DRS stall rounds on every
head (commits ``b37dd13`` and ``1e6ef47``). Each round counts the media reads
of every dropped read (exactly one replay) and times each dropped
response's credit against that of a queued one. Each new survivor was made
by hand in a copy of the RTL, changing only the register that the mutant
named, and run in the simulator with ``make bench-run``'s command line:

=====================  ===================  =====================================================
Mutant                 Bench before         Bench after
=====================  ===================  =====================================================
hfu_head.sv:840        passes (survives)    fails: "credit for line 01c00033 came 15.8 cycles
                                            after its response, against 9.2 when the queue
                                            takes it"
hfu_readtag.sv:253     passes (survives)    fails: "head 1 read tag 1167 line 0040002d went to
                                            the media 4 times with ready low"
=====================  ===================  =====================================================

The RTL as it is passes all twelve runs with the new bench in the
simulator, and the sign-off command's bench check passed 18 of 18 items
with it (run bench_1e6ef47, ``--only design,bench``). The sign-off command's
mutant check has not been run again on the new bench.

The audit's own output (``timing/MODE/SS/audit.tsv``) shows it tracing the
4,059 ports at about 35 a minute, once before and once after the
exceptions, so that one mode takes about four hours, past the three that
``patience = 3`` gives each tool. The configuration now sets
``patience = 5``.

What was not run
----------------

The constraint audit did not end before this record. The figures of the
power and IR checks are read from their logs, since the run wrote no
report yet.

Run full_50135a2 (``signoff_50135a2.rst``) repeated the whole run on the
same layout with ``patience = 5``, and its audit ended.
