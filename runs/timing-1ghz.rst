Release 2.0 at 1.0 ns: first layout and path classes
====================================================

Release 2.0 starts from the 1.1 function at ``clk`` 1.000 ns and ``reg_clk`` 2.000 ns, with the limits of the
1 GHz speed grade. Every layout here has scan flops, clock gates, 5% OCV and the clock uncertainties from the first
run, and is timed at SS 0.63 V 100 C for setup and FF for hold. The design specification's Release 2.0 section
gives the targets.

First run: the 1.1 RTL at 1.0 ns
--------------------------------

Commit 82be3ab (constraints and design file at 1 GHz, RTL unchanged), ``make final`` from an empty build folder
and then ``signoff run signoff/dumai_ats.toml --only slack,electrical``:

.. code-block:: text

   [FLOW-040] 61406 cells, 23300 of them registers, area 14063.1; the clock of 1000 ps is met with 0 ps to spare
   3_place   worst slack max -24.29   min -11.77   Design area 16762 um^2 54% utilization
   4_cts     worst slack max -48.31   min  10.00   Design area 17550 um^2 57% utilization
   5_route   worst slack max -30.83   min   5.41   3 gcell edges over the adjusted capacity, router DRC 0
   6_final   worst slack max -24.19   min  10.58
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1 setup_slack_ns=0.014797 hold_slack_ns=0.007133
   figures: period_ns=1 setup_slack_ns=0.051885 hold_slack_ns=0.01151

The flow's own figures are negative because its constraints leave ``scan_en`` free, so that shift paths get hold
repair, and its 500 ps input budget against a 1.0 ns clock is the worst path of the flow (all paths under
-18 ps at placement end on SE pins). Sign-off's ``func`` mode holds ``scan_en`` at 0, and ``shift`` runs at 10 ns.
The final layout had 56.9% utilization, SLVT on 5.5% of the instances (LVT 5.9%, RVT 88.6%), and the two trees'
mean arrivals 9.3 ps apart at SS (``make check-final``).

Path classes against the plan
-----------------------------

``make path-classes-placed`` and ``make path-classes`` (``scripts/report_path_classes.tcl``) give the worst path
of each class in ``func`` mode: at placement with ideal clocks, and on the final layout with the SS parasitics of
the sign-off run above and the clocks propagated. The plan's figures are the 1.1 slacks less the 111 ps of the
shorter period.

=================================== ============ ============ ============ ==========================================
class                               plan         placed       final, SS    worst path on the final layout
=================================== ============ ============ ============ ==========================================
register-block event counters       -84.4 ps     +106.2 ps    +89.1 ps     ``counter[256]`` to ``counter[286]``,
                                                                           21 cells
tag table DONE queue and states     -83.5 ps     +175.1 ps    +127.5 ps    ``fs_write_tag[5]`` to ``queue[100]``
``reg_clk`` to ``clk``, age limit   about -51 ps +197.8 ps    +148.3 ps    ``age_value[2]`` to ``limit_minus_one``
tracker address-error count         -29.4 ps     +203.1 ps    +167.7 ps    ``take_stored[1]`` to
                                                                           ``count_address_error[1]``
coalescer open-window count         -4.2 ps      +154.5 ps    +118.7 ps    ``window_open[5]`` to ``open_windows[3]``
slot clock-gate enables             +0.6 ps      +166.2 ps    +123.9 ps    ``window_open[3]`` to a slot gate
tag table free tag                  +2.4 ps      +44.0 ps     +67.0 ps     ``request_tag[0]`` to ``free_tag[0]``
``ctl_inv_valid`` input             +12.4 ps     +52.0 ps     +74.3 ps     to the reconciler's ``held[3]``
invalidation match                  +20.1 ps     +67.0 ps     +102.5 ps    ``copy_group`` to ``window_match``
controller inputs                   -            +49.6 ps     +72.8 ps     ``ctl_ic_ready`` to ``held[3]``
controller outputs                  -            +73.5 ps     +84.1 ps     ``tr_page[2]`` to ``ctl_tr_header[78]``
cache outputs                       +55.6 ps     +91.3 ps     +103.8 ps    ``cache_inv_data[85]``
whole design                        -            +44.0 ps     +50.1 ps     ``rst_n`` to ``ctl_tr_valid``
=================================== ============ ============ ============ ==========================================

