Dumai-ATS design review
=======================

The plan was reviewed before any design work, with the requirements and the plan as the only input. Concrete cases
were worked through it step by step (area and pins against the floorplan, timing budgets across the clock boundary,
the clock and power plans, and the block's own hazards), and only faults that could be shown with a failing case
were kept. Findings R1 to R10 came from that reading, and the plan carries each fix. A second reading of the
amended plan raised five more cases, S1 to S5, and the interface specification carries how each was settled. No
requirement was eased. The release 1.1 change got a review of its own (Review of the release 1.1 change), and so
did the plan of release 2.0 (Review of release 2.0) and that of release 3.0 (Review of release 3.0).

Bench runs are named by their plusargs (``+test=NAME``). The directed tests from the protocol models'
counterexamples are tasks inside those runs (``inv_done_tag``, ``inv_dispatch_queue`` and
``inv_done_before_completion`` in ``invalidation``, ``inv_eight_outstanding`` in ``inv_backpressure``,
``reset_pending_done`` in ``resets``, ``inv_between_pairs`` in ``wakes``), and each can also run alone by its own
name. A test marked passed below passed in the release sign-off run (runs, Release 1.0), on the RTL and on the
synthesized and final netlists, unless the row names another run. The protocol models' results are those of the
invalidation protocol models document, Results and Counterexamples. Anything that no run has recorded is marked
planned.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
   * - R1
     - high
     - Tag T is DONE, its last beat taken two cycles earlier, when an Invalidate Request for its page is accepted.
       The snapshot took only SENT tags, so T is not marked STALE, ``cache_inv`` and the Invalidate Completion go
       out, and T's old translation is filled after them. With 64 tags queued for dispatch the exposure is 256
       cycles.
     - The snapshot takes every SENT, DONE and DISPATCH tag, a bit clears when its tag is released, and STALE is
       set at the end of the compare on the bits that remain.
     - Bench run ``invalidation`` (invalidation 1 to 10 cycles after a last beat, and with a full dispatch queue,
       with no stale entry reaching the cache after ``cache_inv``), passed. Both protocol models hold in every
       design configuration, and their SENT-only variants find this fault. The directed tests ``inv_done_tag``
       and ``inv_dispatch_queue`` from those counterexamples, in the same run, passed.
   * - R2
     - high
     - ``rst_n`` alone with 64 tags outstanding. After release tag 0 is reused for a new window, then the old
       completion for tag 0 arrives and fills another PASID's translation. Accepted invalidations are never
       answered.
     - ``rst_n`` is legal only with the controller's reset of the ``ctl_`` interface. After ``rst_n`` the block
       sends an invalidate-all on ``cache_inv`` before it accepts a miss.
     - Bench run ``resets`` (core reset alone in mid-traffic, with the controller obeying the rule, the
       invalidate-all before the first accepted miss, and no fill from before the reset), passed. The message
       model's reset run holds.
   * - R3
     - high
     - Four slots wait for the completions of tags 10 to 13 when a fifth Invalidate Request arrives and
       ``ctl_inv_ready`` is low. A controller that holds completions behind it stops until the completion
       time-outs.
     - The controller presents ``ctl_cpl`` independently of back-pressure on ``ctl_inv``, as an integration
       requirement, and the block takes an Invalidate Request whenever it has room. S2 extends this.
     - Bench run ``inv_backpressure``, passed. The message model finds no deadlock with four slots and the queue
       of four (run messages_depth).
   * - R4
     - medium
     - A full window returns two beats on consecutive edges. At two writes a cycle the last pair is written in
       cycle 4, the read of pair 0-1 loses to it, and the fill leaves in cycle 8 with no margin.
     - The tracker takes at most one beat every two cycles, which matches its write rate. The latency table
       shows the two-beat case, with the fill in cycle 7.
     - Bench run ``latency`` (one-beat and two-beat completions), passed on the RTL and both netlists, with
       ``FIGURE cpl_to_fill_cycles`` 7 on the RTL. The reference model fails any run in which an uncontended tag
       takes more than 8 cycles.
   * - R5
     - high
     - A fill entry needs the key (function, PASID, privilege and page number, 81 bits) and the translation
       (52-bit page number and attributes), 137 bits or more against 128.
     - Host physical addresses are 52 bits, so an entry is the key (81), the physical page number (40) and
       seven attributes. A completion entry with any of address bits 63:52 set is a failed translation.
     - Fill fields checked against the reference model in every run. Bench run ``errors`` (entries with high
       address bits set), passed.
   * - R6
     - medium
     - A core of 160 x 123 um gives about 65% utilization before layout and 70% after (about 17,000 scan flops
       at 0.36 um2), and a stack of macros 114 um tall does not fit its height.
     - A core estimate of 25,000 um2 (about 180 x 138 um), fixed at RTL freeze from the first full pass's routed
       area. Only control state is cleared on reset. The macros stand in two columns of four either side of a
       dispatch channel, with the context regfiles beside them.
     - First full pass. The 64-tag trial reached 57.6% and failed the floorplan check, and the 48-tag netlist
       routes at 56.07% on the 201.474 x 153.9 um core fixed at RTL freeze, with one global-route edge over by
       one track and no router markers. The release layout routes at 56.29% on the same core, and the floorplan
       check (``make check-final``) and the sign-off placement group passed on it in the release run.
   * - R7
     - medium
     - About 48,000 cells at synthesis, and layout adds about 10,000 (hold buffers on 868 macro inputs and on
       shift paths, port buffers, the clock trees). ``NUM_TAGS`` moves at most about 4,400 cells.
     - Cells are counted on the synthesized netlist, buffers and ties aside, ``NUM_TAGS`` is set there, and layout
       growth is reported separately.
     - The first synthesis's cell report by unit (First synthesis and the tag count) gave 71,146 cells at 64 tags
       and 61,349 at 48, so ``NUM_TAGS`` is 48. The release sign-off run reports 61,160 cells at synthesis
       without buffers and ties, and 73,773 placed cells beside them.
   * - R8
     - medium
     - ``reg_clk`` is timed as a generated clock of ``clk`` with no delay, but the outside divider puts its edge
       tens of ps late. A transfer signed off with 15 ps of hold slack fails in the chip.
     - The integration notes give the phase window of 0 to 60 ps, and the SDC adds the window to the
       uncertainty between the clocks in the two directions that a late edge hurts.
     - Sign-off timing in ``func`` and ``shift`` with that uncertainty in the SDC, passed in the release
       sign-off run (figures in runs, Release 1.0). The integration notes, Clocks.
   * - R9
     - medium
     - A one-cycle core event on a ``clk`` edge with no ``reg_clk`` edge is never counted by a ``reg_clk``
       counter, and a command pulse on ``reg_clk`` lasts two ``clk`` cycles and acts twice.
     - A ``reg_clk`` toggle flop sampled on ``clk`` gives the phase. Counters live in the core domain, values
       move only in the cycle before a ``reg_clk`` edge, and a command acts once.
     - Bench run ``registers`` (events in every cycle, commands on both phases) and bench run ``resets``
       (``rst_n`` released on both phases of ``reg_clk``), passed.
   * - R10
     - medium
     - A waiter read loses to a waiter-store write while its fragment read goes ahead, so a fill leaves with the
       previous pair's wake IDs.
     - The fragment and waiter reads of a slot pair are issued and retried together. The read registers carry
       tag and slot pair, and the wake leaves on its own port one cycle after its fill, never before it.
     - Bench runs ``collisions`` and ``workload`` (window closes colliding with dispatch reads, every wake
       checked against its fill) and ``wakes``, passed. The dispatcher's assertion on the pairing held in every
       run on the RTL.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case, as it held for the plan
     - how it is settled
     - test or run that covers it
   * - S1
     - high
     - The Invalidate Completion left once ``cache_inv`` was accepted and the matching tags' completions were
       in. A DMA read that had used the old translation could still be in flight, or a write that used it not yet
       in the controller, when the host took the completion.
     - ``cache_inv`` carries its slot, and the cache returns a done pulse for the slot once every read that used
       the range has finished and every write that used it has entered the controller ahead of the completion.
       The slot sends ``ctl_ic`` only after the compare has ended, ``cache_inv`` was accepted, the done pulse came
       back, and every matching snapshot tag that was SENT has received its whole completion.
     - Bench runs ``invalidation`` (Invalidate Completion only after all four conditions) and
       ``inv_backpressure``, passed. The directed test ``inv_done_before_completion`` from the pipeline model's
       early-pulse counterexample, in run ``invalidation``, passed.
   * - S2
     - high
     - The endpoint's two physical functions advertise an Invalidate Queue Depth of 4 each, so a compliant host
       may send eight Invalidate Requests to four slots. The fifth waits on ``ctl_inv``, and under PCIe ordering
       a completion may wait behind that earlier posted request, so the slots that wait for completions never
       free.
     - A queue of four Invalidate Requests sits in front of the four slots, so the block holds eight and
       ``ctl_inv_ready`` falls only with eight held. The snapshot is taken on entry to a slot. The functions
       served must advertise depths that add up to at most 8.
     - Bench run ``inv_backpressure`` (eight outstanding with ``ctl_ic`` held and completions still flowing, all
       answered, ready low only with eight held), passed. The message model holds with the host's limit of
       eight, and deadlocks without the queue. The directed test ``inv_eight_outstanding``, in the same run, passed.
   * - S3
     - high
     - A tag is SENT for one page, and an Invalidate Request arrives for another page of the same 2 MB range
       but outside the tag's page group, so it matches no range copy. The completion then returns a 2 MB
       translation made before the invalidation, and its fill with S set covers the invalidated page after the
       Invalidate Completion.
     - Every fill covers exactly one 4 KB page. A large-page entry is expanded to the page in the fill's key,
       whose low bits fill the physical page number, and S is cleared. Entries are taken in address order, and
       their sizes decide which requested pages each covers, through a page-to-entry map for each tag.
     - Bench runs ``errors`` (large pages, each fill covering 4 KB) and ``invalidation`` (the 2 MB case above),
       passed. The protocol models leave large pages out.
   * - S4
     - medium
     - A STALE tag in DISPATCH has filled and woken pair 0-1 when it is dropped. It is sent again with its
       waiter records, and after the new completion every pair is filled and woken again, so the sources of
       pages 0 and 1 get two wakes for one miss.
     - Each tag keeps four pair-done bits, set when a pair's fill passes the stale check, after which its wake is
       always sent. After a reissue the dispatcher skips pairs already done, and a tag whose four pairs are done
       or not requested is released.
     - Bench run ``wakes`` (one wake per miss across the reissue of a partly dispatched tag), passed. The
       pipeline model holds, and finds the second wake when a reissue clears the pair-done bits. The directed
       test ``inv_between_pairs``, in the same run, passed.
   * - S5
     - high
     - ``rst_n`` clears the windows and tags, so every miss that the cache had handed over and that was not yet
       woken is lost, and its source waits for a wake that never comes.
     - The invalidate-all after ``rst_n`` also cancels every miss that was handed over and not woken, and the
       cache presents those misses again. The block accepts no miss until the invalidate-all was accepted and its
       done pulse came back.
     - Bench run ``resets`` (misses cancelled and presented again, no miss accepted before the done pulse),
       passed. The message model's reset run holds, and its variant finds the done pulse that the cache still
       owes at the invalidate-all. The directed test ``reset_pending_done``, in the same run, passed.

Review of the release 1.1 change
--------------------------------

The release 1.1 change (a bounded dispatch read, made as an ECO on the 1.0 layout) was reviewed in the same way,
with the requirements, the plan and the released design and interface specifications as the only input. The
reading hunted faults at limits, errors and mode changes. It found four faults, R11 to R14, each with a failing
case, and the plan carries each fix. A reading of the ECO's first hand-off found R15 and R16, which changed the
ECO flow and not the RTL. A mutant draw at another seed and a reading of the bench's reissue check found R17 and
R18, which changed the bench and the interface specification's statement of the reissue bound, and not the RTL.

The release 1.1 bench adds the directed test ``streams``. The sign-off command takes twelve runs at most, so
the test runs at the start of the run ``collisions``, ahead of that run's release 1.0 part. It sends streams of
completion beats to one half of the fragment store while a tag of that half waits for dispatch, and checks the
bounds of the interface specification on the slot pair's wait, on completion to fill and on reissue. The results
below are those of ``make release`` on a clean checkout of 70eb8c1, whose ECO whole run and own checks passed
(release 1.1 from a clean checkout).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
   * - R11
     - high
     - Beats B1, B2 and B3 for three tags of half 0 are taken at edges 2, 4 and 6. A read of half 0 loses in cycles
       5 and 6, takes cycle 7 and displaces B2's second pair to cycle 8. ``ctl_cpl_ready`` for edge 6 was set at
       edge 5, before the displacement was known, so B3 enters decode at edge 7 with the write registers still
       full. Entries of B2's tag are lost or overwritten, and a wrong page is filled.
     - A read that has lost twice takes the banks only in a cycle in which the tracker writes a beat's first pair
       or nothing, so a second pair is never displaced and the read waits at most three lost cycles. A displaced
       first pair holds the whole tracker, ``ctl_cpl_ready`` included, for one cycle.
     - The ``streams`` test of bench run ``collisions`` on the RTL and on the synthesized and final netlists, with the read starting in a
       second-pair cycle under a stream of beats to its half and every fill checked against the reference model,
       passed (bench on the RTL, gatesim on both netlists; 204 holds, pair wait 4, busy fill 11, busy reissue 11).
   * - R12
     - high
     - The ECO copies only the fan-in cones of registers that changed. The 1.0 gates that drive the banks' enables,
       write enables and addresses stay, so the tracker holds its pair while the bank still takes the write. The
       pair is written twice, and the read register captures nothing for the read that won.
     - The change set comes from every compare point of the 1.0 and patched netlists (register inputs, macro
       inputs, clock-gate enables and outputs), and every point that differs is rebuilt (R15).
     - Sign-off equivalence of the ECO netlist with the patched RTL, and the ``streams`` test on the ECO
       netlist, passed (equiv 6 of 6, gatesim 24 of 24).
   * - R13
     - low
     - A new arbitration flop tied to the nearest clock leaf can land behind a clock gate that opens only for an
       unrelated register group, such as the range copies near ``ctl_cpl_ready``. It then misses displacements
       and is not cleared by ``rst_n``.
     - Each new flop goes on a leaf of the clock net that the patched netlist gives it, and is stitched into the
       scan chain next to a flop of the same leaf, so that no shift hold buffers come back.
     - The clock and equivalence checks of the ECO's sign-off, the scan shift check on the ECO netlist, and a core
       reset in mid-stream in the ``streams`` test, passed (clocks 16 of 16, equiv, scan shift through 16 chains
       and 23,300 flops, bench).
   * - R14
     - low
     - The plan's completion-to-fill table wrote the first beat's pairs in cycles -1 and 0, while the design
       specification writes them in cycles 0 and 1. The arbitration of release 1.1 rests on writes in cycles e+2
       and e+3 after a beat taken at edge e.
     - The plan's table now follows the design specification, which states the e+2 and e+3 timing
       (Completion to fill).
     - Bench run ``latency``, passed with 7 cycles on the RTL and both netlists of release 1.1.
   * - R15
     - medium
     - The first ECO copied the patched cone of every compare point that its net numbering did not prove equal:
       545 tag-table points, and the coalescer's and the reconciler's, whose RTL the patch leaves alone. It added
       3,152 cells over the whole die for about 60 lines of RTL, and its timing rounds buffered 1.0 paths of those
       units.
     - Units that the patch leaves alone keep their gates and take only their changed inputs (the tag table's
       DONE input behind the tracker's hold). Registers that the patch only holds take a proved OA22 form in front
       of their old input. The equivalence checker leaves no point of 1.0 undecided (903 differ) and proves the
       finished layout equal at every point. The timing rounds change only cells and nets on paths through new
       cells, and the size goals come from the patch stage's counts.
     - ``make eco-compare`` and its failing case, ``make eco-units`` (no logic cell in an unchanged unit), and the
       sign-off groups frozen, equiv, electrical and slack (682 cells added, 0 moved, 2,042 nets rerouted, setup
       +26.6 ps, hold +7.7 ps) (``runs/eco1.rst``).
   * - R16
     - medium
     - The routed patch of the first ECO started the timing rounds at -885.2 ps, on a path that was not read. It
       ran from the dispatcher's address tag through the grant and the hold into copied tag-table cones stitched
       onto gates reused from the tracker and the reconciler, 518 um from end to end.
     - With the tag table keeping its own logic, the same path starts the rounds at -293.5 ps, which is the grant
       in front of the tag table's 1.0 DONE chain. Both paths are recorded.
     - The timing rounds of ``make eco`` (+10.6 ps on the router's timer) and sign-off group slack (+26.6 ps at
       SS) (``runs/eco1.rst``).
   * - R17
     - medium
     - A mutant draw at another seed than sign-off's left three changes of released logic uncaught: the
       dispatcher's key mask of page bit 28 for entries of 2^13 to 2^20 pages, the range compare's size threshold
       of group bit 35 (requests of 2^39 to 2^46 pages), and the pair-done set of tag 42 alone. Each changes a
       fill, a match or a wake that the interface specification defines.
     - Three directed bench tests, no RTL change: ``large_key_sweep`` in run ``errors`` (entries of 2^13 to 2^20
       pages with ones up to the serial), ``inv_size_sweep`` in run ``invalidation`` (every size from 2^4 to 2^51,
       a tag that must be requested again and one that must not), and ``pair_done_sweep`` in run ``wakes`` (every
       tag answered and hit by an Invalidate Request after its second of four slot pairs).
     - The mutant draw at seed 2, 30 of 30 and 20 of 20 (outside sign-off), and sign-off's own draw unchanged at
       29 of 30 and 20 of 20 in the release run (``runs/mutant-survivors.rst``).
   * - R18
     - medium
     - The bench's reissue bound added a cycle for each tag whose first fill or wake left before the reissue, so
       the allowance grew with the delay itself, and a reissue 7 cycles late passed the ``streams`` rounds. The
       interface specification stated the same loose bound (15 cycles plus allowances).
     - The interface specification (Invalidation) gives the bound term by term: 9 cycles after the last beat, plus
       the tracker holds that move that beat, the cycles until the builder has finished a window taken before, and
       the cycles in which a first slot-pair read is presented while the reissue waits for the context port. The
       bench computes each term from the ports, so only waits that hold the reissue count.
     - The ``streams`` and ``reissue_wait`` tests judge ten reissues, each at its bound. The fault that offers a
       reissue one cycle late fails the collisions run under the faults check, passed in the release run (faults 3
       of 3, ``runs/mutant-survivors.rst``).

Review of release 2.0
---------------------

The plan of release 2.0, the 1 GHz speed grade in the same outline, was reviewed with the requirements, the plan
and the released documents and records as the only input. The reading recomputed the budgets at 1.000 ns. It found
two serious and three minor faults, R19 to R23, and the plan carries each fix. No target was eased. The bench
that judges 2.0 was fixed first, on the 1.1 function. Each row below names the 2.0 run that covered it
(``runs/timing-1ghz.rst`` and ``runs/release-2.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
   * - R19
     - high
     - The plan let utilization rise 2 points to 58.5% in the fixed outline. The floorplan check fails a routed
       design beyond 56% plus or minus 1, and release 1.1 routed at 56.5% of the 31,007 um2 core, so only about
       155 um2 (about 425 scan flops) is left. Registers for the 512 slot clock-gate enables alone would take
       187 um2.
     - 2.0 stays within 56% plus or minus 1 in the same outline. The 155 um2 goes only to path classes that fail
       at 1.0 ns, and classes that still pass (slot enables, free tag, ``ctl_inv_valid``, invalidation match,
       cache outputs) get flavour swaps and placement.
     - The floorplan check on the placed and routed 2.0 layout. The 1.1 RTL routed at 56.9% at 1.0 ns, and no
       path class failed, so no fix took room. With the AGE_LIMIT copy, the port registers at their pins and
       ``scan_en`` held at 0 in setup repair, the layout routed at 56.1% (run C, commit dae0ac6), and at 56.1% again
       with the pins at 1.0's places (floorplan check in the release run of d111113).
   * - R20
     - high
     - The slack table left out ``reg_clk`` to ``clk`` transfers. Their budget at 1.0 ns is 1,000 - 33 - 60 - 28
       = 879 ps, and the window age against the age limit measured about +60 ps at 1.111 ns on the first full
       pass, so about -51 ps at 1.0 ns.
     - The class has its row, and the fix at the cause is a ``clk``-domain copy of the limit. The interface
       specification first states the time from an AGE_LIMIT write to the first window that the new limit closes
       as a bound that both the 1.1 RTL and the copy meet, and the bench judges that bound.
     - The bench's registers run against the stated bound (B-1 to B+1), passed on the 1.1 RTL at B-1 and on
       the copy at B+1, and a copy one stage deeper fails it as a sign-off fault. On the 1.1 RTL at 1.0 ns the
       window age against the limit had +148.3 ps at SS, not the -51 ps estimated, because the tree step holds
       the two trees' mean arrivals within 15 ps. 2.0 carries the copy (commit 504c7b2), which makes the
       ``reg_clk`` part a register-to-register move. Sign-off timing in ``func`` passed at SS in the release run
       (+65.2 ps worst, on a controller input); the age limit's path has +611.5 ps at SS on run C.
   * - R21
     - low
     - The plan's IR contingency tightened the stripes over the tracker and dispatcher, but the worst drop on both
       rails is at CTX1 (166.18, 100.32 um) and the macros draw 41 of 55.6 mW, so that change would not lower the
       peak. The projection of 12.2 mV (1.75%) against 14 mV holds.
     - If the drop passes 1.9%, the grid is reinforced over and around the two regfiles.
     - The IR group of the 2.0 sign-off runs: 1.73% on VDD and 1.62% on VSS, both at CTX1 (166.18, 100.32) um,
       with 1.111 and 1.444 mW for the macros (record run of 38427cc, estimate). It stayed under 1.9%, so the grid
       was not changed.
   * - R22
     - low
     - The plan called the 0 to 60 ps ``reg_clk`` phase window a source latency. The released constraints apply it
       as inter-clock uncertainty (93 ps setup and 68 ps hold), because a source latency would replace the
       generated clock's measured tree latency and take about 96 ps of minimum path out of the hold repair at FF.
     - The plan states the uncertainty form, which the constraints keep.
     - Sign-off hold at FF on the ``clk`` to ``reg_clk`` transfers of 2.0: +33.8 ps worst on the 1.1 RTL at
       1.0 ns, and hold passed at every corner in the record run of 38427cc (+9.4 ps worst at FF, on a scan link).
   * - R23
     - low
     - The plan's port register skew bar of 55 ps is 5% of 1.111 ns. At 1 GHz 5% of the period is 50 ps. The
       released figure is 10.5 ps.
     - The plan states 50 ps.
     - The sign-off clocks check at 1.0 ns on 2.0: the port registers lie within 9.6 ps of the tree's mean at SS
       (record run of 38427cc), and the project's clock tree check, which holds each port register to 50 ps at
       both corners, gives -11.1 to +9.5 ps at SS.

Review of release 3.0
---------------------

The plan of release 3.0, the 64-tag level on an outline of its own, was reviewed with the requirements, the plan
and the released design's documents, RTL, bench and records as the only input. The reading worked the change
from 48 to 64 tags at 1 GHz through limits, errors, mode changes and budgets and found five minor faults, R24 to
R28. The plan carries the fixes of four, and R25 was settled by keeping the cell ceiling. No target was eased.
The rows name the runs of the release 3.0 groundwork and of the 64-tag level's full pass, whose record run signed
off both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - test or run that covers it
   * - R24
     - low
     - The die estimate scaled the routed cells by the cell count (13,951 um2 x 71,400 / 61,548 = 16,184 um2),
       while the area grows less than the count. On the plan's core of 34,900 um2 that is 53.8%, which the
       floorplan check fails, and 217 x 168 um is 1.29:1 where the floorplan script draws 1.3:1.
     - The trial sizes its outline from its own synthesis, and the core height and pin rectangles are values of
       each level.
     - The synthesis totals include the ten macros (3,210.5 um2), so scaling by them gave a 159.84 um core that
       reached 56.6% after the global route. Scaled by the standard cells alone (+11.3%), the trial took a
       160.92 um core (214.812 x 165.24 um die) and reached 53.2% placed and 56.2% after the global route, and
       the floorplan check passed on the placement (runs, Trial floorplan and placement at 64 tags). The 48-tag
       level keeps release 1.0's outline and pins, with floorplan and placement DEFs byte-equal to release 2.1's.
       The outline was fixed at the RTL freeze of release 3.0 and joined the specification's limits as a goal. In
       the record run of release 3.0 the signed-off layout routed at 56.6% on it, and the floorplan check and the
       sign-off goals group passed (runs, Full pass at 64 tags).
   * - R25
     - low
     - A ceiling of 143,000 cells with the size check's factor of 1.5 would allow 214,500, three times the
       expected count, where 100,000 already allows 150,000.
     - The 64-tag level keeps the ceiling at twice the requirements' 50,000.
     - The size check on the 64-tag synthesis passed with 69,184 cells against the locked 100,000 (runs, First
       synthesis at 64 tags). In the record run of release 3.0 the sign-off size check counted 69,048 cells,
       buffers and ties aside, against the 150,000 that it allows (runs, Full pass at 64 tags).
   * - R26
     - low
     - The timing forecast named paths that do not grow with the tags (the reconciler's 4-bit ``held`` count and
       the event counters) and left out the tracker's page-map read. At 48 tags the top 16 inputs of the free-tag
       encoder are constant, so its +78.6 ps says little about 64.
     - The trial is read class by class against release 2.1, the per-tag classes first.
     - The path-class report has a class for each per-tag structure. On the trial placement every per-tag class
       keeps at least +130.3 ps, the free-tag encoder +130.3 ps against +111.6 ps at 48 tags, and the page-map
       read +145.2 ps (runs, Path classes at 64 tags). The report also showed that the slot clock-gate enables
       are the coalescer's waiter slots, which do not grow with the tags; the per-tag gates are a class of
       their own. On the signed-off layout no class failed. The thinnest per-tag class is the invalidation match
       on tags at +136.8 ps at SS, and the free-tag encoder has +211.6 ps against +78.6 ps at 48 tags (runs, Path
       classes at 64 tags, and Full pass at 64 tags).
   * - R27
     - low
     - The specification's utilization table gave 900 MHz figures (a tag closing every 14.4 cycles) and four
       miss cycles a window, where the coalescer places one miss a cycle.
     - The table is at 1 GHz: a tag closes every 15.9 cycles and the miss side is 50% busy.
     - The workload run at 64 tags gave 503.6 translations per 1,000 cycles, 7.87 per tag as at 48 (runs, Bench
       at 64 tags), so contention at 64 tags added nothing that the figure shows. The bench of the record run of
       release 3.0 gave the same figures (runs, Full pass at 64 tags).
   * - R28
     - low
     - The frozen 1.1 reference of the port trace fixes 48 tags, so at 64 tags its traces differ from the RTL's.
     - The reference takes its tag count from the same define, through a patch whose record states the change.
     - Without the patch 5 of the 12 runs differ at 64 tags, each first at ``ctl_tr_valid``, not every run as the
       review expected. With it the port trace passes at both tag counts, 147,520 cycles at 48 and 154,032 at 64,
       and the 48-tag reference traces are byte-equal to those before (runs, Simulation checks at 64 tags). In
       the record run of release 3.0 the port trace passed at both levels, over 147,828 cycles at 48 tags and
       154,452 at 64 (runs, Full pass at 64 tags).
