Dumai-ATS design specification
==============================

Dumai-ATS batches the translation misses of the SmartNIC's translation cache into multi-page ATS Translation
Requests, tracks their completions, fills the cache and keeps all of it consistent with the host's Invalidate
Requests. It is one flat block, ``dumai_ats``, on ASAP7 at 900 MHz, with about 50,000 cells and ten SRAM macros.
A flat layout and one sign-off run fit this size, so there is no hardened partition and no flat timing across a
hierarchy.

This document gives the block's structure, sizes, clocking and floorplan, and derives the main margins. What is
seen at the ports and registers is specified in the interface specification, which we do not repeat here. Where
the two differ, the interface specification holds. The memory map from old banks to new and the integration
notes are separate documents.

Every figure below is derived from the requirements, the kit's LEF and Liberty views and the structure given here.
No synthesis, layout or testbench run has recorded any of them yet. The last section names the run that will
measure each one.

Units
-----

=========================== ============================================================ ============
unit                        job                                                          cells (est.)
=========================== ============================================================ ============
coalescer                   two miss ports, 16 windows of eight pages, waiter records     20,000
                            of open windows, closing on fill, age, waiter overflow,
                            window pressure and invalidation
request builder             closed-window queue of four, tag allocation, context and      3,000
                            waiter-store writes, Translation Request with OHC-A, reissue
fragment tracker            completion decode, bytes owed and status per tag, page-to-    3,500
                            entry map, fragment-store writes of two entries a cycle
dispatcher                  DONE queue, context read, slot-pair reads, stale check,       3,500
                            fill formatting, wakes, tag release
invalidation reconciler     Invalidate Request queue and slots, snapshot, range compare   14,000
                            against all tags and windows, cache invalidation, Invalidate
                            Completion
register block              AXI4-Lite slave on ``reg_clk``, configuration, status,        3,000
                            event counters in the core domain
memory wrappers             macro instances, bank select, read capture                    1,000
=========================== ============================================================ ============

The table's total is about 48,000 cells at 64 tags, with about 17,000 flops. The coalescer's waiter entries
(16 x 8 x 4 of 13 bits) and the reconciler's per-tag range copies (64 x 77 bits) hold most of the flops. The
reconciler and the tracker grow by about 270 cells a tag, so ``NUM_TAGS`` moves the count by at most about 4,300
over its accepted range of 48 to 64.

The invalidation and wake rules of the interface specification add state that the unit estimates above leave
out. We count it here so that the first synthesis is not a surprise.

=================================================== ==========
added state                                          flops
=================================================== ==========
page-to-entry map, 64 tags x 8 pages x 3 bits        1,536
failed-page bits, 64 x 8                             512
pair-done bits, 64 x 4                               256
Invalidate Request queue, 4 entries of about 105     about 420
decoded bits
total                                                about 2,700
=================================================== ==========

These arrays load rarely and sit behind clock gates, so they cost between one and three cells a flop, which is
3,500 to 7,500 cells. Synthesis at 64 tags is therefore expected at 51,000 to 56,000 cells. We count cells on the
first synthesized netlist, buffers and ties aside, and set ``NUM_TAGS`` within 48 to 64 to come nearest 50,000.
Layout adds about 10,000 more (hold buffers on the 868 macro inputs and on shift paths, port buffers and the clock
trees), which we report separately.

Data flow
---------

A miss joins or opens a window keyed by function, PASID, privilege and page group. A closed window goes to the
request builder, which allocates a tag, writes the tag's context and its eight waiter records, loads the
reconciler's range copy and sends one Translation Request for the span from the lowest to the highest requested
page. Tags are allocated at close, so the tags count only requests in flight.

A tag moves through FREE, BUILD, SENT, DONE, DISPATCH and back to FREE, with a STALE flag and four pair-done bits.
The tracker counts the bytes still owed and builds the tag's page-to-entry map as the entries arrive in address
order. When the last byte is in, the tag is DONE and queued. The dispatcher reads the tag's context and its
fragment and waiter records a slot pair at a time, expands a large-page entry to the 4 KB page of each fill, and
sends two fill entries a cycle and their wakes one cycle later.

Memories
--------