Hold at FF on the same layout: +11.5 ps worst (sign-off), +33.8 ps on the ``clk`` to ``reg_clk`` transfers and
+31.2 ps on the age limit's ``reg_clk`` to ``clk`` transfer.

No class of the plan fails. The measured figures differ from the estimate for these reasons:

- The plan subtracted the 111 ps from slacks of netlists made for 1.111 ns. Synthesis and the layout's repair work
  to the clock that they are given, and synthesis stops once its estimate meets the clock (15 ps to spare at
  1.111 ns, 0 ps at 1.0 ns). At 1.0 ns the worst counter path has 21 cells. In release 1.0 at 1.111 ns it had
  26 logic cells and 3 buffers, with the carry through 14 ORs in series (``runs/worst-paths.rst``).
- The 1.1 grant into the DONE queue was built by the ECO on the gates of release 1.0, so its new logic sat in
  front of the 1.0 DONE chain (``runs/eco1.rst``). A full synthesis of the 1.1 RTL merges the two.
- The age limit's ``reg_clk`` to ``clk`` path depends on how close the two trees' arrivals are. The tree step
  balances their mean arrivals within 15 ps at SS, and the final layout had them 9.3 ps apart.
- The plan's cause of the address-error class is not on the measured path. It starts at the tracker's
  ``take_stored`` register and runs through the pair step's coverage of the first entry and the two-bit add, and
  never touches the check of address bits 63:52.

The sign-off figure of the worst path (+51.9 ps) and the report's (+50.1 ps) differ by 1.8 ps; see the third
run.

Fixes
-----

The plan gives the 155 um2 of room in the outline (review R19) only to classes that fail, and classes that pass
get flavour swaps and placement. Utilization after routing was already 56.9% of the 56% plus or minus 1 that the
floorplan check holds. So the counters, the DONE queue, the address-error count and the open-window count keep
their 1.1 RTL.

The one RTL change is the ``clk``-domain copy of AGE_LIMIT (review R20), commit 504c7b2: 16 registers behind
their own clock gate, loaded in the ``clk`` cycle before a ``reg_clk`` edge. It takes the ``reg_clk`` to ``clk``
transfer off the window age compare, so that this class no longer rests on the balance of the two trees, and a
new limit applies at B+1, inside the interface specification's bound. Synthesis: 61,406 to 61,496 cells, 23,300
to 23,316 registers, 14,063.1 to 14,075.0 um2 (+11.9 um2). The age class's synthesis estimate went from
+175.3 ps to +770.3 ps. The RTL is now the port-trace reference itself, so ``make port-trace`` passes on every
run (12 runs, 147,520 cycles, 1,703 port bits).

Second run: the AGE_LIMIT copy
------------------------------

Commit 504c7b2, the same flow, then the sign-off command with every layout group (``--only`` without bench,
coverage, mutants, gatesim, faults and record; 37 minutes at ``-j 4``):

.. code-block:: text

   [FLOW-040] 61496 cells, 23316 of them registers, area 14075.0; the clock of 1000 ps is met with 5 ps to spare
   6_final   worst slack max 3.53   min 0.63
   FAIL  slack   30 of 36 items passed
         fail hold/func/FF: -0.003632 ns (at least 0), cache_miss_data[55] to u_coalescer.capture_data[55]$_DFF_P_/D;
         1 of 47969 endpoints miss
   ERROR goals   5 of 7 items passed (the bench's figures were not measured in this run)
   figures: power_mw=61.02 setup_slack_ns=0.04503 hold_slack_ns=-0.003632
   SIGNOFF FAIL dumai_ats (not signed off): 22 passed; failed: slack, goals

Every other group passed: lock, design, size, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, equiv, rtl, corners, parasitics, electrical, clocks, sdc, constrained and exceptions. The one hold miss
is a cache input straight into a capture register. The faults check on the same commit caught 5 of 5, and the
port traces were equal in all twelve runs.

This layout still had a quarter of the port registers far from their pins: the floorplan check's new item found
418 of 1,283 over 20 um, the worst 145.0 um away (``cache_inv_valid``).

Third run: port registers at their pins, ``scan_en`` held in setup work
-----------------------------------------------------------------------

Two flow changes, both in the placement and repair scripts:

- Each port register of the controller and cache interfaces is put in the free site nearest its pin before the
  first placement, at most half filling the rows within 20 um of the edge, and held there through both global
  placements (commit 7039ece). Packed after the first placement instead, the registers left their logic behind and
  the controller input paths came out 15 to 25 ps slower on each of four placement seeds.
- The flow's constraints leave ``scan_en`` free, so that shift paths get hold repair, but it was also timed for
  setup against the 1 ns clock with its 500 ps budget. That made it the flow's worst path (every path under
  -18 ps at the first placement ended on an SE pin) and gave its buffer tree 2,698 SLVT cells. The timing-driven
  placement, setup repair and the setup reports now hold it at 0, as func mode does, and hold repair still sees it
  free (commit dae0ac6).

