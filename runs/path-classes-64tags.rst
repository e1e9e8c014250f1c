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

Release 2.1 figures
-------------------

We ran the report (commit acb6d42) on release 2.1's layout (final DEF sha256 43234e119e5d) as the Makefile's rules
run it, with ``LAYOUT_THREADS=2``. The final stage reads the parasitics of the sign-off record run on that layout,
and the placement stage reads ``3_place.odb`` with the placement estimate and ideal clocks. We did not run ``make
path-classes`` itself, because the flow's setup file changed after this layout was built and make would rebuild
every layout stage.

================================== =========== =========== ===========
class                              final, SS   final, FF   placed, SS
================================== =========== =========== ===========
tag table free tag                 +78.6       +67.4       +111.6
tag table reissue tag              +155.1      +58.1       +116.9
allocated tag decode               +219.9      +86.5       +340.4
per-tag clock-gate enables         +219.9      +104.3      +359.0
tag table DONE queue and states    +171.3      +42.6       +189.6
tag table DONE queue               +163.6      +43.5       +152.5
tag table states                   +267.4      +33.1       +263.5
invalidation match                 +148.8      +43.3       +127.3
invalidation match, tags           +167.5      +43.3       +148.0
invalidation match, windows        +148.8      +64.5       +127.3
invalidation snapshot and stale    +353.9      +31.9       +309.6
tracker page-map read              +156.7      +48.8       +191.5
tracker completion tag decode      +157.3      +30.9       +100.5
dispatcher tag select              +203.1      +91.0       +179.7
register-block event counters      +85.6       +34.2       +99.5
``reg_clk`` to ``clk``, age limit  +635.9      +19.0       +678.6
``reg_clk`` to ``clk``, other      +332.2      +19.0       +318.3
``clk`` to ``reg_clk``             +220.5      +45.6       +375.9
tracker address-error count        +166.6      +100.7      +174.2
coalescer open-window count        +144.9      +89.5       +145.7
slot clock-gate enables            +167.4      +68.0       +198.0
``ctl_inv_valid`` input            +68.7       +31.8       +166.3
controller inputs                  +68.7       +22.5       +153.4
controller outputs                 +160.4      +30.0       +166.5
cache inputs                       +233.7      +22.8       +333.3
cache outputs                      +179.2      +30.7       +320.9
AXI4-Lite ports                    +756.8      +12.8       +779.7
whole design                       +60.9       +11.2       +55.7
================================== =========== =========== ===========

Slacks are in ps, setup at SS and hold at FF, in ``func`` mode. The 17 classes that existed before give the same
slack, cell count, start and end as the unchanged script on the same layout at all three, and the final SS column
is the 2.1 column of the record of the output-arc change. The report reads the whole design 7.1 ps below
sign-off's +68.0 ps, as the first layouts at 1 GHz recorded, so its input paths are lower bounds.

At 48 tags the thinnest per-tag class on the final layout is still the free-tag encoder (+78.6 ps, from
``allocate`` through the allocation's decode into the encoder). At placement the thinnest is the completion
tag's decode (+100.5 ps, ``cpl_tag`` through the SENT check into ``step_present``), which the report did not
cover before. Every pattern of the report also names its registers in the 64-tag synthesized netlist (a session
on that netlist without wires, whose slacks mean nothing and are not recorded).
