Path classes at 64 tags
=======================

The 64-tag level is the release 2.1 RTL with every per-tag structure a third larger. The 64-tag trial placement
is read class by class against release 2.1 before any change, with the per-tag classes first, so the path-class
report (``make path-classes-placed`` and ``make path-classes``) now has a class for each of those structures. The
classes are defined from the RTL by the registers or clock-gate pins where they end or start, and they keep to
the names that synthesis gives those registers at both tag counts.

Per-tag classes
---------------

========================== ============================================ ===========================================
class                      ends at (or starts from)                     48 tags, 64 tags
========================== ============================================ ===========================================
tag table free tag         ``free_tag`` of the tag table                64-input encoder, inputs 48 to 63 constant
                                                                        at 48 tags, all live at 64
tag table reissue tag      ``reissue_tag``, ``reissue_valid``           the same encoder on the reissue candidates
allocated tag decode       from ``request_tag``, ``allocate``,          48 and 64 decodes
                           ``tr_tag`` and ``span_load`` of the request
                           builder to the tag states, the tracker's
                           page maps and the per-tag gate enables
per-tag clock-gate         the tracker's map and mask gates, the        144 and 192 gates
enables                    reconciler's range-copy gates
tag table DONE queue       ``queue``, its pointers, ``dispatch_tag``    48 and 64 entries of 6 bits, read through
                           and ``dispatch_valid``                       a 48-way and a 64-way multiplexer
tag table states           ``state``, ``stale``, ``pair_done``,         432 and 576 registers
                           ``reissue_pending``
invalidation match, tags   ``tag_match``                                48 and 64 comparators
invalidation match,        ``window_match``                             16 comparators at both counts
windows
invalidation snapshot and  the four slots' ``snapshot`` and ``owed``,   4 x 48 and 4 x 64 bits in each slot array
stale                      ``stale_set``, ``inv_close``
tracker page-map read      from ``dispatch_tag`` and the stored maps    48-way and 64-way multiplexer of 40 bits
                           to the dispatcher's ``upcoming`` register
tracker completion tag     from the tracker's ``cpl_tag`` to every      48 and 64 terms in the SENT check and in
decode                     data and clock-gate enable pin               the beat's map read of 44 bits
dispatcher tag select      from the dispatcher's ``output_select`` to   48 and 64 terms in the STALE and pair-done
                           every data and clock-gate enable pin         select
========================== ============================================ ===========================================

The counts are those of release 2.1's final netlist and of the 64-tag synthesis at commit f7b003d. The classes
that existed before stay as they were, so their figures compare with the 2.0 and 2.1 records. ``tag table DONE
queue and states`` and ``invalidation match`` are kept beside their parts.

What the RTL shows:

- The allocated tag is the request builder's ``request_tag``, with ``allocate`` as its valid. The tag table
  decodes it into the tag states and the free-tag encoder, and the reconciler into the clock gate of each range
  copy. The tracker takes the same tag a few cycles later as its span tag, from ``tr_tag``, and decodes it into
  the gates and the covered, next and bad fields of each page map. The context and the waiter store take it only
  as an address.
- The dispatcher never decodes the allocated tag. Its own per-tag decode is of the tag at its output stage
  (``output_select``), which picks that tag's STALE and pair-done bits, so that is the dispatcher's class.
- The existing ``slot clock-gate enables`` class ends at the coalescer's 512 waiter-slot gates (16 windows of 8
  pages of 4 waiters), which do not grow with the tags. The per-tag gates are the tracker's page-map gates and
  the range-copy gates, and they are a class of their own.
- A stored page map is 44 bits, but the dispatcher reads only the entries, covered and mask bits (40 bits). The
  next index and the failed flag go only to the beat's read, so synthesis leaves them out of the dispatch
  multiplexer.
- The compare broadcast keeps three register copies at both counts, two for the tags and one for the windows.
  The second tag copy drives 16 comparators at 48 tags and 32 at 64.

Report changes
--------------

- Every register or pin pattern of a class must name at least one object, or the report fails with the pattern.
  A register renamed by synthesis would otherwise leave its class short without a failure, where the class still
  has other paths. ``make test-path-classes`` has a second case, which renames the tag table's ``reissue_valid``
  in the placed database and requires ``FAIL nothing matches u_tag_table.reissue_valid*``.
- The worst path of each class is written in full beside the table (``path_classes_STAGE_CORNER_paths.txt``),
  with the fanout, load and slew of every stage.
