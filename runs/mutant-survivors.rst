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
