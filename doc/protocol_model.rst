Dumai-ATS invalidation protocol models
======================================

The invalidation reconciler decides which translations may still reach the cache after an Invalidate Request,
which tags are requested again, and when the Invalidate Completion may go back. These ordering and replay rules
are the block's main hazard, so we check them with two small Murphi models. Both run in the Rumur model checker
(Debian package ``rumur``) from ``make -C model``.

- ``model/invalidation_messages.m`` is a model of the messages. The host, the link, the block and the cache
  exchange Translation Requests and completions, Invalidate Requests and Invalidate Completions, misses, fills
  with their wakes, cache invalidations and done pulses, one message at a time and in any order that the
  ordering rules allow.
- ``model/reconciler_pipeline.m`` is a cycle model of the reconciler and the parts of the tracker and the
  dispatcher that it reads and writes. One step is one ``clk`` edge, and every register of the tag table, the
  slots, the tracker and the dispatcher is updated at that edge from its value before it.

Both models check the rules of the interface specification (sections Invalidation, Fragment tracker, Dispatcher
and Clocks and resets) at the smallest sizes at which requests collide. The sizes are in the tables below.

Translation age
---------------

The host's page table is not modelled by version numbers. Every translation in a model carries a ghost mark,
current or outdated. When the host changes a page, every copy of that page's translation becomes outdated, in the
host's answers still on the link, in the tracker, the fragment store, the dispatcher's registers, the fill port
and the cache. The host then sends an Invalidate Request that covers the page, and it changes the page again only
after that request's Invalidate Completion has returned. A current and an outdated mark are thus the two page
table versions that can be live at once. The data property of both models is:

- Once the Invalidate Completion for a change has returned, the cache holds no outdated translation of the page,
  and (in the message model) no DMA of the cache still uses one.

Message model
-------------

Agents and messages:

- The host changes a page and sends an Invalidate Request for that page or for every page, or sends one without
  a change. It holds at most ``HOST_LIMIT`` requests outstanding. It answers a Translation Request with one or
  two completion TLPs (a split response covers the first owed page, then the rest) or with an error status, and
  it translates each TLP when it sends it, so a page change can fall between the TLPs of one response.
- The link keeps the PCIe order of completions behind posted requests. A completion TLP never passes an
  Invalidate Request that the host sent before it, while an Invalidate Request may pass completions.
- The block has at most one window, the tags (FREE, BUILD, SENT, DONE, DISPATCH, STALE, pair-done bits, waiters per
  page), the Invalidate Request queue, the slots with their snapshots and completion waits, and a fill port that
  holds fills which passed the stale check but have not yet reached the cache.
- The cache hands over misses for pages it does not hold, takes fills and wakes, takes ``cache_inv`` and returns
  its done pulse once no DMA uses the range, and runs DMAs from its entries.
- A core reset clears the block and the link, as the interface specification states. The host sends again every
  Invalidate Request that was lost, after its time-out. The block sends the invalidate-all, the cache cancels the
  misses it had handed over, and the block accepts no miss until the invalidate-all's done pulse has returned.

Each rule that receives a message checks that the receiver expects it, and reports an error otherwise: a
completion for a tag that is not SENT or for a page that is not owed, a wake for a source that does not wait for
that page, a done pulse for a slot that waits for none, an Invalidate Completion that the host does not expect,
and a tag or a Translation Request given while the tag's last request is still being answered. The invariants
are the data property above, every waiting source is a waiter of exactly one request, no waiter record exists
without a waiting source, and a free tag owes no completion. The liveness property asks that from every state
the system can reach a state with no request, miss or invalidation left. A state from which nothing can move is
reported as a deadlock.

The model runs in three configurations, because no single one that collides in every way finishes in time.

=============== ==== ===== ======= ===== ===== ============ ======== ======= ==================================
run             tags pages sources slots queue host limit   plain    resets  what collides
=============== ==== ===== ======= ===== ===== ============ ======== ======= ==================================
collide         2    2     2       1     1     2            no       0       two tags on one page, misses
                                                                             joining, split and error
                                                                             completions, reissues
reset           1    2     1       2     1     3            yes      1       core reset against accepted
                                                                             requests and pending done pulses,
                                                                             two slots, group match