- The report runs on at most 4 threads, and on fewer where ``LAYOUT_THREADS`` says so.

Runs
----

We ran the report (commit acb6d42) as the Makefile's rules run it, with ``LAYOUT_THREADS=2``, on two databases:

- Release 2.1's layout (final DEF sha256 43234e119e5d). The final stage reads the parasitics of the sign-off
  record run on that layout, and the placement stage reads its ``3_place.odb``. We did not run ``make
  path-classes`` itself, because the flow's setup file changed after this layout was built and make would
  rebuild every layout stage.
- The first 64-tag trial placement (``3_place.odb`` of the level ``dumai_ats_64tags``, sha256 cd455c26d188,
  53.9% after detailed placement), built from commit 661064c with the trial's floorplan changes not yet
  committed. We read a copy of it.

Both placements are timed with the placement estimate and ideal clocks. The 64-tag level has no routed layout or
sign-off run yet, so it has no final figures.

================================== =========== =========== =========== =========== =========== ===========
class                              2.1 final,  2.1 final,  2.1 placed, 64 tags,    64 tags,    64 less
                                   SS          FF          SS          d526def     c43bfdb     2.1, c43bfdb
================================== =========== =========== =========== =========== =========== ===========
tag table free tag                 +78.6       +67.4       +111.6      +140.0      +130.3      +18.7
tag table reissue tag              +155.1      +58.1       +116.9      +172.2      +131.7      +14.8
allocated tag decode               +219.9      +86.5       +340.4      +294.2      +267.6      -72.8
per-tag clock-gate enables         +219.9      +104.3      +359.0      +315.8      +295.9      -63.1
tag table DONE queue and states    +171.3      +42.6       +189.6      +159.3      +151.3      -38.3
tag table DONE queue               +163.6      +43.5       +152.5      +159.3      +151.3      -1.2
tag table states                   +267.4      +33.1       +263.5      +265.0      +217.8      -45.7
invalidation match                 +148.8      +43.3       +127.3      +161.6      +133.4      +6.1
invalidation match, tags           +167.5      +43.3       +148.0      +161.6      +151.1      +3.1
invalidation match, windows        +148.8      +64.5       +127.3      +164.2      +133.4      +6.1
invalidation snapshot and stale    +353.9      +31.9       +309.6      +261.7      +374.9      +65.3
tracker page-map read              +156.7      +48.8       +191.5      +162.3      +145.2      -46.3
tracker completion tag decode      +157.3      +30.9       +100.5      +162.4      +152.5      +52.0
dispatcher tag select              +203.1      +91.0       +179.7      +181.1      +216.2      +36.5
register-block event counters      +85.6       +34.2       +99.5       +91.1       +90.4       -9.1
``reg_clk`` to ``clk``, age limit  +635.9      +19.0       +678.6      +569.4      +671.6      -7.0
``reg_clk`` to ``clk``, other      +332.2      +19.0       +318.3      +375.3      +201.3      -117.0
``clk`` to ``reg_clk``             +220.5      +45.6       +375.9      +378.1      +421.3      +45.4
tracker address-error count        +166.6      +100.7      +174.2      +194.1      +230.1      +55.9
coalescer open-window count        +144.9      +89.5       +145.7      +167.1      +233.3      +87.6
slot clock-gate enables            +167.4      +68.0       +198.0      +169.7      +221.0      +23.0
``ctl_inv_valid`` input            +68.7       +31.8       +166.3      +128.7      +127.8      -38.5
controller inputs                  +68.7       +22.5       +153.4      +128.7      +127.8      -25.6
controller outputs                 +160.4      +30.0       +166.5      +192.5      +186.6      +20.1
cache inputs                       +233.7      +22.8       +333.3      +209.5      +213.1      -120.2
cache outputs                      +179.2      +30.7       +320.9      +174.1      +199.5      -121.4
AXI4-Lite ports                    +756.8      +12.8       +779.7      +775.2      +770.5      -9.2
whole design                       +60.9       +11.2       +55.7       -1.0        +90.4       +34.7
================================== =========== =========== =========== =========== =========== ===========

Slacks are in ps, setup at SS and hold at FF, in ``func`` mode. The 64-tag columns are the first trial placement
(d526def, 159.84 um core) and the committed one (c43bfdb, 160.92 um core, Trial floorplan and placement at 64
tags), and the last column compares the committed placement with release 2.1's.