Commit dae0ac6, ``make final`` and ``make check-final``, then ``signoff run ... --only slack,electrical,clocks``:

.. code-block:: text

   3_place   worst slack max 81.67   min -9.39   Design area 16568 um^2 53% utilization
             LVT 8.3%, RVT 90.4%, SLVT 1.3%
   4_cts     worst slack max 13.03   min 10.02   Design area 17252 um^2 56% utilization
   5_route   worst slack max  4.23   min  8.92
   6_final   worst slack max  8.09   min  8.24
   check_floorplan: port_registers  pass 1283 registers on 1283 of 1562 ctl_ and cache_ pins, 279 pins reached
                    through logic alone; 5.8 um median, 6.1 um 75th percentile, worst 8.8 um, 0 over 20 um
   check_floorplan: utilization     pass 56.1% of the core (56% +- 1)
   check_vt_share: pass, SLVT 1.7% of 73256 instances (LVT 5.8%, RVT 92.5%)
   check_clock_tree: pass slow mean arrival clk 278.9 ps, reg_clk 291.2 ps, apart -12.4 ps
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=1 setup_slack_ns=0.014797 hold_slack_ns=0.007133

The worst setup path at SS is ``rst_n`` to ``u_invalidation_reconciler.ctl_inv_ready`` at +14.8 ps. The valid
outputs are held low by the raw reset input as well as its registered copy, and the output registers now stand at
the north and south edges, far from the reset pin on the west edge. Hold is +7.1 ps at FF, on ``reg_rst_n`` into
the register block's ``axi_awready``. Shift mode has +6.51 ns of setup. The port registers stand from -8.1 to
+11.5 ps of the ``clk`` tree's mean arrival at SS and from -5.5 to +8.9 ps at FF (the clock tree check's port
register item, on this layout).

The path-class report on this layout (``make path-classes`` with the parasitics of this run):

.. code-block:: text

   register-block event counters         85.6    20  event_count[10] -> counter[126]
   tag table DONE queue and states       84.1    25  fs_write_tag[3] -> queue_write[3]
   reg_clk to clk, age limit            611.5     2  age_value[15] -> age_limit[15]
   tracker address-error count          156.2    12  take_stored[1] -> count_address_error[1]
   coalescer open-window count          126.6    12  window_open[3] -> open_windows[3]
   ctl_inv_valid input                   18.0     7  ctl_inv_valid -> held[3]
   controller inputs                     16.5     7  ctl_ic_ready -> held[3]
   cache outputs                        250.0     2  cache_fill_valid[1] -> cache_fill_valid[1]
   whole design                           8.5     9  rst_n -> ctl_inv_ready

The report reads the worst path 6.3 ps lower than sign-off (+8.5 against +14.8 ps), and 1.8 ps lower on the
first run. It takes the input budgets from the mean arrival as the constraints compute it in its own session,
and we did not trace the difference further, so its figures on input paths are lower bounds. The controller
inputs that reach their first register through logic (``ctl_ic_ready`` and ``ctl_inv_valid`` into the
reconciler's ``held`` count) lost about 55 ps against the first run, while the cache outputs, now driven from
the edge, gained 146 ps. The placed figure of +81.7 ps is timed
with ideal clocks, and the flow's placed hold figure is before the tree.

The placed timing at SS is within the 50 ps of the period that the plan sets before the full pass, with scan,
clock gates, OCV and uncertainty in, and the layout is the start of closure.
