Mutant survivors of 3ce909f
===========================

The sign-off run of 3ce909f left two survivors among the 50 drawn mutants (29 of 30, 19 of 20):

.. code-block:: text

   survivor 17 (all): rtl/fragment_tracker.sv:524: u_fragment_tracker.gen_tag[21].stored[20] stuck at 0 in
     'dispatch_select[t] ? stored : '0', in the logic of u_fragment_tracker.dispatch_terms
   survivor 105 (control): rtl/dispatcher.sv:262: u_dispatcher.stall stuck at 1 as the condition of
     'if (!stall) begin', in the logic of u_dispatcher.address_first

Each got a directed test written from the interface specification. The RTL did not change.

Survivor 105: the reissue wait
------------------------------

With ``stall`` stuck at 1, ``address_first`` never loads, so the context is read on every slot pair instead of
only the first pair of a tag. A reissue, which shares that read port, then waits for the whole dispatch queue.
The only effect at the ports is a later Translation Request for the reissue, and the specification bounded no
reissue timing. We measured the RTL with a stale SENT tag whose completion arrives last behind 24 tags of two to
four pairs:

=========================== ==========================================================
design                      last completion beat to the reissue's Translation Request
=========================== ==========================================================
RTL                         9 to 10 cycles, with 0 to 4 tags starting dispatch meanwhile
mutant 105                  23 to 125 cycles
=========================== ==========================================================

The interface specification, Invalidation, now bounds the reissue of a stale SENT tag: at most 10 cycles after
its last completion beat plus one cycle for each tag whose first fill or wake leaves by then, with no closed
window waiting and no completion beat taken meanwhile. Under a stream of completions the RTL took 33 and 65
cycles, the same as the mutant, so no bound is given there. The bound was written after the measurement, to make
the stall condition testable. The wakes run's ``reissue_wait`` checks it; the mutant fails it (81 cycles against
28 allowed) and the RTL passes.

Survivor 17: the page-map read
------------------------------

The stuck bit is bit 0 of the entry index that the tracker's page map gives for page 0 of tag 21. It matters only
if page 0 is requested and covered by an entry with an odd index. Entries are taken in address order, so page 0,
when requested, is always covered by the tag's first entry, index 0. The map is cleared part-way through a tag
only by an error beat, and an error completion has one beat and ends the tag. The only input that shows the
mutant changes the header within a completion (an error first beat followed by a success beat), which the
interface specification rules out.

The errors run now holds all 48 tags SENT at once and releases their completions together, first with eight
4 KB entries a tag, so that every slot of every tag is written, and then with entries of 1 to 8 pages. The mutant
still passes every run, and a monitor over all twelve runs found page 0's entry index nonzero in no cycle. We take
survivor 17 as equivalent under the specified completion format and list it here. The monitor was a scratch
script and is not part of the bench.

Results
-------

``signoff run --only design,bench,mutants`` on the bench of a8295fc:

.. code-block:: text

   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  mutants      2 of 2 items passed, 222 s
           note: survivor 17 (all): rtl/fragment_tracker.sv:524: u_fragment_tracker.gen_tag[21].stored[20] stuck at 0 ...

================ ============ ============
mutants          3ce909f      a8295fc
================ ============ ============
all modules      29 of 30     29 of 30
control logic    19 of 20     20 of 20
================ ============ ============

Two weaknesses came out of this work and stay open. A stream of 4-entry completion beats every two cycles writes
both banks of a tag half in every cycle, so a dispatch read of that half waits as long as the stream lasts. The
latency bound is stated only without other traffic, so no rule is broken, but the plan's claim that dispatch
reads cannot starve is stronger than the RTL. The reissue wait grows with completion traffic in the same way.

Release 1.1: survivors of the seed-2 draw
=========================================

A mutant draw outside sign-off on the release 1.1 configuration (``signoff run signoff/dumai_ats_eco1.toml --only
mutants --seed 2``) left three survivors, all in logic that release 1.0 already had:

