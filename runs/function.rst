RTL checks of the sign-off command
==================================

``signoff run signoff/hfu.toml --only lock,design,bench,mutants -j 8`` on
commit ``50e49e8`` (tracker depth 32), as CI runs it.

========  ==============================================================
Check     Result
========  ==============================================================
lock      2 of 2 items passed
design    14 of 14 items passed
bench     18 of 18 items passed, ``bench_write_rate_pct`` = 100
mutants   27 of 30 caught over all modules (90%), 17 of 20 in control
          logic (85%), one more proved equivalent
========  ==============================================================

The run took about 21 minutes, most of it compiling the bench (about
7.5 minutes) and running the mutants (13 minutes).

Survivors::

    survivor 8 (all): rtl/hfu_hazard.sv:52: u_hazard.valid_q[3] stuck at 0 in
      'valid_q[e] & (line_q[e] == search_line[h])'
    survivor 14 (all): rtl/hfu_rf_128x64.sv:15: read_enable stuck at 1 at pin
      ren_in of g_head[1].u_readtag.tags.u_macro
    survivor 22 (all): rtl/hfu_issue.sv:393: rollback_pushed_q[28] inverted
    survivor 91 (control): rtl/hfu_issue.sv:833: g_entry[9].allocate stuck at 0
      in the logic of u_issue.pre_poison_d
    survivor 92 (control): rtl/hfu_issue.sv:474: drop_q[entry] inverted in the
      logic of u_issue.result_ok_d
    survivor 106 (control): rtl/hfu_media.sv:245: ~rsp_push_ready stuck at 0

Survivor 14 changes only when the register file reads, and its read data is
used only in the cycle after an enabled read, so no port shows it. The
others want better tests: a same-line request against tracker entry 3 of
head 0's pool, a rollback of an entry in head 3's pool at depth 32 (entry
28), a poisoned partial write in entry 9, a dropped entry whose log read
result arrives, and a response dropped at a full response FIFO. Coverage was
not run.