On release 2.1's layout the 17 classes that existed before give the same slack, cell count, start and end as the
unchanged script at all three, and the final SS column of those classes is the 2.1 column of the record of the
output-arc change. The report reads the whole design 7.1 ps below sign-off's +68.0 ps, as the first layouts at
1 GHz recorded, so its input paths are lower bounds. At 48 tags the thinnest per-tag class on the final layout is
still the free-tag encoder (+78.6 ps). At placement it is the completion tag's decode (+100.5 ps, ``cpl_tag``
through the SENT check into ``step_present``), which the report did not cover before.

The 64-tag trial placement
--------------------------

Every per-tag class passes at placement with at least +140 ps. Five lost 29 to 48 ps against release 2.1's
placement. Three of them lost wire across the larger outline. In the allocated tag's decode and the per-tag gates
the span tag's hop to the page maps grew from 87 to 107 um, and the worst end of the snapshot and stale class
moved to the window closes, 77 um from the compare end. The page-map read lost wire and one level of its
reduction (64 terms in place of 48), and the combined DONE queue and states class lost through the queue's wider
write decode.

The free-tag encoder, which was expected to suffer most from its 16 live inputs, came out 28.4 ps better. Its
worst path is still the allocation's decode in front of the encoder (18 cells within 23 um). The encoder is built
as eight groups of eight, so the 16 inputs add two groups of the same depth and no level. The one failing class
is the whole design, through the core reset. The per-tag part of the report:

.. code-block:: text

   tag table free tag            140.0  18  u_request_builder.request_tag[1] -> u_tag_table.free_tag[2]
   tag table reissue tag         172.2  17  u_request_builder.state[1] -> u_tag_table.reissue_tag[0]
   allocated tag decode          294.2   8  u_request_builder.tr_tag[3] -> u_fragment_tracker.gen_tag[2].covered[4]
   per-tag clock-gate enables    315.8   7  u_request_builder.tr_tag[3] -> u_fragment_tracker.gen_tag[62].u_map_gate
   tag table DONE queue          159.3  22  u_fragment_tracker.fs_write_tag[3] -> u_tag_table.queue[310]
   tag table states              265.0  17  u_fragment_tracker.fs_write_tag[3] -> u_tag_table.state[9]
   invalidation match, tags      161.6   9  u_compare.copy_group[85] -> u_compare.tag_match[38]
   invalidation match, windows   164.2  14  u_compare.copy_group[109] -> u_compare.window_match[12]
   invalidation snapshot and     261.7   8  compare_end_slot[1] -> inv_close[15]
   stale
   tracker page-map read         162.3  14  u_tag_table.dispatch_tag[1] -> u_dispatcher.upcoming[16]
   tracker completion tag        162.4  14  u_fragment_tracker.cpl_tag[0] -> u_fragment_tracker.first_map[39]
   decode
   dispatcher tag select         181.1  15  u_dispatcher.output_select[52] -> u_dispatcher.upcoming[13]

