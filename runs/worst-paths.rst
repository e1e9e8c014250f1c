Worst paths of the final layout
===============================

We timed the final layout in ``func`` mode with ``make worst-paths``, first on the layout of 3ce909f rebuilt from
a later main, and again in the release run of 1.0, whose layout is byte-identical. Both gave the same report, line
for line, and the figures below are the release's. It runs ``scripts/report_worst_paths.tcl`` once for each corner, setup at the slow corner and
hold at the fast one, and writes ``build/dumai_ats/reports/worst_paths_slow.txt`` and ``worst_paths_fast.txt``.
Each session reads the final database, the flow constraints followed by the ``func`` file (``scan_en`` at 0) with
propagated clocks, and that corner's parasitics from the whole sign-off run on the same layout. The script takes those
parasitics only because that run read the same final DEF (sha256 314a603c), and it stops if a driver with a load
has none. Each session took about 6 s, and the target with its failure case 12 s.

Agreement with sign-off
-----------------------

The report reproduces the sign-off figures on register paths and both clock trees, comes within 3 ps on input
paths and differs on output paths. A trial session on the router's own extraction of the same layout gave
+18.5 ps setup and +8.8 ps hold, which is why the report reads sign-off's parasitics.

=================================== ============== ============================
figure                              this report    release sign-off run
=================================== ============== ============================
setup slack, func, SS               +26.6 ps       +26.6 ps
hold slack, func, FF                +7.8 ps        +7.7 ps
``clk`` insertion mean, skew, SS    293.6, 24.6 ps 293.6, 24.7 ps
``reg_clk`` insertion mean, SS      307.6 ps       307.6 ps
port register skew, SS and FF       10.5, 7.8 ps   10.5, 7.8 ps
worst controller input, setup, SS   +120.5 ps      +123.4 ps
worst controller output, setup, SS  +152.8 ps      +187.7 ps
worst cache output, setup, SS       +131.9 ps      +166.6 ps
worst cache output, hold, FF        +32.8 ps       +49.9 ps
worst scan output, hold, FF         +10.6 ps       +33.2 ps
=================================== ============== ============================

Output ports do not agree. The port budgets count from a reference register that the constraints pick at the
tree's mean arrival. The router's timer takes that register's early clock arrival for an output's setup check and
its late arrival for hold, with reconvergence credit, as for a capturing register. Sign-off's timer takes the late
arrival for setup and the early one for hold. We traced one output at each corner (``ctl_tr_header[78]`` at SS,
``scan_out[0]`` at FF). Over the four interfaces the report's output slacks are lower than sign-off's by 8 to
46 ps at SS and by 5 to 23 ps at FF. The two timers also pick different reference registers, and input slacks
differ by up to 3 ps. Sign-off judges, so the output figures below are lower bounds.

Setup at the slow corner
------------------------

.. code-block:: text

     #  slack ps  start unit                end unit                  logic buf/inv  data ps  wire%  cell% clock ps  macro
     1      26.6  u_register_block          u_register_block             26       3   1000.3      1     99    -15.4  -
       from u_register_block.counter[64]$_SDFF_PP0_/QN
       to   u_register_block.counter[95]$_SDFF_PP0_/D
    ...
    slack ps endpoints logic buf/inv  data ps  wire%  start unit                group
        81.6         5     9       6    930.8      1  u_fragment_tracker        u_fragment_tracker.count_address_error[*]
       106.8        10     9       5    875.7      2  u_coalescer               u_coalescer.open_windows[*]
       131.1        96     7       4    875.7      2  u_invalidation_reconciler u_invalidation_reconciler.u_compare.tag_match[*]

- All ten worst endpoints (+26.6 to +62.3 ps) are bits of the register block's event counters. Their paths hold
  23 to 29 logic cells and 960 to 1,000 ps of cell delay, with 1% of wire. The carry into the upper bits runs
  through 14 OR gates in series, although the RTL writes it as a prefix tree. A mapping that keeps the tree
  would move these paths, and an ECO could swap the chain's cells to SLVT (2.8% of the instances are SLVT, of
  25% allowed).
- Behind the counters come the tracker's address-error count (+81.6 ps), the coalescer's open-window count
  (+106.8 ps), the enables of its 512 slot clock gates (+111.6 ps) and the tag table's free tag (+113.4 ps). These
  set the next speed grade once the counters are mended.
- The invalidation compare's second stage, the tag and window match registers, has +131.1 and +136.4 ps. Its
  paths carry 7 or 8 logic cells and 3 or 4 buffers from the broadcast copies, with 2% of wire. More copies of the
  broadcast registers would take out the fan-out buffers.
- The dispatch read is no limit. The fragment store's reads reach the dispatcher with +700 to +760 ps (an
  estimate, on the macros' typical-only view), and the banks' clocks arrive 27 to 68 ps ahead of the registers'
  mean. The dispatcher's worst paths are its read request (+144.6 ps) and the queue from the tag table
  (+133.4 ps). Writes and addresses into the banks have +418 ps or more.