.. code-block:: text

   survivor 6 (all): dispatcher.sv:439: 'ones[i] && ones[i - span]' stuck at 1, in the logic of
     u_dispatcher.bank_key_bits
   survivor 16 (all): invalidation_compare.sv:70: bit 3 of a constant inverted in 'SIZE_BITS'(j + 3) < request.size',
     in the logic of u_invalidation_reconciler.u_compare.ignore
   survivor 25 (all): tag_table.sv:112: u_dispatcher.pair_done_set stuck at 0 in
     'pair_done_set && pair_done_tag == TAG_BITS'(t)', in the logic of u_tag_table.pair_done_next

Each changes a fill, a match or a wake that the interface specification defines, so none was recorded as
equivalent. We traced each one through the mutated netlist and wrote a test for it in an existing bench run. The
RTL did not change.

- Survivor 6 drops entry bits 24 to 31 from the run of ones that sets the key mask bit of physical page bit 28 in
  the even bank. It shows only for an entry of 2^13 to 2^20 pages with ones in bits 32 to 39, where page number bit
  28 differs from entry bit 40. The bench had one entry in that size range, with random bits there. The errors run
  now has ``large_key_sweep``: sixteen requests in a row with entries of 2^13 to 2^20 pages whose address is all
  ones from the size up to the serial, for pages whose number has zeros there and the serial's complement above.
  The sixteen serials give every value of the serial's low four bits, so one entry has the ones that the mutant
  needs.
- Survivor 16 turns the size threshold of group bit 35 from 38 into 46, so an Invalidate Request of 2^39 to 2^46
  pages no longer ignores page number bit 38. The bench used no size from 2^21 to 2^51. The invalidation run now
  has ``inv_size_sweep``: for each size from 2^4 to 2^51, a SENT tag whose page number differs from the request in
  every bit inside the range must be requested again, and a second one that differs only in the lowest bit above
  the range must not.
- Survivor 25 is the pair-done set of tag 42 alone. A reissue in the middle of dispatch, which the wakes run tested
  with whatever tag the allocation gave, never used tag 42. The wakes run now has ``pair_done_sweep``: every tag is
  SENT with its own key and a held response, and each in turn is answered and hit by an Invalidate Request whose
  compare ends after its second of four slot pairs. The test fails if any tag's compare lands outside its dispatch,
  and the bench fails a second wake of a waiter.

Both draws were run on the main checkout with the patched bench that adds these tests (``make eco-src``), each
with its own ``--out``:

.. code-block:: text

   signoff run signoff/dumai_ats_eco1.toml --only mutants --seed 2
   PASS  mutants      2 of 2 items passed, 295 s
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught
   6,all,caught,test=errors
   16,all,caught,test=invalidation
   25,all,caught,test=wakes

   signoff run signoff/dumai_ats_eco1.toml --only design,bench,coverage,mutants,faults
   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 295 s
   PASS  faults       3 of 3 items passed, 196 s
   lines 100 % (1236 of 1236), branches 99.766 % (426 of 427, invalidation_reconciler.sv:309 else)
   all      96.667 %, 29 of 30 caught; survivor 17 (fragment_tracker.sv:546, the page-map bit)
   control  100 %, 20 of 20 caught

   signoff run signoff/dumai_ats_eco1.toml --only gatesim
   PASS  gatesim      24 of 24 items passed, 416 s

================ ================ ================
draw             before           after
================ ================ ================
seed 2, all      27 of 30         30 of 30
seed 2, control  20 of 20         20 of 20
default, all     29 of 30         29 of 30
default, control 20 of 20         20 of 20
================ ================ ================

The default draw's survivor 17 is the page-map bit recorded above as equivalent under the specified completion
format. The twelve bench runs took 14.9 s together in that run (the bench check's ``rtl_simulation_s``, with the
other two runs beside it), against 10.1 s before. The gatesim run above used the ECO build's synthesized and final
netlists. The release record (``runs/release-1.1.rst``) gives the figures of the whole runs.

Release 1.1: the reissue bound made exact
-----------------------------------------

The interface specification bounded the reissue of a STALE SENT tag by 15 cycles after its last beat, plus one
cycle for each tag whose first fill or wake left by the reissue, plus 7 with a window in the builder. That
allowance grew with the delay itself, so a reissue 7 cycles late still passed the streams rounds.

