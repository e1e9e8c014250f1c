First synthesis and the tag count
=================================

The first synthesis of the whole RTL (slow corner, LVT default, registers kept, clock gates kept) came out well
above the plan's 48,000 cells. We synthesized it at both ends of the accepted tag range with ``make synth`` and
read the cell report by unit (buffers and ties aside).

============================ ============ ============
unit                         64 tags      48 tags
============================ ============ ============
coalescer                    21,956       21,569
invalidation reconciler      22,313       17,089
fragment tracker             7,423        5,850
tag table                    5,191        3,751
request builder              4,317        4,198
dispatcher                   4,243        3,593
register block               2,482        2,337
top (port registers)         2,728        2,648
memory wrappers              about 300    about 300
total                        71,146       61,349
registers                    25,629       23,277
============================ ============ ============

The 64-tag figures are from commit 6b952f0, the 48-tag figures from the commit that sets the parameter. The
totals are those of the synthesis report by unit. The sign-off command counts the same 48-tag netlist as 61,479
cells (``synth_cells``), or 61,339 with buffers and ties aside (``logic_cells``).

``NUM_TAGS`` is set to 48, the value nearest 50,000 cells. The design stays about 11,000 cells above the target.
The causes are state that the plan's estimate left out and that the function needs:

- the coalescer holds 16 windows of 8 pages with 4 waiters each in flops (6,656 flops of waiter records alone),
  and the request builder's queue holds four whole closed windows (about 2,000 flops),
- the fragment tracker keeps a page-to-entry map for every tag, which large-page completions need,
- the reconciler's per-tag compare covers function, PASID and a 49-bit page group, masked by the range size.

Nothing was padded or cut. The bench's workload run at 48 tags gives 419.2 translations per 1,000 cycles, 8.73
per tag against the goal of 7.8, and the latency run gives 7 cycles (sign-off's bench check, ``--only
design,bench``).
