Whole sign-off run of the first full pass
=========================================

We ran the whole sign-off command (``signoff run signoff/dumai_ats.toml -j 8 --record``) on the layout of the
first full pass at 48 tags, from a checkout of commit 6ce27d2 with that pass's stage files. Every check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 669 s
   PASS  clocks       16 of 16 items passed, 1812 s
   PASS  gatesim      24 of 24 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1391 s
   PASS  lvs          7 of 7 items passed, 387 s
   PASS  ir           2 of 2 items passed, 1549 s
   PASS  mutants      2 of 2 items passed, 1597 s
   SIGNOFF PASS dumai_ats: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable only because that checkout had no locked copy beside it, and record because the run
wrote the first ``runs/signoff.csv``. ``signoff lock`` in the project passes. The run took 31 minutes.

============================== ========================= ==========================================
figure                         value                     note
============================== ========================= ==========================================
setup slack, func, SS          +31.2 ps                  estimate on paths through the macros
hold slack, func, FF           +8.5 ps                   estimate on paths through the macros
setup slack, shift, SS         +6.49 ns
clock latency, skew            284 ps, 19.8 ps
port register skew             12.1 ps                   limit 55 ps
clock slew at registers, TT    30.0 ps                   limit 60 ps
power, workload                55.7 mW                   estimate: macro power from Liberty and the
                                                         specification's figures
static IR drop                 1.56% (10.9 mV)           estimate, for the same reason
cells at synthesis             61,479                    61,339 without buffers and ties
placed cells                   73,297
cell area, macro area          13,891 um2, 3,357 um2
die, core                      205.794 x 158.32 um,      utilization 56.07%
                               201.474 x 153.9 um
mutants caught                 27 of 30, 19 of 20        bars 26 of 30 and 14 of 20
coverage                       100% lines                99.7% branches
============================== ========================= ==========================================

Both macros have typical timing views only, so the command derates them by 10% and marks paths that touch them
as estimates. DRC ran on 68 of the die's 336 windows. The rtl check proved all but three compare points
(``u_coalescer.open_windows[1]`` to ``[3]``), which rest on 20,000 random cycles.

Four mutants survived, within the bars: a stuck bit of the window-group compare in the reconciler, a stuck bit of
the coalescer's placement order, a stuck bit of the tracker's page-map read and an inverted waiter-slot bit. The
testbench gets a directed test for each.

What was not run by the command: an antenna check (the kit has no rules), a frozen comparison (nothing is
frozen), and no [[fault]] of the project's own.
