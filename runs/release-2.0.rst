Release 2.0
===========

Release 2.0 is the 1 GHz speed grade of the block, built in full from the 1.1 function with the ``clk``-domain
copy of AGE_LIMIT. The layout is the third one of ``runs/timing-1ghz.rst``: port registers at their pins and
``scan_en`` held at 0 in setup work.

First full pass
---------------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit dca8adc, whose build folder held the
stages of that commit by their content stamps (GDS, views and picture, then the whole sign-off run in both modes
and every own check), 37 minutes:

.. code-block:: text

   PASS  lock, placement, size, grid, structure, design, crossings, equiv, macros, bench, parasitics,
         electrical, slack, corners, coverage, lvs, rtl, routing, drc, gatesim, mutants, power, ir,
         exceptions, clocks, constrained, sdc, goals
   ERROR faults       4 of 5 items passed
         error fragment_store_256x64: patch exited with 1: patching file rtl/fragment_store.sv
   SIGNOFF FAIL dumai_ats (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna,
         rebuilt, levels, record
   figures: setup_slack_ns=0.014797 hold_slack_ns=0.007133 power_mw=61.67 ir_drop_pct=1.72

Every own check passed. Reading the result found three faults of the flow, none of them in a timing class:

- The fault patch of the 256x64 shape also adds the shape to the flow's list of macros, and the port-register
  change had moved that line of ``flow/setup.tcl``, so the patch did not apply. It was written again (fd8c0c0),
  and the faults check then caught 5 of 5.
- The signal pins were not where release 1.0 had them. The floorplan placed them afresh for the new netlist, so
  most groups moved along their edges (``scan_out`` from 118.9 to 59.7 um, ``scan_en`` from M4 to M6). Every pin
  now takes the layer and rectangle of release 1.0's final DEF (``flow/pin_positions.txt``, written by
  ``scripts/write_pin_positions.py``), and the floorplan check holds each pin to that list (cf95d78).
- With the pins back at 1.0's places, repair put a clock inverter on a link of scan chain 11 that also feeds
  logic. The flow's chain trace did not pass clock inverters, stopped after 1,037 of 1,545 flops, and the tree
  stage's reordering left 644 flops on no chain. The floorplan check found it on the final layout. The trace now
  passes clock inverters and stops the flow on a chain that forks or ends short of its ``scan_out`` (8d25786).

Worst paths of this pass at SS: ``rst_n`` into the reconciler's ``ctl_inv_ready`` (+14.8 ps at sign-off), then
the controller inputs that reach the reconciler's ``held`` count through logic. No path class failed, and the IR
drop (1.72%) stayed under the 1.9% at which the plan reinforces the grid.

Record run
----------

The same command at commit 38427cc (the three fixes and the pending row dropped), 37 minutes:

.. code-block:: text

   PASS  lock, placement, size, grid, design, structure, crossings, equiv, bench, parasitics, electrical,
         macros, slack, corners, coverage, lvs, rtl, routing, power, gatesim, drc, mutants, ir, exceptions,
         constrained, clocks, sdc, goals, faults
   SIGNOFF PASS dumai_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   check_views: FAIL slow ctl_ic_ready input setup: budget 500.0 ps (block 500.0), block 64.04 ps,
         view 73.45 ps, apart 9.41 ps (at most 2.0)
   check_views: FAIL typical ctl_ic_ready input setup: ... block 196.29 ps, view 201.87 ps, apart 5.58 ps
   check_views: FAIL fast ctl_ic_ready input setup: ... block 265.12 ps, view 267.72 ps, apart 2.60 ps

It wrote ``runs/signoff.csv`` (commit d111113). Every other own check passed. The Liberty views read the setup
of ``ctl_ic_ready`` 9.4 ps better than the block's own timing at SS, on the path through the input buffer, an
AND, three full adders, a NOR and two hold buffers into the reconciler's ``held`` count. All other compared ports
agree within 0.7 ps.

==================================== ================== =================================================
figure                               limit              measured (record run)
==================================== ================== =================================================
setup slack at SS, ``func``          >= 0 at 1.000 ns   +65.2 ps, ``ctl_ic_ready`` to the reconciler's
                                                        ``held[2]``
setup slack at TT and FF             >= 0               +193.3 ps and +253.5 ps
hold slack                           >= 0               +9.4 ps at FF, +16.9 ps at TT, +29.5 ps at SS
``shift`` setup at SS                10 ns              +6.57 ns
port registers from the tree's mean  <= 50 ps           9.6 ps (sign-off clocks group); -11.1 to +9.5 ps
                                                        at SS (clock tree check)
clock latency, skew, slew            -                  298 ps, 25.8 ps, 27.3 ps at TT
translations per 1,000 cycles/tag    >= 7.8             7.87 on the RTL, the synthesized and the final
                                                        netlist (workload run, 377.7 per 1,000 cycles)
