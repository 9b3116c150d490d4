Area round
==========

The first synthesis at depth 32, the smallest legal tracker depth, gave
132,204 cells and 38,983 flops (see the synthesis by depth record), against
about 85,000 placed instances in the specification and about 110,000
synthesized cells up to which the sign-off command fits this machine in one
level. The tracker and the issue unit's per-entry state, which follow the
depth, were only a quarter of the cells at depth 128. Most of the rest were
hold multiplexers in front of enabled flops (about 27,000 AO32 cells at depth
128) and copies of data held in two places.

Changes
-------

* Media FIFO storage rows and the media queue heads are clock-gated, and each
  FIFO is read through one multiplexer (``hfu_media`` alone: 36,205 to 16,937
  cells).
* RwD payload is written from the pins into its skid row and beats are sent
  from the row, DRS beats are sent from the head row of the DRS queue, an NDR
  row keeps one error bit, and Req and RwD share one ownership select (each
  head: 4,357 to 3,421 flops).
* The issue unit decodes each entry's events from its own head only, keeps
  only the last beat of a line waiting for its log bank, and takes a full
  line's payload from its log bank's write data (5,802 flops at depth 32, was
  7,068).
* The log job search starts at the pool after the last pick, which restored
  the workload's write rate to 100% (it had fallen to 99.1%).

Results
-------

All at depth 32, synthesis at SS with ideal clocks.

================  ===========  ==========
                  Before       After
================  ===========  ==========
Commit            ``e10b191``  ``c44f915``
Cells             132,204      92,956
Flops             38,983       33,495
SLVT share        2.7%         2.2%
Worst setup (ps)  -73          -77
================  ===========  ==========

The block now fits the sign-off command, but the placed instance count
(113,037, see the placement at depth 32) is still about a third above the
specification's 85,000. The remaining size is mostly fixed by the plan: four
256-bit head data paths with their skid rows, DRS and NDR queues, three
eight-entry media FIFOs of up to 543 bits, and the log staging. Two
duplicates remain: the issue unit's copy of each entry's line address (960
flops at depth 32), which the hazard tracker also holds, and the first beat
of a write waiting for its second (1,156 flops).