depth           1    1     1       4     4     8            yes      0       the full queue and slot count
                                                                             against a host with 8
                                                                             outstanding requests
=============== ==== ===== ======= ===== ===== ============ ======== ======= ==================================

"plain" is an Invalidate Request without a page change. The two pages of the model sit in different slot pairs of
one page group, so that the pair-done bits take part. The collide run matches a request against the pages that
a tag requested, and the reset run against the whole page group, as the specification does.

Pipeline model
--------------

The pipeline model has the registers below. One rule picks the inputs of a cycle (a page change at the host, an
Invalidate Request on ``ctl_inv``, a completion TLP on ``ctl_cpl``) and a second rule takes the clock edge with
the rest of the cycle's events (a window closes and takes a tag, ``ctl_tr`` is taken, a done pulse returns, or
the dispatcher's read loses its bank to a tracker or waiter-store write and retries).

============================ ======================================================================================
register                     behaviour at a ``clk`` edge
============================ ======================================================================================
tracker input                takes a completion TLP for a SENT tag, never in the cycle after it took one
tag table                    the tracker writes the entries, and on the last TLP the tag goes DONE into the DONE
                             queue, or back to BUILD if STALE was set before this edge
DONE queue, dispatch start   the oldest DONE tag starts (context read) when the dispatcher is free, at the
                             earliest one edge after it became DONE
read register                the next requested pair that is not done, or it keeps its pair when the read lost
                             its bank
output stage, fill register  the stale check reads STALE as registered before this edge. A STALE tag drops the
                             pair, the tag goes back to BUILD and the read register is flushed. Otherwise the fill
                             register takes the pair, its pair-done bit is set and its wake is counted, and after
                             the last pair the tag is FREE
cache                        takes the fill register's entry, then the range of a slot that offers ``cache_inv``
queue                        takes an Invalidate Request while fewer than queue plus slots are held (counted before
                             this edge)
slot entry                   a free slot takes the oldest queued request and its snapshot of the tags that are
                             SENT, DONE or DISPATCH before this edge and not released at it
compare stage 1              match register per tag, from the tag's range copy (a FREE tag does not match)
compare stage 2 (end)        STALE is set on every matching tag whose snapshot bit is set and that is not released
                             at this edge. Each of them that is SENT and does not end its completion at this edge
                             gets a completion wait. The slot drains when the fill register took a pair at this
                             edge
drain, cache_inv             ``cache_inv`` is offered from the edge after compare end, or from compare end when no
                             fill passed at it, and taken at once
done pulse, completions      the done pulse may return at any later edge. A wait clears at the edge at which its
                             tag leaves SENT. The Invalidate Completion is offered once both are in, and taken at
                             once
============================ ======================================================================================

Wakes are counted per pair of each tag's allocation, and a second wake for one pair is an error. The data property
is an invariant. For deadlock, the checker may at any state stop new work (no page changes, no new windows) and
let the host, controller and cache answer at once (settling). From then on the block must reach a state with
nothing held. A clock edge that leaves the state unchanged before that is reported as a deadlock.

The pipeline model runs with 2 tags, 2 slot pairs, 2 slots, a queue of 1 and a host limit of 3. A second run with
1 slot, a queue of 1 and a host limit of 2 matches every request against every tag, as the specification does for
a page group.

Results
-------

All figures come from one ``make -C model all alternatives`` run with 8 verifier threads on the development
machine while other jobs ran on it. Times are the verifier's own. Generating and compiling the 18 verifiers
added about 3 minutes to the run's 18 minutes. Each run is stopped and failed at 300 s.

================== ============ ====== ==========
run                states       time   result
================== ============ ====== ==========
messages_collide   2,669,517    59 s   no error
messages_reset     5,073,691    109 s  no error
messages_depth     910,598      49 s   no error
pipeline_slots     11,988,564   127 s  no error
pipeline_group     4,592,186    29 s   no error
================== ============ ====== ==========

The message model takes 217 s in all and the pipeline model 156 s, so each stays under five minutes. An earlier
run of the same models with 4 threads took 235 s and 283 s.

Counterexamples
---------------