================= ===================================== ================================ ==========================
store             macros                                organization                     access per cycle
================= ===================================== ================================ ==========================
fragment store,   4 x ``fakeram7_128x64``, FS0 to FS3   bank = {tag[5], slot[0]},        one even and one odd slot
512 x 64                                                row = {tag[4:0], slot[2:1]}      of one tag, read or written
waiter store,     4 x ``fakeram7_128x64``, WS0 to WS3   as the fragment store            one even and one odd record
512 x 64
request context,  2 x ``fakeregfile_64x64``, CTX0       row = tag                        one read and one write
64 x 128          (bits 63:0) and CTX1 (bits 127:64)
================= ===================================== ================================ ==========================

The 256x64 single-port shape is withdrawn, so it is removed from a run-time copy of the kit's macro set and the
build fails on any instance of it. The memory map document gives the move from the old banks to the new rows.

A read enables only the two macros of the tag's half. The 2:1 select on tag[5] sits after the macro outputs,
inside the read cycle, and the data is captured in the dispatcher's read register at the next edge. There is no
multicycle exception on this path. Its budget, from the kit's typical-only macro view (an estimate):

============================================================ =========
item                                                          ps
============================================================ =========
period                                                        1,111
setup uncertainty                                             -33
macro clock to output, 218 ps with the 10% derate of a        -240
typical-only view
read register setup and clock skew to it, allowed             -80
left for the bank select and the wire across the channel      about 758
============================================================ =========

Each single-port bank takes both writes and dispatcher reads. Writes win and a losing read retries the next
cycle, so a completion never stalls behind dispatch. The fragment and waiter reads of one slot pair are issued
together and retry together. Each read register carries its tag and slot pair, and the output stage checks that a
fill and its wake belong together.

The fragment store's slot is the entry's index in the tag's completion, and a fill pair's two pages are covered by
one entry or by two consecutive ones. Consecutive entries differ in slot[0], so a pair never needs two rows of one
bank.

The kit ships no correct model and no layout of either macro. We write our own models and take both macros as
black boxes in DRC and LVS.

Completion to fill
------------------

The requirement is at most 8 cycles from the handshake of the last completion beat to the first fill entry at the
port, with no other traffic. The tracker takes at most one beat every two cycles, which matches its two writes a
cycle. The common case is a full window returned as two beats, the first taken at edge -2 and the last at edge 0.

===== ======================================================================================
cycle step
===== ======================================================================================
-2    first beat taken at the port
0     last beat taken at the port, first pair of the first beat written
1     last beat's header decoded, bytes owed reach zero, entries into the write buffer, second
      pair of the first beat written
2     first pair of the last beat written, tag queued, context read issued
3     second pair written, context captured
4     fragment and waiter read addresses of slot pair 0-1 presented
5     bank read and bank select, captured at the end of the cycle
6     fill entries formatted into the output register
7     ``cache_fill_valid`` high at the port
===== ======================================================================================

The fill leaves 7 cycles (7.8 ns) after the last beat, which leaves one cycle of margin against the bound of 8.
The write port is busy from cycle 0 to cycle 3, one pair a cycle, and the first read follows in cycle 4. A
single-beat completion writes its pairs in cycles 2 and 3 too, and so does the last beat of a longer split
completion, because the write buffer never holds more than one beat. Two beats taken on consecutive edges, which
would push the last write into cycle 4 and the fill into cycle 8, cannot occur.

The waiter store stands farther from the fill port, so its data passes one more register and each wake leaves one
cycle after its fill. The wake is not part of the bound, and a wake never leaves before its fill.

Throughput
----------

A tag is busy for about 920 cycles, which is the host round trip of 1 us (900 cycles at 1.111 ns) and about 20
cycles of building, tracking and dispatch. With eight pages a window:

======== ===================== ================================ ======================================
tags     translations a cycle  translations per 1,000 cycles    per 1,000 cycles and tag
======== ===================== ================================ ======================================
64       64 x 8 / 920 = 0.56   556                              8.7
48       48 x 8 / 920 = 0.42   417                              8.7
======== ===================== ================================ ======================================

The locked goal is 7.8 translations per 1,000 cycles and tag, which is one translation every two cycles at 64
tags. It holds while a tag turns round in fewer than 8,000 / 7.8 = 1,026 cycles, so the block's own share may grow
from about 20 to about 126 cycles. At 920 cycles the goal needs an average of 7.2 filled pages a request, so it is
a statement about full windows, and the sustained workload run sends full windows.

No unit comes near its limit at 64 tags, where a tag closes every 14.4 cycles:

=================================== =========================================== ==========
unit                                 work per tag                                 busy
=================================== =========================================== ==========
miss ports                           8 misses over two ports, 4 cycles            28%
request builder                      4 cycles of waiter-store writes              28%
Translation Request port             1 cycle                                      7%
fragment tracker                     2 beats at one every 2 cycles, 4 cycles      28%
dispatcher                           4 slot pairs, 4 cycles                       28%
fragment and waiter store halves     4 write and 4 read cycles, tags spread       28%
                                     over two halves
=================================== =========================================== ==========

The tracker's write rate of two entries a cycle is 3.6 times the 0.56 entries a cycle that throughput needs, so
reads are never starved.

Invalidation
------------

An Invalidate Request enters a queue of four in front of four slots, so the block holds eight. That is the sum of
the Invalidate Queue Depths that the endpoint's two physical functions advertise (four each), and
``ctl_inv_ready`` falls only with eight held. A compliant host therefore never makes ``ctl_inv`` wait for a
Translation Completion.

On entry to a slot, the request snapshots every tag that is SENT, DONE or DISPATCH, since each of them holds or
will receive translations made before the invalidation. A snapshot bit clears when its tag is released. The
decoded range goes through a registered fan-out tree to 64 tag comparators and 16 window comparators, each a
masked compare of function, PASID and page group (77 bits). The compare takes two stages. At its end STALE is set
on every matching tag whose snapshot bit is still set, and every matching open window closes and goes out with
fresh data.

The slot sends the range on ``cache_inv``, with its slot number, once every fill that passed the stale check
before the compare ended has left the port. It sends the Invalidate Completion once ``cache_inv`` was accepted,
the cache's done pulse for the slot has returned, and every matching snapshot tag that was SENT has received its
whole completion.

A STALE tag in SENT keeps its tag until its completion is in, then drops the entries and is sent again from its
context with its waiters. A STALE tag in DONE or DISPATCH drops its remaining entries at the dispatcher's output
stage and is sent again. The pair-done bits record which pairs were filled before that, and those pairs are
neither filled nor woken again, so each miss gets one wake. Every fill covers exactly one 4 KB page, so a
large-page translation never reaches the cache beyond the pages that the tag's range copy covers.

Two small Murphi models check this protocol before the reconciler's RTL is written, one of the messages and one of
the reconciler's pipeline cycle by cycle. ``make model`` runs them outside CI.

Clocks
------

``clk`` runs at 900 MHz (1.111 ns). ``reg_clk`` runs at 450 MHz, divided by two from ``clk`` in the SmartNIC's
clock controller, and enters on its own port. The SDC declares it a generated clock of the ``clk`` port, so the
two are one timing domain and transfers between them are single-cycle paths of 1.111 ns. The divider puts each
``reg_clk`` edge 0 to 60 ps after its ``clk`` edge at the ports. A late edge costs hold from ``clk`` to ``reg_clk``
and setup from ``reg_clk`` to ``clk``, so the SDC adds 60 ps to the uncertainty between the clocks in those two
directions (68 ps hold and 93 ps setup). We do not give the window as source latency, because a source latency on
a generated clock replaces the latency measured through its tree.

Both trees are built from their own ports and balanced against each other. They share no common path, so the 5%
derates apply to both insertion delays in full, which costs 10% of the insertion delay on every transfer between
them. With an insertion delay of about 300 ps (an estimate for a tree of this size), the transfers have these
budgets:

========================= ======= ================================================================
transfer                  check   budget
========================= ======= ================================================================
``clk`` to ``clk``        setup   1,111 - 33 = 1,078 ps, less the skew left after common-path credit
``reg_clk`` to ``clk``    setup   1,111 - 33 - 60 - 30 = 988 ps
``clk`` to ``reg_clk``    setup   1,111 - 33 - 30 = 1,048 ps
``clk`` to ``reg_clk``    hold    at least 8 + 60 + 30 = 98 ps of path, plus the flop's hold
``reg_clk`` to ``clk``    hold    at least 8 + 30 = 38 ps of path, plus the flop's hold
========================= ======= ================================================================

A path from a ``clk`` flop into a ``reg_clk`` flop therefore needs about 100 ps of delay, and the short ones get
hold buffers. Only the register block's boundary carries such paths, so there are few.

