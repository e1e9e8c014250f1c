Bench at 64 tags
================

The level ``dumai_ats_64tags`` runs the same bench as ``dumai_ats``, with ``NUM_TAGS`` taken from the define
``DUMAI_ATS_TAGS`` that each level's design file sets for the RTL and the bench. All twelve runs already passed
at 64 tags, but a test written for 48 tags, or for a tag half of 16, can pass at 64 while it judges less. We read
every file of ``tb/`` for such assumptions, apart from the memory map model and its bench, which are kept
separately: literal tag counts, the tag[5] halves (``HALF_TAGS``), the streams rounds' pools, loops and sweeps
over the tags, the STATUS fields, random tag ranges, tags computed by arithmetic, group offsets per round and the
time-outs that grow with the tag count.

Most of the bench already takes its counts from ``NUM_TAGS``. The streams rounds send their completions to the
tags 32 to 41 at both counts, since every tag of half 0 is held and the RTL takes the lowest free tag, and the
collisions run prints the same line for each streams round at 48 and 64 tags. ``HALF_TAGS`` is the tag[5] split
of the stores and stays 32. The random, latency, registers, resets and inv_backpressure runs print the same lines
at both counts, so they never use a tag above 47. Those tags are reached by the workload and the directed sweeps
(every tag busy, tag reuse, fragment slots, tag keys, pair-done), which all loop to ``NUM_TAGS``.

Findings and changes
--------------------

One test lost a case at 64 tags. Three more rested on the numbers of 48 tags: the tag sweep on a multiple of four
tags, the refill of held tags on a half of 16, and the every-tag-busy case on its backlog of waiting misses. We also
added two guards and one case.

========================================= ========================================== ============================
change (commit)                           reason                                     at 48 tags
========================================= ========================================== ============================
errors run: the eight TLPs beyond the     ``NUM_TAGS + 7 x 29`` is 267 at 64 tags,   the same eight tags
table step through ``NUM_TAGS`` to 255    which the 8-bit tag field wraps to 11, a
and wrap within them (4436d4d)            FREE tag inside the table
a TLP for a tag outside 0 to 255 fails    a tag that the header cannot carry wraps   no change
the bench (4436d4d)                       into the table without notice
every run fails at time 0 outside 48 to   the tests derive tags, sweeps and pools    no change
64 tags (31f6872)                         from ``NUM_TAGS`` only within that range
errors run: TLPs for the tag plus 64, 128 at 64 tags only bits 7:6 tell a tag beyond 4 requests and 292 cycles
and 192 ahead of a SENT tag's held        the table from a SENT one, and the cases   more in the errors run, whose
response, three times (7a2e20d)           beyond the table met only FREE tags        random part then draws anew
invalidation run: the tag sweep's last    the sweep assumed a multiple of four tags  no change
group may hold fewer than four tags
(13a4e3a)
collisions run: the refill of held tags   the bound of 20 windows was set for a half no change (20)
may take ``NUM_TAGS - POOL_TAGS + 4``     of 16 tags, and the allocation order is
windows (2874867)                         free, so at 64 it could fail a legal order
collisions run: ``NUM_TAGS + 52`` windows 100 windows left 16 windows' misses        no change (100 windows)
in the every-tag-busy case, and a fail    waiting at 64 tags against 32 at 48, and
when no miss waits (bbcd4ac)              the ready check passed silently with none
========================================= ========================================== ============================

Left as they are, after checking:

- The first eight TLPs of the errors run go to tags 0 to 63 in steps of 9. At 48 tags two of them (54 and 63) lie
  beyond the table, at 64 all are idle tags. Both kinds stay covered by the other cases.
- The fragment slot sweep keys its windows by ``64 * round + i``, which stays apart for up to 64 tags, and the
  reissue rounds step their groups by 64 for 24 tags a round, whatever the tag count.
- The literal 16s are windows, cycles, reset lengths or the sixteen requests of the large key sweep, and the 48
  misses of the clear timing test span a clear, not the tags.
- The invalidation run's full dispatch queue holds 16 tags at both counts, not every tag.
- STATUS is read against ``NUM_TAGS`` (tags in use at most ``NUM_TAGS``, exactly the tags seen with every tag
  busy), and the random TLPs beyond the table draw from ``NUM_TAGS`` to 255.
- The time-outs of the sweeps left room at 64 tags. The longest, the tag sweep's 3,264 Invalidate Requests one
  bit away, took 10,615 cycles against 7,963 for 2,448 at 48 tags, within the run's watchdog.

Checks seen to fail
-------------------

Each new check and case was run once on a scratch copy of the bench or RTL outside the repository, built with the
simulator's own options at -O0 and run one test at a time.

============================================ ============== ==============================================
copy                                         tags, run      result
============================================ ============== ==============================================
former beyond-the-table tags, new guard      64, errors     ``a TLP for tag 267, which the 8-bit tag field
                                                            cannot carry``
