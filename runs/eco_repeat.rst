Repeating the route and ECO stages
==================================

A rebuild of the flow must give the same layout as the run that it repeats. The
clean-clone rebuild ci_c36347e did not: its ECO stage changed 25 cells and routed
44 nets, where layout route_fa03d91 changed 30 and 54. Both ended with 0
markers and the same slack.

Where the two builds part
-------------------------

The two builds were compared stage by stage on the checksums of their inputs and
outputs. Note that route_fa03d91 was built at four threads, not at eight: the
thread line of every stage log (``Using 4 thread(s)``) and every
``inputs.sha256`` of that build say so. The clean clone ran at eight.

=============================  ====================  ====================
File                           route_fa03d91 (4)     ci_c36347e (8)
=============================  ====================  ====================
``synth/hfu.v``                ``06b02501b917``      ``06b02501b917``
``floorplan/hfu.odb``          ``6026b1806bc5``      ``6026b1806bc5``
``place/hfu.odb``              ``c2ccff824c73``      ``c2ccff824c73``
``cts/hfu.odb``                ``5289dfc17794``      ``5289dfc17794``
``route/global.odb``           ``15e3992e51af``      ``15e3992e51af``
``route/detailed.odb``         ``9165f0320094``      ``9165f0320094``
``route/hfu.odb``              ``938d44a4ccb4``      ``9ac8eef27d88``
``eco/hfu.odb``                ``7ef158b93669``      ``a4c715db1d21``
``final/hfu.v``                ``42d7fd08f490``      ``7fb6438eeb3a``
=============================  ====================  ====================

Synthesis, floorplan, placement, clock trees, global route and the first
detailed route gave the same bytes at four and at eight threads. The first
output that differs is the routed database, and within the route stage the step
after ``detailed.odb``: the repair on extracted wires.

The ECO stage alone repeats. It was run twice at eight threads on a copy of
route_fa03d91's routed database, each run in its own build folder
(``make eco FLOW_BUILD_DIR=build/eco_a THREADS=8 -o build/eco_a/route/hfu.odb``,
then ``eco_b``). Both wrote ``7ef158b936697f93...``, the same database that
route_fa03d91 had written at four threads, with 30 cells changed and 54 nets
routed. The ECO's extraction prices every net exactly, so the sampled
extraction was not the cause there.

Cause
-----

The repair on extracted wires first routes on from the detailed route, from
1,032 markers to 31, and only then makes its rounds. Its time limit of 900 s
holds for all of its routes together. At four threads the first routes took
the whole 900 s, and the router reported that the limit had stopped the last
of them. The route of the first repair round then got no time at all, left
2,344 violations and was undone, and the repair ended on its time with 7 pins
over a slew or load limit. The router's lines are kept in the tools notes
(``tools/log_excerpts.rst``).

At eight threads the same routes took 758 s. Round 1 was undone, round 2 was
kept, and the repair then ran out of time with 4 pins over a limit. The ECO's
limits round repairs the pins that the route stage leaves, so it changed 30
cells for 7 pins in one build and 25 cells for 4 in the other.

The repair's own extraction priced 38,632 of 129,115 nets exactly and the
others from a sample. On the same wires it gave the same figures in both builds
(setup slack 27.160 ps, hold 12.811 ps, 8 pins at or over a limit), so
nothing points to it. The repair now extracts every net exactly all the same.

Fix
---

* Commit ``1af9bfc`` (tools): the router hooks check the router's own report
  after each time-limited route and after the repair. If the report says that
  the limit ended the work, the stage stops with an error, because its result
  would then depend on the machine's speed. The repair takes a count of rounds
  and extracts every net exactly.
* Commit ``4a44db6`` (flow): the route and ECO stages route through that hook.
  The repair gets 3,600 s and three rounds, well above the 758 to 1,054 s that
  its first routes took.

Removing the repair's limit instead was tried at eight threads and stopped
during its rounds. Without a limit, each of the repair's first routes ended
once its count stopped falling, at 138 and 145 markers rather than 31, so the
limit is what gives the router its further starts. That
trial's ``detailed.odb`` was again ``9165f0320094``, so the detailed route of
the route stage is the same with and without its own limit.

The check was seen to fail on the logs of both earlier builds (on the stopped
route of route_fa03d91 and on the repair of ci_c36347e, which ended on its
time) and to pass on route_fa03d91's ECO log.

Rebuilds after the fix
----------------------

Two rebuilds of the route and ECO stages at eight threads, one after the other,
from a copy of the clock tree database of route_fa03d91 (``5289dfc17794``), with
the flow of commit ``4a44db6``
(``make eco FLOW_BUILD_DIR=build/route_a THREADS=8 -o build/route_a/cts/hfu.odb``,
then the same in ``build/route_b``). Other jobs shared the machine during both.

=============================  ====================  ====================
File (sha256, first 12)        route_4a44db6_a       route_4a44db6_b
=============================  ====================  ====================
``route/global.odb``           ``15e3992e51af``      ``15e3992e51af``
``route/detailed.odb``         ``9165f0320094``      ``9165f0320094``
``route/hfu.odb``              ``f56fd2e92fd8``      ``f56fd2e92fd8``
``eco/hfu.odb``                ``b3a30c891c67``      ``b3a30c891c67``
ECO DEF                        ``094ecc5e5ad8``      ``094ecc5e5ad8``
ECO netlist                    ``57d1c2abd65b``      ``57d1c2abd65b``
=============================  ====================  ====================

Every file is the same in both rebuilds, the ECO's report and its marker
report too. The DEF and netlist were written from each ECO database in a
separate session (``write_def``, ``write_verilog``), and both pairs are equal
byte for byte, so the list of changed cells and nets between them is empty. The
repair on extracted wires made the same rounds in both: round 1 was undone,
round 2 was kept with setup slack +27.166 ps and hold +12.811 ps in the flow's
extraction, and the repair ended once all its rounds were made, with 5 pins
over a limit.

No route or repair reached its limit. The repair's first routes took 1,054 s in
route_4a44db6_a and 940 s in route_4a44db6_b, and each route stage about 30
minutes.

Between the final netlists of the two earlier builds, the instances and their
names are the same (130,964 without fillers), and 9 cells differ in size, all
of them slew buffers and one inverter that the repairs sized (for example
``load_slew21937``, ``HB1xp67_ASAP7_75t_SL`` against ``BUFx2_ASAP7_75t_L``). The
fillers differ round them.

=========================================  =============  =============  =============
Figure                                     route_fa03d91  ci_c36347e     route_4a44db6_a
=========================================  =============  =============  =============
Threads                                    4              8              8
First routes of the repair (s)             900.2 (cut)    758.0          1,054.0
Rounds kept                                none           round 2        round 2
Pins over a limit after the route stage    7              4              5
ECO: cells changed, nets routed            30, 54         25, 44         28, 49
ECO: markers before and after              31, 0          31, 0          31, 0
=========================================  =============  =============  =============

Open
----

* The finishing stage, the sign-off command and the flow's own scripts were not
  run on the rebuilt layout, so its timing and checks are unknown. route_fa03d91
  stays the layout that the README's figures rest on, and ``make`` no longer
  rebuilds it: a rebuild gives the layout of route_4a44db6_a.
* Synthesis, floorplan, placement and clock trees were not run twice at one
  thread count. They gave the same bytes at four and at eight threads above.
* A route that reaches its limit now stops the flow. On a machine slower or more
  loaded than this one by about three times, the route stage fails rather than
  giving a layout that would not repeat.