Each model was run on bad variants, which the ``bad`` target keeps. Each must fail with the violation named
below, or the target fails. Each counterexample becomes a directed bench test, named in the last column. The
step counts are those of the recorded run. With several threads the checker stops at the first violation that
any thread finds, so another run may report a different trace of the same violation.

============================= ===================================== ========= ===================================
run                           change                                violation bench test
============================= ===================================== ========= ===================================
bad_messages_sent_only        snapshot of SENT tags only            data      ``inv_done_tag``
bad_messages_no_queue         no Invalidate Request queue, host     deadlock  ``inv_eight_outstanding``
                              limit 8
bad_messages_reset_pending    cache takes the invalidate-all with   done      ``reset_pending_done``
                              an invalidation still pending         pulse
bad_pipeline_sent_only        snapshot of SENT tags only            data      ``inv_dispatch_queue``
bad_pipeline_pair_done        reissue clears the pair-done bits     wake      ``inv_between_pairs``
bad_pipeline_read_stage_check stale check at the read register      data      ``inv_compare_sweep``
bad_pipeline_early_pulse      done pulse taken only after the       deadlock  ``inv_done_before_completion``
                              completions are in
bad_pipeline_late_stale       STALE set through a register one edge data      ``inv_compare_sweep``
                              after compare end, drain unchanged
============================= ===================================== ========= ===================================

bad_messages_sent_only (17 steps). A miss on page 0 gets tag T, and T's Translation Request is answered with one
TLP. The host then changes page 0 and sends an Invalidate Request. T's TLP is taken and T is DONE with an outdated
entry. The request enters the slot, whose snapshot leaves T out, and the compare ends without marking T. T's fill
passes the stale check after the compare end, so the drain does not wait for it. The cache takes ``cache_inv``
first and T's fill after it, the done pulse returns and the Invalidate Completion goes out, with the outdated
translation in the cache. This is review finding R1.

bad_messages_no_queue (34 steps). The host changes page 0 and sends a request, a miss gets tag T, and the host
sends seven more requests, eight in all. T's Translation Request goes out and its completion is sent behind the
eight requests on the link. The four slots take four requests, each matches T, which is SENT, and waits for its
completion. The fifth request cannot be taken because four are held, and T's completion cannot pass it. Nothing
can move. With the queue of four, eight are held and the completion is taken (run messages_depth).

bad_messages_reset_pending (9 steps). A request takes slot 1 and the cache takes its ``cache_inv``. Core reset
follows. The cache takes the invalidate-all while slot 1's done pulse is still due, and then returns that pulse.
The block waits for the invalidate-all's pulse on slot 0 and cannot tell an old pulse from the new one. Had the
old pulse been for slot 0, the block would have accepted misses, and later Invalidate Completions, before the cache
had finished with the invalidate-all. The model therefore requires the cache to take the invalidate-all only once
it has returned the done pulse of every invalidation it took before.

bad_pipeline_sent_only (16 steps). Tag A requests page 1, and the host changes page 1 while A's completion is
owed, so the completion carries an outdated translation. A second tag's completion is taken two cycles after A's,
and its tracker write takes the bank from A's read, which retries. The request for page 1 enters a slot at the
edge at which A goes DISPATCH, and the SENT-only snapshot leaves A out. A's pair passes the stale check at the
edge at which the cache takes ``cache_inv``, reaches the cache one cycle after the invalidation, and the
Invalidate Completion leaves with the outdated entry in the cache. In this model one lost read is enough, where
with 64 tags queued the window is far longer.

bad_pipeline_pair_done (19 steps). Tag B holds pairs 0 and 1 and is DISPATCH. The compare of a request for page 1
ends in the edge at which B's pair 0 passes the stale check, so pair 0 is filled and woken and STALE is set. Pair
1 is dropped at the next edge and B is requested again. With the pair-done bits cleared, the new completion fills
and wakes pair 0 a second time.

bad_pipeline_read_stage_check (16 steps). The stale check is made when the pair is read, one edge before the
output stage. A pair that passed it before compare end is still in the read register when the drain looks at the
fill register, so the slot offers ``cache_inv`` one cycle too early and the outdated fill reaches the cache after
the invalidation. The check must stay at the output stage, or the drain must also cover the read register.