- The controller inputs are limited by ``ctl_inv_valid`` (+120.5 ps), which reaches the reconciler's count of
  held requests through six cells of an adder. The interface specification, Ports, names only its two gates to
  the ``ctl_inv_ready`` register. The worst cache output is ``cache_inv_valid`` (+131.9 ps, sign-off +166.6 ps),
  whose path from the reconciler to the south edge is 463 ps through six buffers.

Hold at the fast corner
-----------------------

.. code-block:: text

     #  slack ps  start unit                end unit                  logic buf/inv  data ps  wire%  cell% clock ps  macro
     1       7.8  port reset                top                           0       2     41.3     15     85        -  -
     2       8.9  u_invalidation_reconciler u_invalidation_reconciler     0       0     40.0      1     99    -39.1  -
     3       9.1  port register             u_register_block              0       3     40.4      1     99        -  -
     4       9.2  u_request_builder         u_request_builder             0       0     38.7      0    100    -39.0  -
     5       9.3  port register             u_register_block              0       3     40.6      1     99        -  -

- Hold is set by the final repair, which stopped just above zero everywhere. The twenty worst register groups
  lie between +7.8 and +11.8 ps, and all but one carry no logic. Under 20 ps there are 490 endpoints in the
  coalescer, 226 in the reconciler and 194 in the request builder.
- The inputs (``reg_rst_n``, the AXI4-Lite address, data and strobe) have a minimum delay of 0, and their paths
  are two or three buffers, about 41 ps.
- Most of the rest are scan chain hops between clock gate branches, which ``func`` times too. A count in a session
  of the same timing found 904 scan inputs among the 1,096 endpoints under 20 ps. The capture clock takes 39 ps of
  the slack on such a hop (derates included), so a larger hold margin in the final repair, or chains kept within
  one gated branch, would move them.
- Writes into the macros have +14.4 ps (waiter store) to +38.9 ps (fragment store), an estimate. Outputs have
  +32.8 ps (cache), +37.3 ps (controller) and +10.6 ps (scan) in the router's reading, +49.9, +59.3 and +33.2 ps
  at sign-off.

Clock trees and port registers
------------------------------

Insertion delay is taken at the registers' clock pins, midway between the early and the late arrival, without
the ten macros and the clock gates.

=========== ======= ======== ======== ======== ======== ======== ======== ======== ========
clock       sinks   SS min   SS mean  SS max   SS skew  FF min   FF mean  FF max   FF skew
=========== ======= ======== ======== ======== ======== ======== ======== ======== ========
``clk``     23,153  280.3 ps 293.6 ps 304.9 ps 24.6 ps  166.8 ps 179.2 ps 188.4 ps 21.6 ps
``reg_clk`` 144     306.0 ps 307.6 ps 308.3 ps 2.3 ps   179.2 ps 180.8 ps 181.4 ps 2.2 ps
=========== ======= ======== ======== ======== ======== ======== ======== ======== ========

``reg_clk`` runs 14.0 ps behind ``clk`` at SS and 1.6 ps at FF. The fragment store's banks are clocked at 225 to
267 ps at SS, the waiter store's and the context's at 301 to 314 ps.

============== =========== ========= ============= ============= =============== =================
interface      clock       registers from mean, SS from mean, FF farthest (pin)  beyond 20 um
============== =========== ========= ============= ============= =============== =================
controller     ``clk``     634       6.7 ps        7.6 ps        92 um           147
cache          ``clk``     658       10.5 ps       6.1 ps        105 um          172
AXI4-Lite      ``reg_clk`` 82        0.8 ps        1.1 ps        55 um           1
resets         ``clk``     27        6.9 ps        7.8 ps        188 um          27
scan           ``clk``     30        7.9 ps        5.4 ps        151 um          26
============== =========== ========= ============= ============= =============== =================

Every port register lies within 10.5 ps of its tree's mean, against 55 ps allowed, so the tree leaves the port
budgets whole. The distance is another matter. The specification's Port budgets section allows for a wire of
about 20 um from pin to register, and a quarter of the controller and cache registers lie farther (Manhattan,
pin centre to cell centre). The slacks still meet, but register placement at the edges is the first lever if a
budget is cut.

What was run and what was not
-----------------------------

``make test-worst-paths`` gives the script a run folder without parasitics and passes only because it exits 1 with
a verdict. By hand, a copy of the run's report with another DEF checksum, and the slow SPEF cut after half its nets,
were refused as well:

.. code-block:: text

   report_worst_paths: FAIL no file build/checks/cases/worst_paths_no_spef/parasitics/SS.spef
   report_worst_paths: FAIL .../stale/parasitics/SS.spef belongs to another layout: the sign-off run read
   build/dumai_ats/6_final.def with checksum 00000000...00000000, now 314a603c...
   report_worst_paths: FAIL 54403 loaded drivers have no parasitics in .../truncated/parasitics/SS.spef, such as hold10000/Y

- Not run: ``shift`` mode, the typical corner, hold at SS and setup at FF (each session reports its own corner's
  check only), and a fresh extraction. The report needs a whole sign-off run on the current layout.
- Not settled: which reading of the port reference clock is right. Sign-off's figures stand.
- Not exercised: the failure of an empty section, which no case produces.
- Every figure on a path through a macro is an estimate, since both macros have typical timing views only.