Transfers between the domains go only through the register block. A ``reg_clk`` flop that toggles on every edge is
sampled on ``clk`` and gives the core the phase. Events are counted in the core domain, a value moves to
``reg_clk`` only in the ``clk`` cycle before a ``reg_clk`` edge, and a command written on ``reg_clk`` acts in the
core exactly once. There is no asynchronous clock and no synchronizer.

The modes are ``func`` and ``shift``. In ``shift`` the SDC holds ``scan_en`` at 1 by case analysis and both clocks
run at 10 ns.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register domain) are active low and synchronous to their clocks. Each is
registered once at its port and then clears the control state of its domain synchronously, since ASAP7's scan
flops have no asynchronous reset. Datapath registers and the waiter, range and page-map arrays are not cleared,
which saves a gate on most of the flops. Every ready and valid output is a register that is cleared while the raw
reset or its registered copy is low, so no port completes a transfer while the logic behind it is in reset.

The minimum lengths (16 ``clk`` cycles and 8 ``reg_clk`` cycles) and what a reset of one domain alone does are in
the interface specification, Clocks and resets.

Port budgets
------------

Every input goes straight into a register and every output comes straight from one. Budgets count from the mean
clock arrival at the registers, and the trees are balanced so that the registers on port paths lie within 55 ps
(5% of the period) of that mean. Minimum delays are 0.

=================== ========= ============= ======================= ================ =========
interface           clock     outside (max) inside, after 33 ps     driver           load
                                            uncertainty
=================== ========= ============= ======================= ================ =========
``ctl_``            ``clk``   500 ps        578 ps                  BUFx4 (LVT)      6 fF
``cache_``          ``clk``   445 ps        633 ps                  BUFx4 (LVT)      3 fF
``axi_``            reg_clk   1,000 ps      1,189 ps                BUFx4 (LVT)      5 fF
``rst_n``           ``clk``   500 ps        578 ps                  BUFx4 (LVT)
``reg_rst_n``       reg_clk   500 ps        1,689 ps                BUFx4 (LVT)
``scan_``           both      3,000 ps      6,967 ps (``shift``)    BUFx4 (LVT)      5 fF
=================== ========= ============= ======================= ================ =========

The inside share holds a wire from the pin to a register within about 20 um and a port buffer, so it has a wide
margin at every edge.

Area and outline
----------------

==================================================== ========= ==================
item                                                  count     area (um2, est.)
==================================================== ========= ==================
scan flops, SDFHx1 at 1.35 x 0.27 um                  17,000    6,200
other cells, after synthesis and layout               41,000    4,300
routed cells                                          58,000    10,500
``fakeram7_128x64``, 16.72 x 21.60 um (abstract)      8         2,889
``fakeregfile_64x64``, 8.36 x 28.00 um (abstract)     2         468
cells and macros                                                13,860
==================================================== ========= ==================

At 56% utilization (cells, taps and macros over the core) the core needs 13,860 / 0.56 = 24,750 um2. The trial
floorplan uses a die of 1.3:1, wider than tall, with a core of about 181 x 138 um (25,020 um2, 55.4%). The state
added by the invalidation and wake rules adds about 2,700 flops and 1,100 um2, which would take the core to about
26,800 um2, or about 187 x 143 um.

These are trial sizes. The final outline is fixed at RTL freeze from the routed cell area of the first full pass,
and joins the locked limits then.

Pins
----

========= ============================================ ======= ===========
edge      interface                                     pins    layers
========= ============================================ ======= ===========
north     ``ctl_tr`` 162, ``ctl_cpl`` 387,              905     M5, M7
          ``ctl_inv`` 226, ``ctl_ic`` 130
south     ``cache_miss`` 196, ``cache_fill`` 258,       657     M5, M7
          ``cache_wake`` 108, ``cache_inv`` 92,
          ``cache_inv_done`` 3
west      ``axi_`` 106, clocks and resets 4 (middle)    110     M4, M6
east      ``scan_`` 33                                  33      M4, M6
total                                                   1,705
========= ============================================ ======= ===========

