Bench at 1 GHz
==============

Release 2.0 runs the block at 1.0 ns, and the bench of 1.1 becomes the yardstick for that work. The workload run
now holds the host round trip at 1 us at the period that sign-off passes (``+period_ns``): the host model answers
after 1 us less the controller model's own 4 cycles, which is 896 cycles at 1.111 ns, as before, and 996 cycles
at 1.0 ns. Every other run counts in cycles and does not depend on the period. We ran the whole bench on the RTL
of 3f79c49 at both periods.

The run at 1.0 ns used a scratch copy of ``design.json`` with ``clk`` at 1.0 ns and ``reg_clk`` at 2.0 ns, and a
scratch copy of ``signoff/dumai_ats.toml`` that names it, outside the repository:

.. code-block:: text

   signoff run SCRATCH/dumai_ats_1ghz.toml --only design,bench -j 4 --out SCRATCH/so_ghz
   signoff run signoff/dumai_ats.toml --only design,bench -j 4 --out SCRATCH/so1

Both gave PASS in design and bench, 16 of 16 items, with every one of the 12 runs at BENCH PASS and its period
applied. The 12 runs took 19.2 s together at 1.0 ns and 19.7 s at 1.111 ns, against the 40 s allowed. They took
14.6 s before this work, and the new timing probes of the registers run and the single-window cases of the latency
run make most of the difference.

============================== ============ ============ ==================================================
figure                          1.111 ns     1.0 ns       note
============================== ============ ============ ==================================================
host round trip                 900          1,000        cycles, controller model's 4 included
translations per 1,000 cycles   418.9        377.7        48 tags, workload run
per 1,000 cycles and tag        8.73         7.87         goal at least 7.8
three rounds of the tag         2,750        3,050        cycles, so 916.7 and 1,016.7 a round
completion to fill              7            7            cycles, latency run
pair wait, busy fill            4, 11        4, 11        cycles, bounds 4 and 12
reissue under traffic           16           16           cycles, collisions run (11 before the
                                                          builder rounds of the reissue bound)
============================== ============ ============ ==================================================

The plan expected about 7.84 translations per 1,000 cycles and tag at 1.0 ns, from a block share of about 21
cycles a round. The workload measures 16.7 cycles beyond the 1,000 of the host round trip, so it gives 7.87. The
goal of 7.8 holds while a round stays under 1,026 cycles, which leaves the 2.0 work about 9 cycles of the block's
share.

Least slack of each bound
-------------------------

Each run prints a line ``bound NAME: least slack N cycles over M judged`` for each bound of the interface
specification that it judged. The least over the 12 runs was the same at both periods:

========================== ============================================== ============ ========================
bound                      rule                                           least slack  run
========================== ============================================== ============ ========================
completion_to_fill         first fill at most 8 after the last beat       1            inv_backpressure, and
                                                                                       every run with samples
busy_fill                  at most 12 under traffic                       1            collisions
pair_wait                  consecutive pairs at most 4 apart              0            collisions
cpl_ready_low              ``ctl_cpl_ready`` low at most 2 cycles         0            every run
cache_inv_offer            ``cache_inv`` no earlier than 7 after request  0            every run with requests
cache_inv_drain            no-fill cycle from the earliest compare end    1            every run with requests
age_limit_apply_earliest   new AGE_LIMIT from B-1 at the earliest         0            registers
age_limit_apply_latest     new AGE_LIMIT from B+1 at the latest           2            registers
reissue                    term-by-term reissue bound                     0            collisions, wakes, invalidation
========================== ============================================== ============ ========================

Only the latest end of the AGE_LIMIT bound is never approached within one cycle. It keeps two cycles for a
``clk``-domain copy of the limit, and the interface specification, Registers, says so. Two scratch copies of the
register block checked both ends: a copy two ``clk`` stages deep passed all 12 runs with a least slack of 0 at
the latest end, and a copy three stages deep failed the registers run at that end, as the sign-off fault
``age_limit_three_cycles_late`` now does.

The reissue bound prints its own line, ``bound reissue: least slack N cycles over M judged``, with a count for
each of its terms (holds, builder and first slot-pair reads).

Checks seen to fail
-------------------

Each new check was run once against a scratch copy of the RTL with one cycle moved. The first two copies are the
sign-off faults in ``tests/faults/``, and the others were not kept.

=========================================================== ====================== ===========================
copy                                                        run                    failure
=========================================================== ====================== ===========================
one stage behind the fill and wake outputs (the fault)      latency                first fill 8, expected 7
AGE_LIMIT copy three stages deep (the fault)                registers              latest end, slack -1
``ctl_inv_ready`` low as the count drops from seven to six  inv_backpressure       low with 6 held
compare end one cycle later                                 inv_backpressure       windows at the compare
flush one ``clk`` cycle early                               registers              flush edge
window age compare off by one                               registers              a miss joined at L edges
miss counter event one cycle later                          registers              clear and read edges
``cache_inv`` offered without the apply cycle               inv_backpressure       offered 6 after request
=========================================================== ====================== ===========================

With the first copy, the bench of 339512b passed the latency run with ``cpl_to_fill_cycles`` 8: its bound of 8
let the added cycle through.

Merged bench
------------

With the reissue bound's rounds of the same release merged in, we ran the whole bench again at both periods on
the merged main line, the run at 1.0 ns from a scratch copy of the design file and configuration as above. Both
passed 16 of 16 items, in 17.6 s at 1.111 ns and 18.3 s at 1.0 ns of simulation. The figures stayed at 418.9 and
377.7 translations per 1,000 cycles, completion to fill 7, pair wait 4 and busy fill 11, and the busy reissue
rose to 16 cycles at both periods. Every run that judges the reissue bound printed a least slack of 0.

Faults, coverage and mutants
----------------------------

``signoff run signoff/dumai_ats.toml --only faults -j 4`` caught all five faults, each in the run that its entry
names. ``--only coverage,mutants -j 4`` on the bench of e52587c gave 100% of lines and 99.8% of branches (426 of
427, the one branch left as before) and caught 29 of 30 mutants and 20 of 20 in control logic. The survivor is
survivor 17 of the mutant survivors record, the bit of the tracker's page-map read that we take as equivalent
under the specified completion format.

Not run
-------

The netlists were not simulated at 1.0 ns, and no timing was run. The bench at 1.0 ns changes only the host model's
delay, so the other runs give the same cycles at both periods.