``DUMAI_ATS_TAGS`` at 40                     40, every run  ``DUMAI_ATS_TAGS gives 40 tags, outside the
                                                            accepted 48 to 64`` at cycle 0
``NUM_TAGS + 18`` windows, every tag busy    64, collisions ``every tag busy, but no miss waits at the
                                                            port``
tracker comparing six tag bits, assertions   48 and 64,     the new case fails at cycle 5,507 (a wake of
off                                          errors         tag 0's page before its own completion)
that tracker, bench before this work         48, errors     BENCH PASS
that tracker, bench before this work         64, errors     fails at cycle 14,842, in the random part
bench before this work                       50,            ``tags 48 to 51 gave 2 reissues, expected 4``
                                             invalidation
bench after this work                        50, all 12     BENCH PASS in each, 50 tags and 393.4
                                                            translations per 1,000 cycles
============================================ ============== ==============================================

The refill bound was not seen to fail, since the RTL takes the lowest free tag and needs one window.

Figures
-------

Both levels ran on the bench of bbcd4ac:

.. code-block:: text

   signoff run signoff/dumai_ats.toml --only design,bench -j 5
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 132 s
   signoff run signoff/dumai_ats_64tags.toml --only lock,design,bench -j 5
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 124 s

===================================== ============= ============= ===========================================
figure                                48 tags       64 tags       run
===================================== ============= ============= ===========================================
``FIGURE tags``                       48            64            workload
translations per 1,000 cycles         377.7         503.6         workload, 7.87 a tag at both counts
completion to fill                    7             7             latency, bound 8
pair wait                             4             4             collisions, bound 4
busy fill                             11            11            collisions, bound 12
busy reissue                          16            16            collisions
stream holds                          268           305           collisions
simulation of the twelve runs         13.5 s        16.6 s        ``rtl_simulation_s``, limit 40 s
same, bench of f7b003d                14.7 s        18.9 s        ``rtl_simulation_s``
===================================== ============= ============= ===========================================

At 48 tags only the errors run changed, by the added case. At 64 tags the errors and collisions runs changed, the
latter by the 16 more windows. Every other run printed the same lines as on the bench of f7b003d. The simulation
times depend on the machine's load: the commit that added the level, 86e7d2e, recorded 21.4 s at 64 tags for the
same bench.

Coverage and mutants (``signoff run CONFIG --only mutants,coverage -j 5``, bench of bbcd4ac):

===================== ======================= =======================
check                 48 tags                 64 tags
===================== ======================= =======================
lines                 100%, 1,240 of 1,240    100%, 1,240 of 1,240
branches              99.766%, 426 of 427     99.766%, 426 of 427
mutants, all          29 of 30                29 of 30
mutants, control      20 of 20                20 of 20
===================== ======================= =======================

The branch left is ``invalidation_reconciler.sv:309`` (else) at both counts. The draw differs between the levels,
since the tag count changes the netlist (mutant 9 inverts bit 12 of ``beat_select & tag_sent`` at 48 tags and bit
57 at 64). The one survivor is the same mutant at both, survivor 17 at 48 tags and survivor 20 at 64: bit 20 of
the tracker's page-map read for tag 21 stuck at 0. It needs page 0 covered by an entry of odd index, which the
specified completion format never gives, and the tag count does not enter that argument, so we take it as
equivalent at 64 tags too, as the mutant survivors record does at 48. The bench of f7b003d gave the same figures
and the same survivor at 64 tags.

The sign-off faults (``signoff run CONFIG --only faults -j 5``, bench of bbcd4ac):

=============================== ========================== =============================================
fault                           caught by                  at 48 and at 64 tags
=============================== ========================== =============================================
``fragment_store_256x64``       ``make synth`` of the      exit 2, naming the missing
                                level                      ``fakeram_256x64.lib``
``completion_two_cycles_late``  latency run                first fill 9 cycles after the last beat
``completion_one_cycle_late``   latency run                first fill 8 cycles after the last beat
``age_limit_three_cycles_late`` registers run              the miss of edge 9,203 still joined the old
                                                           window, where the new AGE_LIMIT applies from
                                                           an edge in 9,201 to 9,203
``reissue_late``                collisions run             STALE tag 39 reissued 12 cycles after its last
                                                           beat, allowed 11 (cycle 1,108 at 48 tags and
                                                           1,284 at 64)
=============================== ========================== =============================================

Both runs passed 5 of 5 items, in 369 s each.

Not run
-------

- The netlists were not simulated (gatesim), and the port trace against the reference RTL was not run. Its
  reference still fixes 48 tags, which design review R28 covers separately.
- The memory map model and its bench were not read.
- The scratch copies above were built outside sign-off, at -O0, and the copy at 50 tags is no level of the
  project.
