Cells of the freeze fix at synthesis
====================================

The first synthesis at 64 tags put 2,369 fewer cells on commit 3ce909f than on its parent at 64 tags, and 179
fewer at 48, although the fix only adds logic: 20 registers, a second clock gate for the wake sources and a few
gates. We traced the figure. Synthesis merged or removed no structure. Every register of 3ce909f^ is in the
netlist of 3ce909f (98 of them under new names), and both netlists are proved equal to their own RTL. The 2,369
cells come from the netlist of 3ce909f^ at 64 tags, an outlier among the netlists that synthesis draws for that
RTL: four other gate orders of the same RTL give 2,016 to 2,188 cells fewer. At 48 tags neither run drew that
form, so the two counts differ by no more than the usual spread.

How the reruns were made
------------------------

We checked out 3ce909f^ and 3ce909f, set ``NUM_TAGS`` to 64 in ``rtl/dumai_ats.sv`` of each copy (the tree has no
``DUMAI_ATS_TAGS`` yet) and ran ``make synth`` and ``make equiv``. The cell report by unit (buffers and ties aside)
then gives exactly the figures of the first synthesis at 64 tags. These figures come from each commit's own
synthesis settings, with ``clk`` at 1,111 ps and the full adder allowed, and not from those of release 2.1. With
the synthesis script, flow settings and constraints of main over the same RTL (the define of 86e7d2e applied,
``make synth LEVEL=dumai_ats_64tags``), the fix changes the count by a few tens of cells:

==================================== ============ ============ ========= ============ ============ =========
settings                             3ce909f^,    3ce909f,     change    3ce909f^,    3ce909f,     change
                                     64 tags      64 tags                48 tags      48 tags
==================================== ============ ============ ========= ============ ============ =========
each commit's own (1,111 ps, adders) 70,971       68,602       -2,369    61,349       61,170       -179
main's (dde0756), as release 2.1's   68,915       68,949       +34       61,236       61,225       -11
==================================== ============ ============ ========= ============ ============ =========

Main itself gives 69,058 cells at 64 tags and 61,415 at 48 with the same copy, as the first synthesis at 64 tags
records. The synthesis ran on one thread in these copies, and the equivalence check on three. The first row of
the table matches the record, which ran on eight threads.

What the netlist gains
----------------------

Registers are kept by name, so the netlists can be compared register by register. The only differences are those
of the RTL change, at both tag counts:

========================= =============================== ======================== ================================
unit                      group                           3ce909f^                 3ce909f
========================= =============================== ======================== ================================
invalidation reconciler   ``range_taken[3:0]``            none                     4 flops
invalidation reconciler   ``window_was_open[15:0]``       none                     16 flops
dispatcher                wake sources and errors         ``cache_wake_source``,   ``wake_source``, ``wake_error``
                                                          ``cache_wake_error``     (98 flops)
                                                          (98 flops)
dispatcher                source clock gate               ``u_source_gate``        ``g_wake_port[0]`` and ``[1]``,
                                                                                   one ``u_source_gate`` each
========================= =============================== ======================== ================================

The 98 flops of the wake sources and errors only change their names. All other registers stand in both netlists
under the same names, so the whole difference lies in the logic between them.

Where the cells go
------------------

The report by unit, with each commit's own settings:

============================ ========== ========== ======== ========== ========== ========
unit                         3ce909f^,  3ce909f,   change   3ce909f^,  3ce909f,   change
                             64 tags    64 tags             48 tags    48 tags
============================ ========== ========== ======== ========== ========== ========
coalescer                    21,956     21,522     -434     21,569     21,508     -61
invalidation reconciler      22,313     21,422     -891     17,089     17,072     -17
fragment tracker             7,423      7,296      -127     5,850      5,861      +11
tag table                    5,191      4,828      -363     3,751      3,709      -42
request builder              4,317      4,207      -110     4,198      4,194      -4
dispatcher                   4,243      3,982      -261     3,593      3,578      -15
register block               2,482      2,322      -160     2,337      2,305      -32
top (port registers)         2,728      2,696      -32      2,648      2,626      -22
memory wrappers and macros   318        327        +9       314        317        +3
total by unit                70,971     68,602     -2,369   61,349     61,170     -179
registers                    25,629     25,649     +20      23,277     23,297     +20
============================ ========== ========== ======== ========== ========== ========

The cells fall in every unit, also in the register block and the tag table, whose RTL and inputs the fix leaves
alone. By cell type (every cell of the netlist, buffers and ties included), with a second draw of 3ce909f^ beside
the first:

============ ============ ============ ============ ============ ============
cell         3ce909f^,    3ce909f^,    3ce909f,     3ce909f^,    3ce909f,
             64, seed 0   64, seed 1   64, seed 0   48, seed 0   48, seed 0
============ ============ ============ ============ ============ ============
INVx1        14,370       12,467       12,200       10,838       10,629
OA332x1      5,232        3,570        3,354        3,709        3,643
OA222x2      0            1,600        1,610        964          1,058
AO221x1      3,196        2,888        1,422        1,121        1,122
OA331x1      2,036        1,831        758          582          590
AO33x2       523          480          2,079        1,424        1,383
AO331x1      136          190          1,413        1,167        1,150
XOR2x2       717          777          113          67           78
XNOR2x2      1,117        1,071        1,753        1,377        1,378
registers    25,629       25,629       25,649       23,277       23,297
clock gates  754          754          755          706          707
all cells    71,146       69,112       68,766       61,489       61,318
============ ============ ============ ============ ============ ============

The seed sets the order in which synthesis takes the gates, and seed 0 is the project's default. The 3ce909f^
draw at 64 tags and seed 0 differs from the other netlists in two forms:

- Its multiplexers are built as OA332x1 with an inverter wherever the other draws use OA222x2 (none of 1,600). This
  covers the coalescer's window and page selects, the dispatcher, the tracker and the request builder.
- In the reconciler's tag compare (``u_invalidation_reconciler.u_compare``, the ``tag_hit`` terms of function, PASID
  and the 49-bit page group against the broadcast copies), the reduction trees of AND5x1, OR4x1 and OR5x1 cells
  carry an inverter between levels. The compare holds 951 inverters driven by logic, against 168 in the seed 1
  draw of the same RTL and 128 in the netlist of 3ce909f. The inverters on the range copies' outputs are the same
  in all three (3,125 to 3,127 on ``g_range[*].row_group``).

Seed 1 of 3ce909f^ already has 2,034 fewer cells than seed 0 (all cells, buffers included), with the same
signature: INVx1 -1,903, OA332x1 -1,662, OA222x2 +1,600, and -891 in the reconciler. The compare also takes AO221x1
and OA331x1 with XOR2x2 at 64 tags before the fix, and AO33x2 and AO331x1 with XNOR2x2 after it, but that form
costs only about 100 cells (11,187 against 11,087 cells in the compare).

Synthesis lands in one form or the other, with nothing between. The costly form (no OA222x2, 840 to 1,090
inverters driven by logic in the compare) came out in exactly three of the 37 netlists that we read this way:
3ce909f^ at seed 0, and 3ce909f^ with the dispatcher's part or the ``window_was_open`` part of the fix alone
(below), all at 64 tags with each commit's own settings and about 71,000 cells. The other 34 (every other seed,
both tag counts, both settings, the copies below and main at dde0756) hold 635 to 2,517 OA222x2 and 100 to 303
such inverters in the compare. The edits below that keep the function repeat the cell types of 3ce909f^ exactly
and are not counted.

Draws
-----

Cells by unit for five seeds of each RTL with each commit's own settings, and four with release 2.1's:

================================= ========= ========= ========= ========= =========
RTL, settings, tags               seed 0    seed 1    seed 2    seed 3    seed 4
================================= ========= ========= ========= ========= =========
3ce909f^, own, 64                 70,971    68,955    68,783    68,881    68,954
3ce909f, own, 64                  68,602    68,999    68,993    68,957    68,968
3ce909f^, own, 48                 61,349    61,297    61,331    61,343    61,231
3ce909f, own, 48                  61,170    61,475    61,261    61,298    61,343
3ce909f^, release 2.1's, 64       68,915    68,941    68,997    68,887    not run
3ce909f, release 2.1's, 64        68,949    68,907    68,984    68,710    not run
================================= ========= ========= ========= ========= =========

Without the first draw of 3ce909f^, both RTLs give 68,600 to 69,000 cells at 64 tags, with means of 68,893 over the
four other draws of 3ce909f^ and 68,904 over the five of 3ce909f. At 48 tags all ten draws lie between 61,170 and
61,475, and the fix moves the count by -179 to +178 from seed to seed.

A draw follows the function of the RTL, not its text. Three edits that keep the function (a renamed wire, a
renamed register group, operands of the done pulse in another order) each gave exactly 70,971 at 64 tags and
61,349 at 48. Each part of the fix taken alone (seed 0, 64 tags) gave a different count:

===================================================== ============ ===========
RTL at 64 tags, own settings                          cells        change
===================================================== ============ ===========
3ce909f^                                              70,971
with the dispatcher's per-port source gates only      71,294       +323
with ``range_taken`` only                             68,910       -2,061
with ``window_was_open`` only                         70,840       -131
3ce909f                                               68,602       -2,369
3ce909f with the three new conditions put back        68,740       -2,231
===================================================== ============ ===========

The last row has the function of 3ce909f^ (proved below) and still lands 2,231 cells lower, at 61,218 at 48 tags.

Why 64 tags and not 48
----------------------

The tag count plays no part beyond the size of what a form is repeated over. The compare holds 64 copies of its
77 key bits at 64 tags against 48 at 48, and the multiplexer form spreads over the whole design. The difference
between 2,369 and 179 comes from which draw each run made: at 64 tags the run before the fix drew both costly
forms, and at 48 tags neither run did (OA222x2 is present and the compare holds about 110 inverters driven by logic
in both). The 179 cells lie within the spread of the 48-tag draws.

Equivalence
-----------

``make equiv`` proves a synthesized netlist against its own RTL, so each side of a change is proved apart and no
run compares two commits. Every run below passed:

================================================ ============ =============================================
netlist                                          cells        reference RTL
================================================ ============ =============================================
3ce909f^, 64 tags, own settings                  70,971       3ce909f^ at 64 tags
3ce909f, 64 tags, own settings                   68,602       3ce909f at 64 tags
3ce909f^, 48 tags, own settings                  61,349       3ce909f^ at 48 tags
3ce909f, 48 tags, own settings                   61,170       3ce909f at 48 tags
main at dde0756, ``LEVEL=dumai_ats_64tags``      69,058       main at 64 tags
main at dde0756, ``dumai_ats``                   61,415       main at 48 tags
================================================ ============ =============================================

Neither netlist therefore lost or gained a function against its RTL. The state after the fix is covered on main by
``make equiv LEVEL=dumai_ats_64tags`` and ``make equiv``, which hold the later changes too. ``make equiv`` and
``make equiv-place`` also passed at both levels on the trial at 64 tags (Trial floorplan and placement at 64 tags),
and ``make signoff`` at 3ce909f passed at 48 tags (Sign-off after the change at freeze).

The fix changes behaviour, so 3ce909f cannot be proved equal to its parent. We proved instead that it changes
nothing else. In a copy of 3ce909f we put the three new conditions back to their old values: the done pulse
without ``range_taken[s]``, ``inv_close`` without ``window_was_open``, and each port's source gate enabled by
either port's wake. That copy was synthesized with each commit's own settings and its netlist was proved with
``tools/equiv.tcl`` against the RTL of 3ce909f^ at 64 and at 48 tags, and against its own RTL by ``make equiv``.
All four proofs passed. The same check of the netlist of 3ce909f against the RTL of 3ce909f^ failed at both tag
counts, as it must: 98 points differ (those listed are the dispatcher's wake sources), and the counterexample
reaches ``ctl_ic_header`` after 30 or 31 cycles.

The proof covers this much: with its three conditions held at their old values, the RTL of 3ce909f behaves as its
parent at every output and macro pin, at both tag counts, so the fix acts through those conditions alone. It
does not cover the following:

- It says nothing about whether the new behaviour is right. The bench checks it (Sign-off after the change at
  freeze).
- The checker compares a cell netlist against RTL, so the two RTLs are linked through the netlist of the copy and
  not compared directly.
- It ran with the settings of ``tools/equiv.tcl``: registers free, values that the RTL leaves open as don't care,
  and no check for glitches on clocks and resets, which includes the two new source gates.
- It was not run with release 2.1's settings or on the later RTL of main.

What was not run
----------------

- No layout. Every count is from synthesis.
- Five draws per RTL with each commit's own settings, four at 64 tags with release 2.1's and one at 48 tags with
  release 2.1's. How often the costly form comes up is not known from so few draws, and what in synthesis picks
  it was not traced.
- We did not synthesize 6b952f0 again. The first synthesis at 64 tags gives it the same 70,971 cells, unit by unit,
  as 3ce909f^, so the growth from 48 to 64 tags taken from it probably holds the same draw. This was not traced.
- The reruns of the later commits in the first synthesis at 64 tags (45f120e, 504c7b2) were not repeated. They too
  can hold changes of settings beside those of the RTL.
