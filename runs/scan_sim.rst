Scan shift and reset simulation
===============================

Two netlist simulations were run on the placed netlist of run place_01d1d3a
(``build/flow/place/hfu.v``, flow at ``8c79a3a``, RTL at ``01d1d3a``, scan
chains stitched), with the benches and scripts of commit ``9763cd0``. The
simulator ran in four states from unknown state, at zero delay with the
kit's cell models (the RVT files copied for the LVT and SLVT names) and the
macro models in ``model/``, on three threads. The routed netlist did not yet
exist, so it was not run. To run both checks on it once the flow has written
it, use::

    make scan-shift reset-xcheck
    make scan-bad reset-bad

Set ``SCAN_NETLIST=build/flow/place/hfu.v`` to repeat this record.

Scan shift
----------

``make scan-shift`` first traces every chain in the netlist, from
``scan_out[i]`` back through buffers, inverters and each flop's scan input
to ``scan_in[i]``, and holds it to the chain file that scan stitching wrote
(length and both end flops). The bench then sets ``test_mode`` and
``scan_en`` high, stops the functional clocks and shifts 1,334 cycles of
clk_tst at 10 ns. Each chain gets its own pattern of alternating bits, a
walking one, a walking zero and bit pairs. Every scan output is strobed in
every cycle: it must stay unknown until the first pattern bit has passed the
chain's last flop, and must then show every bit in order with the chain's
inversion.

All 32 chains passed, and all 34,007 flops were found on exactly one chain.
The placement repair had put inverter pairs on some links (0 to 102
inverters a chain, always an even count), so each chain inverts as often as
it has flops. Every flop is a rising-edge scan flop, so each chain's
latency equals its length.

==========  ==========  ================  ==========  ======
Chains      Domain      Flops per chain   Inverted    Result
==========  ==========  ================  ==========  ======
0 to 24     clk_core    1,068             no          PASS
25          clk_core    1,045             yes         PASS
26          clk_cfg     873               yes         PASS
27 to 30    clk_mem     1,078             no          PASS
31          clk_mem     1,077             yes         PASS
==========  ==========  ================  ==========  ======

The check took 30 s, of which about 6 s was the trace and the rest the
simulator's build and run.

Reset from unknown state
------------------------

``make reset-xcheck`` runs the netlist in functional mode with every input
held idle (no valid, every response ready, no take or response from the
media). The clocks run at their periods, with clk_cfg edge-aligned at half
clk_core. All three resets are held low for 24 clk_cfg cycles and released
137 ps apart, off every clock edge. After 32 clk_core cycles for the
synchronizers, each of the 28 control outputs is sampled in mid-cycle of
its own clock for 256 clk_core cycles. The check also requires every ready,
valid and credit output to be low in the second half of the reset.

All 28 control outputs were unknown at the start and all were known after
reset, so the check passed in 15 s. The four heads' ``req_ready`` and
``rwd_ready``, ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` ended at
1, and every valid, ``hN_drs_last`` and ``mem_rsp_credit`` at 0.

Bad netlists
------------

``make scan-bad`` and ``make reset-bad`` edit copies of the netlist (and of
the chain file), run the check on each and require it to fail on the named
chain or output. Every case failed as required.

=====================  ==============================================  ============================================
Case                   Edit                                            What failed
=====================  ==============================================  ============================================
scan_skip              Chain 5 skips its flop 500                      Trace: 1067 flops, 1068 in the chain file.
                                                                       Simulation: chain 5, 161 of 1,334 cycles
                                                                       wrong, a known bit one cycle early
scan_cross             Chains 3 and 20 swap links at flops 100 and     Trace: chain 3 starts at ``scan_in[20]``
                       600                                             and chain 20 at ``scan_in[3]``.
                                                                       Simulation: chains 3 and 20
scan_enable            One scan enable buffer on chain 7 driven low    Trace passed. Simulation: chain 7, 318
                                                                       cycles wrong
scan_tied              ``scan_out[12]`` cut from its chain and tied    Trace: chain 12 reaches a constant.
                       low                                             Simulation: chain 12, known from cycle 0
scan_unlisted          Chain 30 removed from the chain file            Trace and bench: chain 30 not in the chain
                                                                       file
reset_ndr_valid        The flop of ``h1_ndr_valid`` fed from its own   ``h1_ndr_valid`` unknown in 256 of 256
                       output                                          cycles
reset_rsp_credit       The same for ``mem_rsp_credit``                 ``mem_rsp_credit`` unknown in 195 of 195
                                                                       cycles
reset_bvalid           The same for ``cfg_bvalid``                     ``cfg_bvalid`` unknown in 128 of 128 cycles
=====================  ==============================================  ============================================

The scan cases took about two minutes together and the reset cases under one.

After the clock tree
--------------------

The netlist that the clock tree stage of the flow at ``9900f6f`` wrote
(``build/flow/cts/hfu.v``, 124,593 instances with clock tree and hold
buffers, chains reordered by clock arrival) was run in the same way. Both
checks passed, against the reordered chain file and against the one from
stitching, which agree on every chain's length and end flops. All eight bad
cases built from it failed as required.

What was not checked
--------------------

* The routed netlist, which did not exist when this was run.
* Shift timing. The runs are at zero delay, so hold on chain links is left
  to the timing checks of the shift mode.
* Falling-edge scan flops, of which the netlist has none. The trace
  works out the latency of a chain that mixes both edges, but no such
  chain was simulated.
* Capture cycles, and the reset outputs' values beyond being known.
  Only idle inputs were applied.

The simulator warned about 1,511 names in the placed netlist (962 after
the clock tree). Each buffer
of the scan enable tree has the name of the net that it drives
(``scan_en_l0_0`` and so on). Verilog keeps instances and nets in one name
space, so a stricter tool can refuse this netlist.
