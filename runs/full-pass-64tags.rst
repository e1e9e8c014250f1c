Full pass at 64 tags
====================

Release 3.0 freezes the RTL of release 2.1 with ``DUMAI_ATS_TAGS`` at 64 and fixes the 64-tag outline at
214.812 x 165.24 um (core height 160.92 um, 596 rows), which the specification's limits now hold as a goal on the
die area. This record covers the level's first full pass, from synthesis through every layout stage, GDS and the
hand-off views to the whole sign-off run and every own check, the three changes that the pass led to, and the
record run of both levels that followed.

Every stage saved its database (``build/dumai_ats_64tags/2_floorplan.odb`` to ``6_final.odb``), and each run
started from the first stage whose inputs changed. Layout runs used 8 threads alone and 7 beside the other level,
the whole sign-off run 8 and 7 cores.

Power grid over the whole core
------------------------------

On the trial the M9 straps kept release 1.0's 21.6 um pitch. Ten pairs of 1.6 um straps, the first centred 2.16 um
inside the core's west edge, end 0.91 um inside the 48-tag core's east edge, but 9.9 um short of the 64-tag
core's, which is 9.0 um wider. The reconciler's east cells there had no strap above them.

The M9 pitch is now a setting of each level (``flow/setup.tcl``). The 64-tag level takes 22.4 um (280 M9
tracks), and its last strap ends 2.73 um inside the east edge, where the first strap's edge stands 1.36 um inside
the west edge (final DEF). A pitch of 281 or 282 tracks would also fit, ending 2.0 and 1.3 um inside. The M8
straps (21.6 um pitch, horizontal) already reach within 3.56 um of the 64-tag core's north edge and the M7 straps
within 2.85 um of its east edge, so they keep their pitch. The 48-tag level keeps 21.6 um, and its final DEF is
unchanged.

The sign-off command's IR drop group found the block's VDD and VSS over ten pin shapes each on M9 at 64 tags,
one for every strap.

First pass
----------

The first pass ran ``make signoff-level LEVEL=dumai_ats_64tags`` at commit b3a6259 (the flow of dde0756, with
the view names below). Synthesis gave the netlist of the groundwork (69,184 cells by the sign-off command's count, 69,194
instances). The layout reached the final stage with +49.1 ps of setup at SS and +14.45 ps
of hold at FF in the router's timer, 56.4% utilization, and the floorplan check passed every item.

Two things failed:

- The views stage stopped before the comparison, at ``test -s build/dumai_ats_64tags/views/dumai_ats_64tags.lef``.
  The abstract and the Liberty views carry the top module's name, ``dumai_ats``, at both levels, while the
  Makefile named the view files after the level. The GDS and netlist copies now take the top module's name too,
  in each level's own ``views/`` folder.
- With the names fixed, the comparison failed at every corner on the ports of ``clk``:

  .. code-block:: text

     check_views: summary slow ctl_ input setup: 613 ports, 398 compared, 215 without a timed path, 398 apart by more than 2.0 ps, 398 failed, worst +3.05 ps at ctl_inv_header[54]
     check_views: summary slow cache_ output hold: 459 ports, 459 compared, 0 without a timed path, 459 apart by more than 2.0 ps, 459 failed, worst +3.02 ps at cache_fill_data[34]
     check_views: summary slow axi_ input setup: 65 ports, 43 compared, 22 without a timed path, 0 apart by more than 2.0 ps, 0 failed, worst +0.13 ps at axi_awaddr[10]
     check_views: summary slow all: 3406 port checks, 1317 failed
     check_views: summary typical all: 3406 port checks, 1477 failed
     check_views: summary fast all: 3406 port checks, 2012 failed

Every ``clk`` port was apart by about the same amount, with the view's inputs later for setup and its outputs
later for hold, as if the view's ``clk`` arrived 2.5 to 3 ps after the block's. The ``reg_clk`` ports agreed within
0.6 ps. At 48 tags every port agrees within 1.5 ps. The difference lay at the clock's entry: the ``clk`` tree's
first buffer, ``clkbuf_0_clk``, stood 85 um from the ``clk`` pin at 64 tags and 10 um from it at 48 tags, so that
at 64 tags the port drove 84.6 um of wire (10.4 um at 48). The block's own timing prices that wire behind the
specification's driving cell, and the view's single clock pin does not carry it the same way. Before the fix we
did not trace which term of the timing model carries the difference.