We first measured the RTL with a scratch probe on the internal handshakes (not committed) over the twelve runs of
the unchanged bench. Of 608 reissues of STALE SENT tags, 495 had no other reissue waiting and their request taken
at the first edge offered, and every one of these took exactly 9 cycles plus one for each tracker hold that moved
its last beat, the cycles until the builder had finished a window taken before, and the cycles in which the
dispatcher presented a first slot-pair read while the reissue asked for the context port. The other 113 waited for
another reissue or for ``ctl_tr_ready``.

=================================== ============================================
term                                measured over the 495 (cycles, count)
=================================== ============================================
holds on the last beat              0 (357), 1 (97), 2 (41)
builder finishing a window          0 (202), 1 to 6 (281), 7 to 11 (12)
first slot-pair reads in the way    0 (404), 1 to 7 (91)
last beat to the request            9 to 23
=================================== ============================================

The builder waits of 7 to 11 cycles came from the random runs, where ``ctl_tr_ready`` is also low at times.

The interface specification now gives the bound term by term, and the bench computes it from what it sees at the
ports. Holds come from ``ctl_cpl_ready``, the builder's window from its Translation Request, and each first
slot-pair read from its tag's last beat and the wakes, since a read is read 4 cycles before its wake and is
presented from the cycle after the read before it. Only reads that are presented while the reissue waits for the
port count, so the allowance no longer grows with the delay. The streams rounds and the wakes run's
``reissue_wait`` judge every reissue this way, and the latter now has two rounds in which the builder takes a window
just before the reissue is ready:

.. code-block:: text

   streams: STALE tag 39 requested again 11 cycles after its last beat, allowed 11 (9, 2 holds, 0 cycles for the builder, 0 for 0 dispatch starts)
   streams: STALE tag 39 requested again 9 cycles after its last beat, allowed 9 (9, 0 holds, 0 cycles for the builder, 0 for 0 dispatch starts)
   reissue wait: STALE tag 24 requested again 14 cycles after its last beat, allowed 14 (9, 1 holds, 3 cycles for the builder, 1 for 1 dispatch starts)
   reissue wait: STALE tag 24 requested again 16 cycles after its last beat, allowed 16 (9, 1 holds, 6 cycles for the builder, 0 for 0 dispatch starts)

All ten judged reissues meet the bound with no slack. The fault ``tests/faults/eco1_reissue_late.patch`` offers a
pending reissue one cycle later, which is the smallest delay that breaks the bound. The collisions run fails it,
and so does the wakes run:

.. code-block:: text

   PASS  faults       3 of 3 items passed, 196 s
   eco1_reissue_late | caught by bench:run/test=collisions: BENCH FAIL, after: BENCH ERROR cycle 1108: streams:
   reissue of STALE tag 39 taken 12 cycles after its last completion beat, allowed 11 (9, 2 holds, 0 cycles for
   the builder, 0 for 0 dispatch starts)

With the bench as it was, the same fault passed the collisions and wakes runs. It failed only the invalidation
run, whose check of a tag marked by two Invalidate Requests reads the reissue in the cycle in which it is taken.
The fault is the third ``[[fault]]`` of the release 1.1 configuration, and the faults check above ran all three.

Weak points that stay:

- Of the ten reissues that the bench judges, the dispatch-read term is non-zero in one and the builder term in two
  (the last rounds of ``reissue_wait``). The five of the ``streams`` rounds have neither.
- The bench finds each first slot-pair read from the wake that follows it, so a read that shows no wake would not
  be counted and would make the bound tighter than the specification's.
- ``pair_done_sweep`` sends each Invalidate Request a fixed 2 cycles after the tag's response. A change of the
  dispatch timing makes it fail (the compare then ends outside the dispatch), not pass.
- The invalidation run's check of a tag marked by two Invalidate Requests still reads the reissue in the very
  cycle in which it is taken, with no margin.
- The bench never fails on slack, so a bound that the specification overstates passes without notice.

Found after the release
-----------------------

