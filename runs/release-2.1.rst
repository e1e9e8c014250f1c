Release 2.1
===========

Release 2.1 is release 2.0's RTL and bench on a layout without cells that have an arc between outputs, with the
view comparison on every port and ``scan_en`` free in ``shift``. ``runs/output-arc-cells.rst``,
``runs/views-every-port.rst`` and ``runs/scan-enable-shift.rst`` have the changes and the runs that decided them.

First record run
----------------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout at commit 08b6ecf, whose build folder held the
stages of that commit by their content stamps, 38 minutes:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 167 s
         fail unlisted/shift: 483 crossings with no [[crossing]] entry: reg_rst_n_q (reg_clk) to
         u_request_builder.tr_bus[7] (clk), u_coalescer.open_windows[1] (clk) to u_register_block.axi_rdata[9]
         (reg_clk), ...
   SIGNOFF FAIL dumai_ats (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna,
         rebuilt, levels, record

Every other group and every own check passed. With ``scan_en`` held at 1, the crossing search had left ``shift``
out, since that mode only shifted the chains. With ``scan_en`` free it searched the functional paths of ``shift``,
where the constraints create ``clk`` and ``reg_clk`` as two clocks of the tester, and took every transfer through
the register block as a crossing between unrelated clocks. The constraints time those paths together, with
``reg_clk`` 0 to 60 ps after ``clk`` as in ``func``, and the tester keeps that phase. The sign-off configuration now
says so (``related_clocks``, de395f4), and the crossings group passed alone on the same layout in 95 s. The run
wrote no record.

Record run
----------

The same command at commit de395f4:

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, crossings, macros, equiv, bench, parasitics,
         electrical, slack, corners, coverage, lvs, rtl, routing, gatesim, drc, mutants, power, ir,
         exceptions, clocks, constrained, sdc, goals, faults
   SIGNOFF PASS dumai_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: ... synth_cells=61548 cell_area_um2=13951 wire_length_um=6.0069e+05 power_mw=60.992 period_ns=1
         setup_slack_ns=0.06801 hold_slack_ns=0.011197 timed_endpoints=1.2146e+05
         translations_per_kcycle_per_tag=7.8687
   signoff: status 0

It took 38 minutes and wrote ``runs/signoff.csv``. Every own check passed with it, the view comparison among
them (0 of 3,406 checks failed at each corner, from the ``make views`` of the same layout that the run found up to
date). The command now times 121,460 endpoints, against 97,436 in release 2.0, since ``shift`` times ``scan_en``
and the paths that it held, and it counts one exception fewer (the case value of ``scan_en`` in ``shift``).

==================================== ================== ====================== ======================
figure                               limit              release 2.0 (38427cc)  release 2.1 (de395f4)
==================================== ================== ====================== ======================
setup slack at SS, ``func``          >= 0 at 1.000 ns   +65.2 ps               +68.0 ps
hold slack at FF                     >= 0               +9.4 ps                +11.2 ps
``shift`` setup at SS                10 ns              +6.57 ns               +5.69 ns (``scan_en``)
port registers from the tree's mean  <= 50 ps           9.6 ps                 12.4 ps
clock trees apart, SS and FF         <= 20 ps (own)     -7.7 and +3.3 ps       +4.1 and +6.4 ps
translations per 1,000 cycles/tag    >= 7.8             7.87                   7.87
completion to first fill             <= 8 cycles        7                      7
cells at synthesis                   about 50,000       61,486                 61,548
utilization                          56% +- 1           56.1%                  56.3%
SLVT share                           <= 25%             2.3%                   1.7%
static IR drop, VDD and VSS          <= 2%              1.73%, 1.62%           1.73%, 1.62% (estimate)
power on the workload at TT          -                  61.40 mW               60.99 mW (estimate)
wire length                          -                  614,158 um             600,693 um
full and half adders                 none (2.1)         63                     0
views apart by more than 2 ps        none               2 ports (not judged    0 of 3,406 checks
                                                        beyond the worst port  at each corner
                                                        of a group then)
mutants, coverage                    26 of 30, 14 of 20 29 of 30, 20 of 20     29 of 30, 20 of 20;
                                                                               100%, 99.77%
==================================== ================== ====================== ======================

The worst setup path runs from ``ctl_inv_valid`` into the reconciler's ``held[3]``, the worst hold path from the
request builder's waiter record into the write data of waiter bank WS0 (an estimate, since the macro's view is
typical only), and the worst path between registers for hold is a scan link in the coalescer (+11.5 ps). Global
routing left 5 gcell edges over their adjusted capacity, each with free tracks, and the router ended with 0
violations.

Release run
-----------

``make release`` on a clean clone of 3f70337 (the record of de395f4 in ``runs/signoff.csv``), with an empty build
folder, 44 minutes, exit 0:

.. code-block:: text

   check_views: summary slow all: 3406 port checks, 0 failed
   check_views: summary typical all: 3406 port checks, 0 failed
   check_views: summary fast all: 3406 port checks, 0 failed
   PASS  placement, size, grid, structure, design, crossings, equiv, bench, macros, coverage, electrical,
         parasitics, corners, slack, lvs, rtl, routing, drc, power, gatesim, mutants, ir, exceptions, clocks,
         constrained, sdc, goals, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dumai_ats: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff: status 0

The final DEF is byte-identical to the record run's (sha256 43234e119e5d), so every figure above stands for the
release. Every own check and failing case of the release checks passed: the floorplan, flavour and clock tree
checks, scan shift, reset, memory map, the output arc check, the view comparison and its five cases, and the
worst-path and path-class reports. The lock check is not applicable in a clone without the locked files.
``make port-trace`` is not among the release checks; it runs in CI.