The sign-off command ran whole on that layout. Every group passed that it reached before we stopped it in the
faults group to rebuild: lock, placement, size, structure, grid, design, crossings, equiv, lvs, parasitics,
electrical, slack, corners, macros, bench, coverage, rtl, power, routing, ir, gatesim, drc, mutants, exceptions,
constrained, clocks, sdc and goals. The own checks that ran passed: floorplan (56.4%), SLVT share (2.6%), clock
tree (clk and reg_clk 6.4 ps apart at SS, port registers within -6.3 to +8.0 ps of the mean), scan shift through
all 16 chains (25,668 flops, 756 clock gates), reset, memory map and their cases.

The clock roots beside their pins
---------------------------------

The clock tree stage (``flow/cts.tcl``) now moves a clock port's first buffer beside its pin when it stands more
than 20 um away, once the two trees are balanced, and balances them again. The balance's own buffers stand at the
pin already, so the rule touches the trees' first buffers only.

========================================== ========================= =========================
figure (64 tags)                           buffer 85 um from the pin beside the pin
========================================== ========================= =========================
commit                                     b3a6259                   b403332
``clk`` pin to first buffer                84.6 um of wire           beside the pin
mean arrival, clk less reg_clk, tree stage +4.3 ps                   +0.9 ps
setup at SS after the tree stage           +46.6 ps                  +36.6 ps
final stage, setup at SS / hold at FF      +49.1 / +14.45 ps         +31.8 / +14.9 ps
views, checks failed at slow/typical/fast  1,317 / 1,477 / 2,012     0 / 0 / 0
========================================== ========================= =========================

The figures are those of the router's timer. Moving the buffer took 3.4 ps off the ``clk`` tree, since the port's
driver no longer loads the long wire. A first trial moved the ``reg_clk`` tree's first buffer too (49.5 um away
before the balance) and moved it before the balance; the balance then added its buffers in front of it, setup
fell to +23.7 ps, and the rule was changed to act after the balance. At 48 tags no first buffer stands more
than 20 um from its pin once the trees are balanced, so the 48-tag layout is unchanged.

The thinnest setup path after the change is a scan input into the first flop of its chain (``scan_in[1]`` into
the reconciler's ``g_slot[0].u_slot.request[25]``, +31.8 ps in the router's timer), timed from ``reg_clk`` with
the 93 ps of uncertainty from ``reg_clk`` to ``clk``, through nine hold buffers of the hold repair. It was the thinnest path of the trial too (``scan_in[15]``, +51.8 ps at sign-off), and the
number of hold buffers on it moves from run to run. We did not change it, since it passes. The hold buffers
were not traced to the corner and check that asked for them.

Clock trees before and after the root correction
------------------------------------------------

The final stage judges the roots' balance again on extracted wires, and corrects it when the mean arrivals of
``clk`` and ``reg_clk`` lie more than 13 ps apart at SS. ``make clock-tree-route`` runs the clock tree check's
measures on the routed database before that correction, and ``make check-final`` on the final one. Both ran in
the record runs below, at both levels:

============================================ ================ ================ ================ ================
measure (clock tree check)                   48 tags, routed  48 tags, final   64 tags, routed  64 tags, final
============================================ ================ ================ ================ ================
mean arrival at SS, clk / reg_clk            299.5 / 319.9 ps 299.5 / 295.5 ps 284.7 / 294.2 ps 284.7 / 294.3 ps
clk less reg_clk at SS (at most 20 ps)       -20.3 ps         +4.1 ps          -9.4 ps          -9.6 ps
mean arrival at FF, clk / reg_clk            181.2 / 189.0 ps 181.2 / 174.8 ps 181.5 / 172.2 ps 181.5 / 172.3 ps
clk less reg_clk at FF                       -7.8 ps          +6.4 ps          +9.3 ps          +9.2 ps
port registers from their mean, SS           -9.0 to +12.4 ps -9.0 to +12.4 ps -8.4 to +9.0 ps  -8.4 to +9.0 ps
port registers from their mean, FF           -6.5 to +7.2 ps  -6.5 to +7.2 ps  -4.6 to +5.4 ps  -4.6 to +5.5 ps
============================================ ================ ================ ================ ================