We read the worst path of every per-tag class and of the failing class in full (the paths file, with fanout,
load and slew) and placed each stage on the layout. No RTL was changed. The fixes below are planned at each
cause, keep every port and every tag's round cycle for cycle, and would move the 48-tag layout too.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - class (64 tags, placed)
     - cause on the path
     - planned fix at the cause
   * - whole design, -1.0 ps
     - ``rst_n`` enters at the west edge and reaches the reconciler's one clear term (registered and raw
       reset), which it shares between its north port registers and ``cache_inv_valid`` on the south edge. The
       gate stands at the reconciler (150, 115 um), so the clear crosses 125 um more to the south edge, 311 um
       in all against the reset's 500 ps budget.
     - Give the reconciler's cache-side port register its own registered copy of the core reset, as each unit
       has its own, so that its clear term stands at the register and the reset runs straight from the pin to
       the south edge.
   * - allocated tag decode, +294.2 ps, and per-tag clock-gate enables, +315.8 ps
     - The tracker's span tag is ``tr_tag``, the Translation Request's header register, which stands at the
       north pins. Its decode into the 64 page maps and their gates starts 107 um away, at the map array in the
       west.
     - A span tag register of its own in the request builder (6 registers loaded with ``tr_tag``), so that the
       header register keeps to the pin and the decode starts beside the maps.
   * - tracker page-map read, +162.3 ps
     - ``dispatch_tag`` is decoded in the tag table, and its select fans out over the map array (buffers of 25
       and 28 loads over 78 um) before five levels of 64-term reduction into ``upcoming``.
     - A second head-tag register for the map read, loaded with ``dispatch_tag``, so that the 64-way select is
       decoded among the maps. The upcoming register keeps its cycle.
   * - tag table DONE queue, +159.3 ps
     - Release 1.1's grant (write tag, own-tag compare, displaced write, hold, done) in series with the
       64-entry write decode (buffers of 40 and 34 loads), 22 cells in 68.5 um.
     - The release 2.0 plan's fix at this cause, the own-tag compare from registered inputs a cycle earlier. 64
       tags only widen the write decode.
   * - ``ctl_inv_valid`` input, +127.8 ps at c43bfdb (+57.1 ps after its global route)
     - Not a per-tag class, but the worst path of the global route at both tag counts. The input arrives at
       500 ps and passes the transfer's AND, then the ``held`` count's add of the accepted request and subtract
       of the completed one, ten cells and 296 ps into ``held[3]``. In release 2.1 the class lost 97.6 ps from
       placement to the final layout.
     - Form the count's next values one up and one down from the register alone, so that the two transfers only
       select among ``held``, ``held + 1`` and ``held - 1`` (two gates and a multiplexer after the input). The
       ready output keeps its cycle.
   * - invalidation snapshot and stale, +261.7 ps
     - The compare end fans out to 64 ``stale_set`` and 16 ``inv_close`` registers, and the window side stands
       77 um away beside the coalescer.
     - None needed. If it falls, a copy of the compare-end register for the window side.
   * - tracker completion tag decode, +162.4 ps
     - ``cpl_tag`` is the completion port register at the north pins, and the beat's 64-way map read decodes it
       70 um away and fans the select out over the maps.
     - None needed. If it falls, a second port register of the completion tag beside the maps.
   * - tag table free tag, +140.0 ps
     - The allocated tag's 6-bit decode in front of the two-level encoder, logic depth within 23 um.
     - None needed. If it falls, a one-hot copy of the allocated tag (one register a tag, loaded with
       ``request_tag``), so that the encoder's exclusion needs no decode.
   * - tag table reissue tag, +172.2 ps
     - The builder's IDLE decode and the 64-way exclusion of the taken tag in front of the encoder.
     - None needed.
   * - invalidation match, tags +161.6 ps and windows +164.2 ps
     - Each broadcast copy bit drives 32 comparators (buffers of 17 and 33 loads), then the compare and its
       77-bit reduction take seven cells. The window copy stands 75 um from its match registers.
     - None needed. If the tags fall, groups of 16 tags a copy (four tag copies).
   * - tag table states, +265.0 ps
     - The grant path above into the state decode.
     - None needed.
   * - dispatcher tag select, +181.1 ps
     - The 64-term STALE select, then the abort into the issue and the upcoming register's enable.
     - None needed.

The committed trial placement
-----------------------------

The trial's second outline (c43bfdb, a 160.92 um core) was read with the same report (acb6d42), on the
level's ``3_place.odb`` as ``make path-classes-placed LEVEL=dumai_ats_64tags`` builds it (c43bfdb column above).
No class fails. Every per-tag class keeps at least +130.3 ps (the free-tag encoder), and the worst path of the
whole design is again the register block's event counters (+90.4 ps), as on release 2.1. The reset path of the
first outline came out at +69.8 ps after the global route (Trial floorplan and placement at 64 tags), since the
reconciler's clear term was placed nearer the south edge, so its fix still stands: the path rests on where one
gate lands.

Against release 2.1's placement the largest per-tag losses are those of the causes above: the allocated tag's
decode (-72.8 ps) and the per-tag gates (-63.1 ps), the page-map read (-46.3 ps) and the tag states through the
grant (-45.7 ps). ``reg_clk`` to ``clk`` lost 117.0 ps and keeps +201.3 ps, on the register domain's reset copy
into the coalescer's ``cache_miss_ready[0]``, a port register on the south edge. The planned fixes are those of
the table.

Open points:

- The placement figures are with ideal clocks. In release 2.1 the ``ctl_inv_valid`` input lost 97.6 ps from
  placement to the final layout and the free-tag encoder 33.0 ps. At 64 tags the input starts 37.6 ps lower, so
  the same loss would leave it near +30 ps. Only the trial's routed layout can tell.
- The cache inputs and outputs lost 124 and 147 ps against release 2.1's placement, though neither is a per-tag
  class. ``cache_inv_ready`` reaches ``range_taken`` at the reconciler 120 um from its pin, and the output buffer
  of ``cache_inv_valid`` hangs behind the buffers of the register's internal loads, 55 um north of the pin.