The north edge sets the width. The trial die is 185 um wide, and with 4 um kept clear at each corner and pins at
least 0.35 um apart on each of M5 and M7, the edge holds about 1,010 pins. The controller's 905 fill 89% of it and
the cache's 657 fill 65% of the south edge. The die cannot be much narrower than about 166 um without a denser pin
step. This is why the long side of the outline runs east to west.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - macro columns
     - The eight 128x64 macros stand in two columns of four, either side of a vertical dispatch channel about
       20 um wide whose centre lies at 57% of the core width. The stack is 92.9 um tall (four macros and three
       2.16 um gaps) and starts about 13 um above the south core edge, so the south port registers fit below it
       and about 32 um remain at the north for the controller's port logic.
   * - rows
     - The fragment store takes the two lower rows, nearest the fill pins (FS0 and FS1, then FS2 and FS3), and
       the waiter store the two upper rows (WS0 and WS1, then WS2 and WS3). The even banks stand in the west
       column and the odd banks in the east, so the select on tag[5] chooses between two macros of one column,
       one row pitch (23.76 um) apart.
   * - orientation
     - The macros' pins are on their west edge (M4) as drawn. The west column is mirrored so that every pin edge
       faces the channel.
   * - channel
     - The dispatcher, the bank select and the read registers sit in the channel. The waiter data comes from
       farther away and gets the extra register.
   * - context
     - CTX0 and CTX1 stand east of the columns at the height of the waiter rows, read toward the channel and
       written from the request builder to the north.
   * - logic regions
     - The coalescer takes the south-west and west, beside the miss pins, with its window arrays in a region of
       their own. The reconciler takes the north centre, between the invalidation pins and the tag comparators'
       fan-in from the request builder. The register block sits at the west edge beside the AXI pins.
   * - keep-outs
     - Macros keep a halo and lie on a 2.16 um step, so their M4 pins land on tracks. The gaps between stacked
       macros carry no pins and get soft placement blockages.

Each macro input needs about 50 ps of hold (from the typical-only view, an estimate), so the 868 macro inputs (8 x
73 and 2 x 142) get hold buffers, which the channel and the macro halos must leave room for.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 stripes, M7 straps and an M8 and M9 mesh that carries power only. The
block's supply pins (VDD and VSS) are the M9 straps. The macros' supply pins are M4 rails, reached by M5 straps
over each macro. Signals route on M1 to M7.

Static IR drop must stay within 2% per rail. The drop is analyzed at the typical corner (0.70 V), so the budget is
14 mV on VDD and 14 mV on VSS. The workload's power is taken with 1.0 mW for each 128x64 and 1.3 mW for each 64x64
macro added, which is 10.6 mW or about 15 mA for the macros alone. The block is flat, so its whole 2% is its own,
measured from its M9 pins. The chip's grid down to those pins adds its own drop, which the integration notes
state.

Threshold voltages
------------------

LVT is the default flavor and the first library read, so flops and clock buffers are LVT. RVT is allowed, and
SLVT is limited to 25% of instances. Synthesis and repair choose the flavor by slack, and the final netlist's SLVT
share is checked by our own script at sign-off.

Scan
----

The design is full scan. The RTL declares ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``, with the outputs
tied low. After the floorplan every flop is swapped for the SDFH scan flop of the same drive and flavor, and after
a first global placement the flops are stitched by location into 16 chains. A chain never mixes ``clk`` and
``reg_clk`` flops. Each clock gets chains in proportion to its flops, and ``reg_clk`` at least one. SDFH has only
an inverted output, so every stage of a chain inverts. ``scan_en`` gets a buffer tree.

We expect 15 ``clk`` chains of about 1,200 flops and one ``reg_clk`` chain of about 200 (an estimate), so a full
load takes about 1,200 shift cycles, or 12 us at 100 MHz. Our own shift simulation flushes every chain.

Clock gating
------------

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with their test enable on ``scan_en`` so that shift
reaches every flop. They are used on every large register array: window keys and waiter records, per-tag range
copies, page-to-entry maps and the configuration registers. These arrays hold about three quarters of the flops
(an estimate), and each loads at most once per window or tag, so most of them are clocked rarely.

Figures and the runs that measure them
--------------------------------------

================================== ========================= ================================================
figure                              derived here              measured by
================================== ========================= ================================================
cells at synthesis                  51,000 to 56,000 at 64    first synthesis, cell report by unit
                                    tags
utilization                         56%                       trial placement and the floorplan check
completion to fill                  7 cycles                  bench run ``latency``, on RTL and both netlists
translations per 1,000 cycles       8.7                       bench run ``workload``
and tag
fragment read slack                 about 758 ps before the   sign-off timing
                                    select (estimate)
static IR drop                      within 14 mV a rail       sign-off power and drop, on the ``workload``
                                                              activity
================================== ========================= ================================================

Until those runs record them, the figures in this document are estimates.