At 48 tags the routed trees stood 20.3 ps apart, one over the check's 20 ps, and the final stage took the balance
buffer ``clkbuf_balance_reg_clk7169`` out of the ``reg_clk`` tree, as in release 2.1. At 64 tags they stood 9.4 ps
apart, within the stage's 13 ps, so it changed nothing, and the figures moved by at most 0.1 ps with the final
stage's other work. The 1,283 port registers that the check measures keep within 12.4 ps of their clock's mean at
both levels. The sign-off command's clocks group reads the 1,328 port registers that it counts within 12.4 ps
(48 tags) and 10.0 ps (64 tags) of the ``clk`` tree's mean at SS.

Record runs
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran both levels side by side at commit f45727b, each on seven threads.

- The 48-tag level rebuilt release 2.1's layout (final DEF sha256 43234e119e5d) and gave SIGNOFF PASS with 29
  checks passed and the figures of release 2.1, so its rows of ``runs/signoff.csv`` did not change. Every own
  check passed. Only the level's first inner make (GDS, views and picture) stopped, on the kit's checksum, which
  both levels' inner makes wrote at once; the views were then built by the view cases, and the picture was not
  redrawn. Since commit 4a1e846 the level's make builds the kit first and the inner makes take it as built.
- The 64-tag level's sign-off stopped at once, because a marker file in its output folder had been deleted by hand
  after the stopped first pass, and the command refuses a folder that holds files it did not write. We emptied the
  folder and ran the level alone, ``make signoff-level-dumai_ats_64tags SIGNOFF_FLAGS=--record`` at commit
  e3ca229 (the same flow; the path-class report has the reset class). It gave SIGNOFF PASS with 29 checks passed,
  wrote its 20 figures to ``runs/signoff.csv`` and passed every own check, in 51 minutes for the sign-off command
  on seven cores.

The signed-off 64-tag layout:

========================================= ===================================================================
figure                                    64 tags, record run of e3ca229
========================================= ===================================================================
setup at SS 0.63 V 100 C, 5% OCV          +34.5 ps, ``scan_in[1]`` into ``u_invalidation_reconciler``'s
                                          ``g_slot[0].u_slot.request[25]`` (sign-off slack group)
hold at FF                                +14.3 ps
``shift``, setup at SS                    +5.59 ns
port registers from the tree's mean       10.0 ps at SS, 6.9 ps at FF (1,328 registers, clocks group)
clock latency, skew and slew              294 ps, 23.6 ps, 27.7 ps
cells at synthesis                        69,184 (69,048 without buffers and ties), 25,668 registers
placed cells, standard-cell area          85,072, 15,683.5 um2
utilization                               56.6% (floorplan check), 56.63% (sign-off command)
die and core                              214.812 x 165.24 um (35,495.5 um2), core 210.492 x 160.92 um
scan chains                               15 on ``clk`` of 1,701 or 1,702 flops, one on ``reg_clk`` of 144
SLVT share                                1.9% of 85,072 instances
static IR drop                            VSS 1.653% (11.6 mV), VDD 1.562% (10.9 mV), both at CTX1
                                          (166.18, 100.32 um), estimate
power on the workload at TT               63.87 mW (45.36 mW of it the macros), estimate
wire and vias                             685,314 um, 944,392 vias, DRC 0 on 75 of 374 windows
views against the block                   0 of 3,406 checks apart at each corner, worst 1.74 ps
bench                                     503.6 translations per 1,000 cycles, 7.87 a tag, completion to
                                          fill 7 cycles, 64 tags
mutants, coverage, faults                 29 of 30 and 20 of 20; 100% lines, 99.77% branches; 5 of 5
========================================= ===================================================================

The IR drop peaks over CTX1 at both levels, at the same place, where the regfiles keep their places. Against 48
tags the VDD drop fell from 1.73% to 1.56% and the VSS drop rose from 1.62% to 1.65%; we did not trace either
change to the grid or the cells.
The path classes of both levels are in Path classes at 64 tags, and the release run in Release 3.0.