completion to first fill             <= 8 cycles        7
utilization                          56% +- 1           56.12% (sign-off), 56.1% (floorplan check)
outline and pins                     as 1.0             205.794 x 158.32 um, 32,581 um2; 1,705 signal
                                                        pins at 1.0's positions
SLVT share                           <= 25%             2.3% (flavour check)
static IR drop                       <= 2% per rail     VDD 1.73% (12.1 mV), VSS 1.62% (11.3 mV), both at
                                                        CTX1 (166.18, 100.32) um, estimate
power on the workload at TT          -                  61.40 mW, of it macros 45.35 mW and clock trees
                                                        6.87 mW, estimate
cells at synthesis                   about 50,000       61,486 (61,347 logic cells, 23,316 registers)
mutants, coverage                    85%, 70%; 90%      29 of 30, 20 of 20; 100% lines, 99.77% branches
DRC, LVS                             clean              0 violations; LVS 7 of 7 (black-box macros)
==================================== ================== =================================================

Worst paths
-----------

``make worst-paths`` with the parasitics of the record run:

.. code-block:: text

   SETUP AT THE SLOW CORNER, 10 WORST ENDPOINTS
     #  slack ps  start unit                end unit                  logic buf/inv  data ps  wire%  cell%
     1      65.0  port controller           u_invalidation_reconciler     6       3    326.4      0    100
       from ctl_ic_ready  to u_invalidation_reconciler.held[2]$_SDFF_PP0_/D
     3      88.0  port scan                 u_invalidation_reconciler     0       6    250.2      8     92
       from scan_in[9]  to u_invalidation_reconciler.u_compare.g_range[22].row_group[28]$_DFF_P_/SI
     4      93.6  port reset                u_invalidation_reconciler     2       6    306.6      7     93
       from rst_n  to u_invalidation_reconciler.cache_inv_valid$_SDFF_PP0_/D

   HOLD AT THE FAST CORNER, 5 WORST ENDPOINTS
     1       9.4  u_coalescer               u_coalescer                   0       0     36.8      0    100
       from u_coalescer.gen_window[7].window.gen_page[1].gen_slot[2].stored[4]$_DFF_P_/QN
       to   u_coalescer.gen_window[1].window.gen_page[1].gen_slot[2].stored[11]$_DFF_P_/SI

With the pins at 1.0's places the worst reset path gained 85 ps over the first pass in the same report (+8.5 to
+93.6 ps). No path class fails. The thinnest are the controller inputs that reach their first register through
logic, and the scan inputs.

Congestion and the layout
-------------------------

Global routing left 1 gcell edge over its adjusted capacity, with free tracks, and the router ended with 0
violations. The picture (``make doc/layout.png``) shows the coalescer in the south-west
and around the east column's fragment banks, the tracker and tag table to the north of the macro columns, the
reconciler in the east, and the port registers in rows along the north and south edges.

Release run
-----------

``make release`` on a clean clone of d111113, with an empty build folder, 33 minutes:

.. code-block:: text

   PASS  placement, size, grid, design, structure, crossings, equiv, macros, bench, parasitics, electrical,
         slack, corners, coverage, lvs, rtl, routing, power, drc, gatesim, ir, mutants, exceptions, clocks,
         constrained, sdc, goals, faults, record (22 of 22)
   SIGNOFF PASS dumai_ats: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   check_views: FAIL slow ctl_ic_ready input setup: budget 500.0 ps (block 500.0), block 64.04 ps,
         view 73.45 ps, apart 9.41 ps (at most 2.0)
   signoff: status 1

The final DEF is byte-identical to the record run's (sha256 fa81df290e97), and every figure lies within the
record. The lock group has nothing to compare in a clone without the locked files beside it, and passed in the
working checkout. Every own check passed but the view comparison, which failed on ``ctl_ic_ready`` as in the
record run: the floorplan, flavour and clock tree checks and their cases, the scan shift through all 16 chains
and its cases, the reset simulation, the memory map, the worst-path and path-class reports and their cases. The
views themselves were written; the failing comparison kept ``make`` from running the comparison's three failing
cases in this run, which were rejected in the first full pass.

The view comparison's failure comes from the layout tool's timing model writer, which leaves the full adder's arc
from its carry output to its sum output out of the input checks (``tools/README.rst``). The worst path from
``ctl_ic_ready`` runs from an adder's input through its carry output to its sum. With that arc disabled in the
block's own timing, the block reads 72.97, 201.51 and 267.45 ps at SS, TT and FF against the views' 73.45, 201.87
and 267.72 ps. The views are therefore optimistic on that input by up to 9.4 ps, and may be on other ports whose
paths run through such an arc, since the comparison takes only the worst port of each group. We did not try a
layout without full adders on port paths. The integration notes tell the chip to take the port's figure from their
Port timing table.