After the release, a scratch bench outside the repository added 19 rounds to ``reissue_wait`` with runs of
single-pair tags queued ahead of the STALE tag, so that the reissue waits behind 4 or 6 first slot-pair reads. That
bench passed the wakes run, but those reissues were taken 4 or 8 cycles inside their bound. A cycle trace of the
dispatcher and the context port showed that the port was never granted while a first read was presented. The
specification's rule that a first slot-pair read is presented from the cycle after the previous read was read is
what overstates: the dispatcher takes the oldest DONE tag at most every second cycle, and a tag taken while
another is read is issued one cycle later, so behind a run of one-pair tags a first read is presented only every
second cycle and the reissue reads in the gap. The bound of the interface specification therefore holds, but it is
loose by up to 8 cycles in that case. A corrected rule needs the cycle in which the dispatcher takes a tag, which
the ports do not show for a tag taken straight from the DONE order. A model of it put 15 of 176 first reads one
cycle late. Neither the rule, the scratch rounds nor the bench change is in this release, and the trace was not
repeated on the released bench.

The design specification's completion-to-fill table places the context read two cycles after the last beat. The same
trace saw the dispatcher's context read four cycles after it, together with the fragment addresses of the first
slot pair. The captured data was not traced, and the table was not changed.

The dispatcher's takes in the reissue bound
-------------------------------------------

We landed the scratch rounds and traced the dispatcher again on the bench of 72c9589, with a probe on its internal
signals outside the repository. The trace confirmed what the scratch work had seen. The dispatcher takes the oldest
DONE tag into a register, never in two consecutive cycles, and a tag that waits there presents its first slot-pair
read a cycle after the read before it at the earliest, from the second cycle after its take. Behind a run of
one-pair tags that leaves a free cycle between two first reads, and the reissue reads in it:

.. code-block:: text

   cycle  take    address stage (tag, slot pair)   context port A  reissue read_b  grant_b
   28863  tag 19  tag 17, pair 0, first, read      1               0               0
   28864  -       tag 18, pair 0, first, read      1               1               0
   28865  tag 20  tag 19, pair 0, first, read      1               1               0
   28866  -       empty                            0               1               1
   28867  tag 21  tag 20, pair 0, first, read      1               0               0
   28869  tag 22  tag 21, pair 0, first, read      1               0               0

The former rule presented the read of tag 20 from cycle 28866 and counted that cycle against the reissue. The
interface specification (Invalidation) now states the take: the first cycle at least one cycle after the first
pair of the tag's last beat was written, at least 2 cycles after the take before, and no earlier than the cycle
before the first read of the tag before was presented. A tag taken in the cycle right after that write presents
its read from the next cycle, any other from the second cycle after its take, and a pair that the dispatcher drops
for a STALE tag holds off the next read until the second cycle after the drop. Over the twelve runs the rule gave
the cycle of each of 6,476 first reads (two tags taken as a core reset began left out). 84 of them came behind a
dropped pair, 1 to 3 cycles later than the rule without the drop.

The bench rebuilds the takes from the ports, tag by tag in the order of the last beats, from each tag's last beat
and holds and from the wakes, and fails where a first read is read before the cycle that the rule allows. A scratch
copy of the bench with one more cycle between takes failed the wakes run that way. A response ahead of the reissue
whose reads may not all leave a wake (a pair dropped as STALE, or a pair done before a reissue) makes the judge fail
instead of guessing. The bench prints ``bound reissue: least slack N cycles over M judged`` with the count of each
term, in every run that judges the bound, and fails a test in which some term never meets its bound with no slack.

``signoff run signoff/dumai_ats.toml --only design,bench`` on the bench of 72c9589:

.. code-block:: text

   collisions    bound reissue: least slack 0 cycles over 10 judged, largest 0; holds in 9 (9 at no slack),
                 builder in 2 (2 at no slack), first slot-pair reads in 4 (4 at no slack)
   invalidation  bound reissue: least slack 0 cycles over 1 judged, largest 0; holds in 0 (0 at no slack),
                 builder in 0 (0 at no slack), first slot-pair reads in 0 (0 at no slack)
   wakes         bound reissue: least slack 0 cycles over 24 judged, largest 0; holds in 24 (24 at no slack),
                 builder in 6 (6 at no slack), first slot-pair reads in 11 (11 at no slack)

The 19 new ``reissue_wait`` rounds, which the former rule left 4 or 8 cycles loose, now meet the bound with no
slack, as do all 35 judged reissues. The twelve runs took 18.4 s together (``rtl_simulation_s``), against 15.5 s
before. The figure ``busy_reissue_cycles`` of the collisions run rose from 11 to 16, since its new rounds wait for
the builder.

