View comparison on every port
=============================

Release 2.0's ``make views`` compared the Liberty views with the block's own timing on the worst port of six
groups only, and failed on ``ctl_ic_ready``. We extended the comparison to every signal port, setup and hold, at
the slow, typical and fast corners, and ran it first on the views of release 2.0 and then on the layout without
full adders (``runs/output-arc-cells.rst``).

The comparison
--------------

``scripts/compare_views.tcl`` times the final database with each corner's parasitics and the ``func`` constraints
(the block step), then puts the view of that corner into a one-instance top with the specification's port budgets,
each counted from the clock arrival that the block counts it from (the view step). Every port of the netlist is
compared, bit by bit, except the two clock ports: 1,703 ports and 3,406 checks a corner. A port that only one side
times fails, and the log names why a port has no timed path (an input that nothing reads, a constant output, or
``scan_en`` held at 0 in ``func``). For each port the block step also lists the cells on the worst path whose
master has an arc between outputs, as ``scripts/list_output_arc_cells.tcl`` lists them from the kit. The tolerance
stays 2 ps. ``make views`` prints the failed lines and one summary line per group, direction and check, and writes
every port to ``views/compare_<corner>.txt``.

``make test-views`` now also requires a failure on one arc of one port that is not its group's worst: a copy of
the slow view with 10 ps added to the setup tables of ``cache_miss_data[160]``, 106 ps from the worst cache input
on the 2.0 layout. The comparison rejected it (block 323.56 ps, view 314.05 ps, apart -9.52 ps) and left every
other cache input within 2 ps. A shift SDC that holds ``scan_en`` at 1 is rejected by the read-back.

Release 2.0 views
-----------------

The full comparison on the views that ``make views`` wrote from release 2.0's final layout (d111113), at 4
threads, 67 s for all views and comparisons:

.. code-block:: text

   check_views: summary slow ctl_ input setup: 613 ports, 398 compared, 215 without a timed path,
         2 apart by more than 2.0 ps, 2 failed, worst +9.43 ps at ctl_inv_valid
   check_views: summary slow all: 3406 port checks, 2 failed

Two ports disagree, both controller inputs whose worst path runs from the input buffer through three full adders
of the reconciler's ``held`` count, leaving the last one from CON to SN (``u_invalidation_reconciler._4440_``,
FAx1). The views read them optimistic (view minus block, ps):

=================== ======== ======== ======== ========================================================
port                slow     typical  fast     cells with an arc between outputs on the block's path
=================== ======== ======== ======== ========================================================
``ctl_ic_ready``    +9.41    +5.58    +2.60    ``_4434_`` (FAx1 R), ``_4437_`` (FAx1 SL), ``_4440_``
                                               (FAx1 R, CON to SN)
``ctl_inv_valid``   +9.43    +5.43    +3.08    the same three, the same arc
=================== ======== ======== ======== ========================================================

No other worst path holds a full or half adder, and every other check agreed within 1.6 ps. No port disagreed
for another cause. The cause is the timing model writer's, and ``tools/README.rst`` (Timing views) has how it was
found.

Release 2.1 layout
------------------

``make gds views`` on the layout of 45afc1a, whose netlists hold no full or half adder, 0 of 3,406 checks failed
at each corner:

=================================== ================== ==================
figure                              release 2.0 views  release 2.1 layout
=================================== ================== ==================
checks failed, slow/typical/fast    2 / 2 / 2          0 / 0 / 0
``ctl_ic_ready`` setup, view minus  +9.41 / +5.58 /    +0.48 / +0.36 /
block, ps                           +2.60              +0.28
``ctl_inv_valid`` setup, ps         +9.43 / +5.43 /    +0.46 / +0.34 /
                                    +3.08              +0.27
largest difference, slow            +9.43 ps           +1.49 ps (``scan_in[13]`` hold)
=================================== ================== ==================

The largest differences that pass are on hold of ``scan_in[13]``, ``scan_in[14]`` and ``rst_n`` (1.1 to 1.5 ps).
They were not traced. The view's pin capacitances equal the block's net loads, so the drivers' slew is not their
cause.

What the comparison does not cover
----------------------------------

- Only each port's worst path is compared. A view that is optimistic on a port's second-worst endpoint passes.
- The comparison is against the block's own timing in the router's timer, which reads output paths lower than
  sign-off (``runs/worst-paths.rst``). The views are therefore as pessimistic as that timer on outputs, and the
  integration notes give sign-off's figures.
- The views follow the flow's extraction. On ``scan_in[15]`` (setup at SS) block and view read +120.0 and
  +119.8 ps, against sign-off's +113.6 ps. Timed in the router with sign-off's parasitics the same path reads 3.7 ps
  less slack than with the flow's own, and the two timers take different reference registers for the port. A
  trial that gave the cut layers the platform's via resistances before extraction left the views' parasitics
  unchanged, byte for byte.
- The one-arc case names ``cache_miss_data[160]`` at the slow corner and stops with an error if a later layout
  gives that port no setup arc.