bad_pipeline_early_pulse (21 steps). A slot waits for the completion of a matching SENT tag when the cache returns
its done pulse. A slot that looks for the pulse only after its completions are in misses it, and then waits for
ever once the completion arrives. The slot must record the pulse in whatever order the two come.

bad_pipeline_late_stale (22 steps, 1 slot). The compare result reaches the STALE flags through one more register,
so the flags are set one edge after compare end, while the drain still looks only at the fill that passed at
compare end. Tag A, with an outdated translation of page 1, waits in the DONE queue behind tag B. A's pair passes
the stale check at the edge after compare end, because STALE is not yet visible to it, and reaches the cache
after ``cache_inv``. With the drain moved one edge later as well (alternative_late_stale) the data property holds
again. The rule is that the drain covers every fill that passed the stale check up to and including the edge at
which STALE becomes visible.

Other variants were run and found safe, and the ``alternatives`` target keeps them:

=============================== ============ ====== =========================================================
run                             states       time   variant
=============================== ============ ====== =========================================================
alternative_no_completion_wait  2,705,872    62 s   the Invalidate Completion without waiting for the
                                                    snapshot's completions (collide configuration)
alternative_no_bypass           14,562,892   180 s  a completion wait set at compare end also for a tag that
                                                    ends its completion at that edge
alternative_late_snapshot       11,251,529   122 s  the snapshot taken at compare end instead of slot entry
alternative_no_drain            11,903,984   126 s  ``cache_inv`` offered at compare end with a fill still in
                                                    the fill register
alternative_late_stale          8,983,520    47 s   STALE set one edge after compare end, with the drain one
                                                    edge later as well (1 slot)
=============================== ============ ====== =========================================================

Without the completion wait the data property still holds, because the tags it waits for are STALE and their
entries are dropped. We keep the wait as specified. A completion wait set for a tag that ends its completion at
compare end is cleared after the tag's reissue, because the same compare set its STALE, so it costs one more round
trip and no deadlock.

The snapshot taken at compare end is safe because any tag that can hold an outdated translation at compare end
had its Translation Request sent before the Invalidate Request was taken. It is then SENT, DONE or DISPATCH at
slot entry and at compare end alike, and a tag released between the two has passed all its fills through the
drain. The specification keeps the snapshot at slot entry. Offering ``cache_inv`` at compare end is safe as long
as the fill register is the only register between the stale check and the port, since the cache applies the
invalidation after the fill of the same cycle. The specification's drain rule costs at most one cycle and keeps
that margin.

Decisions
---------

The models rest on these choices. The interface specification leaves the timing below open, and the RTL must
follow it:

- A snapshot bit is not set for a tag that returns to FREE at the slot-entry edge. STALE is not set for a tag that
  returns to FREE at the compare-end edge. Allocation clears STALE and the pair-done bits.
- When compare end sets STALE at the edge at which the same tag is requested again, the set wins and the tag is
  requested once more after its new completion.
- A completion wait is set at compare end for every matching snapshot tag that is SENT and does not end its
  completion at that edge, and clears at the edge at which the tag leaves SENT (DONE or requested again). Setting
  it also for a tag that ends its completion at that edge is safe and costs one more round trip
  (alternative_no_bypass).
- The stale check reads STALE as registered before the output-stage edge, and the fill register is the only stage
  between the check and the port. A fill that passes at the compare-end edge is drained. Where STALE is set later
  than compare end, the drain covers every fill up to the edge at which STALE is visible
  (bad_pipeline_late_stale).
- The done pulse may return in any cycle after ``cache_inv`` was taken, before or after the completions, and the
  slot keeps it until it sends the Invalidate Completion.
- After core reset the block ignores every done pulse until the cache has taken the invalidate-all, so slot 0
  waits for the invalidate-all's pulse only from that edge. No slot offers ``cache_inv`` before the
  invalidate-all's done pulse has returned, and Invalidate Requests may enter slots and compare meanwhile.
- ``ctl_inv_ready`` is computed from the requests held before the edge.

The models assume this of the host, the controller and the cache:

- The cache takes the invalidate-all only after it has returned the done pulse of every invalidation it took
  before (bad_messages_reset_pending). The interface specification now states this as a duty of the cache.
