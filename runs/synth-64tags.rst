First synthesis at 64 tags
==========================

The level ``dumai_ats_64tags`` is the RTL of release 2.1 with ``DUMAI_ATS_TAGS`` at 64. We synthesized both levels
with ``make synth`` and ``make synth LEVEL=dumai_ats_64tags`` at commit f7b003d, with the synthesis settings of
release 2.1 (slow corner, LVT default, registers kept, clock gates kept, no cell with an arc between outputs), and
read the cell report by unit, buffers and ties aside. The 48-tag netlist is byte-equal to release 2.1's, so the
define changed nothing there.

================================ ============== ============== ============== ==============
unit                             6b952f0,       f7b003d,       f7b003d,       64 less 48
                                 64 tags        64 tags        48 tags        tags
================================ ============== ============== ============== ==============
coalescer                        21,956         21,537         21,435         +102
invalidation reconciler          22,313         21,463         17,230         +4,233
fragment tracker                 7,423          7,195          5,738          +1,457
tag table                        5,191          5,011          3,781          +1,230
request builder                  4,317          4,418          4,354          +64
dispatcher                       4,243          4,099          3,610          +489
register block                   2,482          2,323          2,328          -5
top (port registers)             2,728          2,793          2,712          +81
memory wrappers and macros       318            219            227            -8
total by unit                    70,971         69,058         61,415         +7,643
registers                        25,629         25,668         23,316         +2,352
sign-off cell count              71,146         69,184         61,548         +7,636
synthesis area estimate          15,363.8 um2   15,300.0 um2   14,068.4 um2   +8.8%
standard cells of that area      12,153.3 um2   12,089.5 um2   10,857.9 um2   +11.3%
================================ ============== ============== ============== ==============

The sign-off count is that of the size check (``signoff run ... --only size`` on each level), which takes buffers
and ties in and leaves the ten macros out. The area is the synthesis estimate of the slow corner, and it includes
the ten macros at their Liberty area of 3,210.5 um2 (eight times 343.985 and twice 229.324 um2).

Against 6b952f0
---------------

The plan expected about 71,400 cells at 64 tags, from 6b952f0's 71,146 and the changes since. The count is
1,962 lower. To find where, we synthesized each later commit that changed the RTL with the tag count set to 64
in a scratch copy. The 7e36eb0 and 3ce909f rows reproduce only with each commit's own synthesis settings
(``clk`` at 1,111 ps, full adders allowed), not with the settings above as first written here; the freeze-fix-cells
record gives the reruns with both:

=========== ======================================================= ============ ============
commit      change                                                  64 tags      48 tags
=========== ======================================================= ============ ============
7e36eb0     RTL freeze (fill entries in registers of their own)     70,971       61,349
3ce909f     wake data held per port, early done ignored, window     68,602       61,170
            open during a compare kept open
45f120e     release 1.1 made the source                             68,671
504c7b2     ``clk``-domain copy of AGE_LIMIT                        68,979
3f70337     release 2.1 (no full or half adders)                    69,058       61,415
=========== ======================================================= ============ ============

Counts are by unit. 6b952f0 reproduces exactly with today's synthesis, so the tool did not change the figure.
The change of 3ce909f took 2,369 cells off at 64 tags against 179 at 48, most of it in the reconciler (-891),
the coalescer (-434), the tag table (-363) and the dispatcher (-261). The later changes added 456 cells at 64
tags, and these rows too may mix the RTL's changes with the settings'. The freeze-fix-cells record traces the
2,369 cells: no structure was merged, and the netlist before the fix at 64 tags is an outlier form of synthesis
(about 2,000 cells above four other seeds of the same RTL).

Planned size
------------

For 16 more tags the design grows by 7,636 cells (sign-off count) and 2,352 registers, mostly the reconciler's
range copies and compares (+4,233) and the tracker's owed bytes and page maps (+1,457). The standard-cell area
grows 11.3%, a little less than the count (12.4%), since most added cells are small compare and multiplexer
cells. With the macros in, the synthesis area grows 8.8%, the figure that the plan scaled. Nothing was padded or
cut. The derivative's outline is sized from the standard-cell growth (Trial floorplan and placement at 64 tags),
and the design specification gives 69,184 cells, 25,668 registers and 12,089.5 um2 of standard cells at synthesis
as its planned size.
The locked ceiling of 100,000 cells stays, so the size check has room to 150,000.