Closed from the weak points above:

- The streams rounds have five more STALE tags, deeper in the dispatch queue and two of them behind a window in the
  builder, so that the collisions run judges the builder term twice and the dispatch-read term four times.
- ``pair_done_sweep`` takes its delay from trial tags of its own shape, sent alone with the Invalidate Request 0, 1,
  2 and more cycles after the last beat, until one has exactly its first two slot pairs woken. It chose 2 cycles. A
  scratch copy whose trials missed their tag failed with the message for no such delay, and the seed-2 survivor 25
  (pair-done set of tag 42 stuck at 0), put into a scratch copy of the RTL, still fails the wakes run.
- The invalidation run judges the reissue of a tag marked twice against its bound, after the largest bound that
  applies without other traffic (9 cycles, two holds and seven for the builder), not at the handshake.
- A bound that overstates a term now fails the test that judges it, where before it passed without notice.

Still open:

- The bench cannot judge a reissue behind a read that leaves no wake, and no run judges one. The bound there
  rests on the trace alone.
- A single reissue with slack does not fail, only a test in which a term never meets its bound. Every judged
  reissue met it with no slack in this run.
- The STALE tags of the streams rounds hit a first read or the builder by the phase of the stream, found by a sweep
  of the stale tag's place and the window's timing. A change of the tracker's or dispatcher's timing can move them
  off, which fails the collisions run on the term check rather than passing it.

The fault ``reissue_late`` is still caught, by the collisions run first and also by the wakes and invalidation
runs:

.. code-block:: text

   signoff run signoff/dumai_ats.toml --only faults
   PASS  faults       3 of 3 items passed, 318 s
   reissue_late | caught by bench:run/test=collisions: BENCH FAIL, after: BENCH ERROR cycle 1108: streams: reissue of
   STALE tag 39 taken 12 cycles after its last completion beat, allowed 11 (9, 2 holds, 0 cycles for the builder, 0
   for 0 first slot-pair reads)

Five of the ten streams reissues and nine of the 24 ``reissue_wait`` reissues fail under the fault. In the others the
reissue waits for the builder or a read anyway, which absorbs the cycle.

Coverage and mutants on the same bench, ``signoff run signoff/dumai_ats.toml --only coverage,mutants``:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 360 s
   lines 100 % (1236 of 1236), branches 99.766 % (426 of 427, invalidation_reconciler.sv:309 else)
   all      96.667 %, 29 of 30 caught; survivor 17 (fragment_tracker.sv:546, the page-map bit)
   control  100 %, 20 of 20 caught

Survivor 17 is the page-map bit recorded above as equivalent under the specified completion format.

The completion-to-fill table
----------------------------

The design specification's table put the context read in cycle 2 and its capture in cycle 3. A VCD of the RTL in
the latency run (bench of 72c9589, Verilator, outside the repository) for a full window returned in two beats with
no other traffic, the last beat taken at edge 1479:

.. code-block:: text

   cycle  cpl v/r  fs write    done  final  head  issue  address stage             access  output  fill
   1478   1/1      -           0     0      0     0      -                         0       0       00
   1479   0/0      slots 0-1   0     0      0     0      -                         0       0       00
   1480   0/1      slots 2-3   0     0      0     0      -                         0       0       00
   1481   0/0      slots 4-5   1     0      0     0      -                         0       0       00
   1482   0/1      slots 6-7   0     1      1     1      -                         0       0       00
   1483   0/0      -           0     0      1     1      pair 0-1, ctx_read 1      0       0       00
   1484   0/1      -           0     0      0     1      pair 2-3                  1       0       00
   1485   0/0      -           0     0      0     1      pair 4-5                  1       1       00
   1486   0/1      -           0     0      0     0      pair 6-7                  1       1       11

The context is read with the fragment and waiter reads of slot pair 0-1 in cycle 4 and captured with them at the
end of cycle 5 (``access_first``), since the dispatcher presents it only with a tag's first pair. The fill still
leaves in cycle 7, so the table was wrong and the RTL meets the bound. We corrected the table from the trace: cycle
2 queues the tag, cycle 3 brings it to the head of the DONE order with its final page map and issues pair 0-1, and
the context read moves to cycles 4 and 5. No other text rested on the old cycles.