- The host changes a page again only after the Invalidate Completion for its last change, sends again after its
  time-out every request lost to a core reset, and translates each completion TLP when it sends it.
- The controller presents completions independently of back-pressure on ``ctl_inv``. The pipeline model assumes
  this, and the message model shows that the queue of four makes it hold even where completions queue behind
  Invalidate Requests on the link.

Bench tests
-----------

The bench checks the data property with its reference model and counts wakes per miss. Each test below is one
plusargs run.

- ``inv_done_tag``: an Invalidate Request accepted 1 to 10 cycles after a tag's last completion beat, with the tag
  DONE or DISPATCH at slot entry. No fill of the page reaches the cache after the slot's ``cache_inv``, the tag is
  requested again, and the Invalidate Completion follows its new completion.
- ``inv_dispatch_queue``: the same with several tags queued for dispatch and completions for other tags arriving
  every other cycle, so that fragment-store reads lose their bank.
- ``inv_eight_outstanding``: a controller model that keeps completions behind Invalidate Requests, with eight
  requests outstanding and a SENT tag on the invalidated page. All eight are answered and ``ctl_inv_ready`` is
  never low while the host holds fewer than eight.
- ``inv_between_pairs``: compare end placed at each cycle of a two-pair tag's dispatch. Each miss is woken exactly
  once, pairs already done are not filled again after the reissue.
- ``inv_compare_sweep``: compare end swept over every cycle from a tag's last completion beat to its last fill,
  checking the data property at each offset.
- ``inv_done_before_completion``: the done pulse returns before, in the same cycle as, and after the last
  completion of a matching SENT tag. The Invalidate Completion goes out once both are in.
- ``reset_pending_done``: core reset while the cache model still owes a done pulse for slot 0 and for another slot.
  The block ignores both pulses while the invalidate-all is not taken, the cache model takes the invalidate-all
  only after them, and no miss is accepted before the invalidate-all's own pulse.
- ``inv_split_change``: a page change between the two TLPs of a split response, with the request for it arriving
  before, between and after them.

What the models leave out
-------------------------

- Functions and PASIDs. A request covers one page or every page of one PASID. With one page group, the
  specification's group match makes every request match every tag, so the runs that use it (messages_reset,
  pipeline_group) cannot show a tag that the range misses. The other runs match the requested pages instead,
  which marks fewer tags STALE and is the harder case for the data property.
- Large pages, the 4 KB expansion of a fill, entry sizes and address order within a TLP, partial success and high
  address bits. A failure is modelled only as an error status (message model).
- More than one open window, window age, waiter overflow and the closed-window queue (a miss waits while the one
  window is closed), the two miss ports and the coalescer's rate.
- The register block, counters and the register reset.
- Cycle timing in the message model, where the DONE queue may also be served in any order.
- In the pipeline model: error completions (they end a tag like a whole TLP and carry no translation),
  ``cache_inv_ready`` and ``ctl_ic_ready`` held high, core reset, misses and windows (wakes are counted per
  pair), the context read beyond one cycle, and banks (any tracker or waiter-store write may take the read's
  bank).
- The arbitration of release 1.1. The pipeline model describes release 1.0, in which a read may lose its bank in
  every cycle with a tracker or builder write, and it was not extended for the read priority, the holds of the
  tracker and the request builder, or the bound of three lost cycles. Those are left to the bench's ``streams`` test, in the run ``collisions``.
- Sizes. The models stop at 2 tags, 2 pages and 2 slots, except the depth run, which has the full queue and slot
  count with 1 tag and 1 page.

Running
-------

``make -C model`` runs the design configurations and the ``bad`` target, and ``make -C model alternatives`` the
safe variants. ``model/run.sh`` writes a configuration's constants into a copy of the model under
``build/model/``, generates and compiles the verifier (``cc -O2 -mcx16``), runs it and checks its result. A
missing ``rumur``, a verifier that does not build, a run past 300 s, a missing state count or an unexpected
result fails the target. Each run leaves its log and a trace of rule names in ``build/model/``, and a line in
``build/model/summary.txt``. ``THREADS`` sets the verifier's threads (8 by default).