- The d526def column comes from the trial's first floorplan, before it was committed, and holds for that
  database only.

Full pass of release 3.0
------------------------

The report has one class more since then: the core reset into the reconciler's ``cache_inv_valid`` register
(from ``rst_n`` to that register's data pin), whose slack rests on where the clear term that it shares with the
north port registers is placed. It gave +121.5 ps on the 64-tag placement of commit b403332, timed with ideal
clocks.

``make path-classes`` ran on both levels' final layouts in the record runs of release 3.0 (48 tags at commit
f45727b, the layout of release 2.1; 64 tags at commit e3ca229, the level's signed-off layout), with the parasitics
of each level's whole sign-off run:

====================================== ========== ========== ========== ==========
class                                  48 tags,   48 tags,   64 tags,   64 tags,
                                       SS         FF         SS         FF
====================================== ========== ========== ========== ==========
tag table free tag                     +78.6      +67.4      +211.6     +54.4
tag table reissue tag                  +155.1     +58.1      +143.8     +58.7
allocated tag decode                   +219.9     +86.5      +218.6     +90.6
per-tag clock-gate enables             +219.9     +104.3     +218.6     +112.0
tag table DONE queue and states        +171.3     +42.6      +165.8     +38.1
tag table DONE queue                   +163.6     +43.5      +165.8     +41.6
tag table states                       +267.4     +33.1      +202.5     +31.3
invalidation match                     +148.8     +43.3      +136.8     +39.2
invalidation match, tags               +167.5     +43.3      +136.8     +39.2
invalidation match, windows            +148.8     +64.5      +146.5     +57.9
invalidation snapshot and stale        +353.9     +31.9      +300.8     +29.7
tracker page-map read                  +156.7     +48.8      +144.7     +50.5
tracker completion tag decode          +157.3     +30.9      +192.8     +28.2
dispatcher tag select                  +203.1     +91.0      +170.2     +68.7
register-block event counters          +85.6      +34.2      +104.1     +31.8
``reg_clk`` to ``clk``, age limit      +635.9     +19.0      +557.3     +55.4
``reg_clk`` to ``clk``, other          +332.2     +19.0      +271.2     +48.2
``clk`` to ``reg_clk``                 +220.5     +45.6      +299.9     +35.2
tracker address-error count            +166.6     +100.7     +194.4     +90.9
coalescer open-window count            +144.9     +89.5      +156.9     +58.6
slot clock-gate enables                +167.4     +68.0      +141.4     +68.3
``ctl_inv_valid`` input                +68.7      +31.8      +59.1      +39.6
core reset into ``cache_inv_valid``    +87.5      +94.3      +51.9      +120.0
controller inputs                      +68.7      +22.5      +46.6      +24.9
controller outputs                     +160.4     +30.0      +144.8     +29.0
cache inputs                           +233.7     +22.8      +160.2     +19.6
cache outputs                          +179.2     +30.7      +203.1     +25.9
AXI4-Lite ports                        +756.8     +12.8      +740.8     +15.7
whole design                           +60.9      +11.2      +34.6      +14.3
====================================== ========== ========== ========== ==========

Slacks are in ps, setup at SS and hold at FF, in ``func`` mode. The 48-tag columns equal the release 2.1 final
columns above, since the layout is the same, and the reset class reads +87.5 ps there.

At 64 tags no class fails, so the RTL fixes planned at the causes above were not made (design specification,
Release 3.0). The per-tag classes keep at least +136.8 ps of setup, the invalidation match through its 64 tag
comparators being the thinnest, and the free-tag encoder, the thinnest per-tag class at 48 tags, keeps +211.6 ps.
The thinnest classes are the whole design (+34.6 ps, the scan input into its chain's first flop that the full-pass
record describes), the controller inputs (+46.6 ps), the core reset into ``cache_inv_valid`` (+51.9 ps) and
``ctl_inv_valid`` into the ``held`` count (+59.1 ps). The reset class lost 35.6 ps against 48 tags. Its worst path
runs from the pin's input buffer through two inverters to the shared clear gate (``_4040_``, an AND2), a repair
buffer and the register's own gate, and carries three hold buffers (117 ps of the 349 ps from the pin). We did not
place its stages on the layout at this pass. Its fix stays planned: a registered reset copy of its own for that
register. The report reads the whole design 0.1 ps
above the sign-off command's +34.5 ps.
