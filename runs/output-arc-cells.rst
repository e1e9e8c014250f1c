No cell with an arc between outputs
===================================

Release 2.0's views read two controller inputs optimistic, because the layout tool's timing model writer drops the
full adder's arc from CON to SN (``runs/views-every-port.rst``, ``tools/README.rst``). Release 2.1 removes the cause
from the netlist: no cell with a timing arc from one output to another is used anywhere in the flow.

The cells
---------

``scripts/list_output_arc_cells.tcl`` reads the Liberty of every cell set that the flow reads (the AO, INVBUF, OA,
SIMPLE and SEQ libraries in the L, R and SL flavours and both macros, at the slow, fast and typical corners, 51
files and 1,824 cells) and lists each cell with a ``timing()`` group on an output pin whose related pin is another
output. ``make`` writes the list to ``build/dumai_ats/output_arc_cells.txt``:

.. code-block:: text

   FAx1_ASAP7_75t_L CON>SN (fast,slow,typical)
   FAx1_ASAP7_75t_R CON>SN (fast,slow,typical)
   FAx1_ASAP7_75t_SL CON>SN (fast,slow,typical)
   HAxp5_ASAP7_75t_L CON>SN (fast,slow,typical)
   HAxp5_ASAP7_75t_R CON>SN (fast,slow,typical)
   HAxp5_ASAP7_75t_SL CON>SN (fast,slow,typical)

HAxp5 was already barred by the flow's rule against the weak ``xp`` cells. Release 2.0's final netlist held 63
full adders and no half adder (the check below on d111113's final netlist):

=========================== =========== ==============================================
unit                        full adders note
=========================== =========== ==============================================
register block              24
coalescer                   17
reconciler                  7           three on the two failing inputs' worst path
tag table                   7
request builder             5
fragment tracker            3
total                       63          17 LVT, 20 RVT and 26 SLVT after repair
=========================== =========== ==============================================

The adders' instance names do not tell which operator each one served, and we did not trace them further.

The change
----------

- The flow's don't-use list (``flow/setup.tcl``) names ``FAx1_ASAP7*`` and ``HAxp5_ASAP7*``. Synthesis reads the same
  list, so its adders are built from other cells, and placement, the tree stage, routing and the final timing ECO
  never put one back. The synthesis script has no adder map of its own.
- ``scripts/check_output_arc_cells.tcl`` holds the synthesized netlist, the DEF of every layout stage, the placed and
  final netlists, and under ``make final`` (so ``make signoff`` and ``make release``) the final netlist and DEF to
  the list. A stage whose result holds such a cell fails and loses its database. ``make test-output-arc-check``, in
  CI and in the release checks, requires the check to reject a netlist with one FAx1, naming its unit and cell.

Without the adders the first routed layout came out with the two clock trees 20.3 ps apart on extracted wires,
beyond the clock tree check's 20 ps, and with sign-off hold at +9.1 ps, under release 2.0's +9.4 ps. Neither was
caused by the adders themselves:

- The tree stage balances ``clk`` against ``reg_clk`` on placement estimates, which price the ``clk`` tree's wires 5 to
  17% above the extraction, most on its root nets (``clkbuf_0_clk`` drives 18.8 fF estimated and 15.7 fF extracted).
  ``clk`` therefore reached its registers about 16 ps earlier against ``reg_clk`` on extracted wires than estimated
  (13 ps in release 2.0, which ended 7.7 ps apart). Balancing again on global-route estimates read -0.5 ps and did
  not help. The final stage now judges the gap on extracted wires, takes a balance buffer out of the later tree (or
  adds one at the earlier root), and routes the nets at the port again: 4.1 ps at SS, 6.4 ps at FF.
- The thinnest hold paths are scan links between neighbouring flops, which end about 1 ps under the hold margin at
  sign-off (9.1 and 9.4 ps from a margin of 10). Every hold repair now aims at 12 ps, and the timing ECO on
  extracted wires runs wherever hold is under 10 ps.

Cost
----

From the record runs of release 2.0 (38427cc) and release 2.1 (de395f4), which build the same RTL:

===================================== ================== ==================
figure                                release 2.0        release 2.1
===================================== ================== ==================
full and half adders, final netlist   63                 0
cells at synthesis (sign-off size)    61,486             61,548
synthesis area estimate               14,075.0 um2       14,068.4 um2
cell area (sign-off)                  13,909 um2         13,951 um2
utilization after routing             56.1%              56.3%
SLVT share                            2.3%               1.7%
setup slack at SS, ``func``           +65.2 ps           +68.0 ps
hold slack at FF                      +9.4 ps            +11.2 ps
wire length                           614,158 um         600,690 um
power on the workload at TT           61.40 mW           60.99 mW (estimate)
===================================== ================== ==================

The worst setup path is still a controller input into the reconciler's ``held`` count (``ctl_inv_valid`` to
``held[3]``), now without adders on it. The path classes of ``make path-classes``, on each run's final layout with
that run's sign-off parasitics (slack at SS, ps):

===================================== =========== ===========
class                                 2.0         2.1
===================================== =========== ===========
register-block event counters         +133.2      +85.6
tag table DONE queue and states       +126.0      +171.3
``reg_clk`` to ``clk``, age limit     +581.7      +635.9
``reg_clk`` to ``clk``, other         +242.9      +332.2
``clk`` to ``reg_clk``                +353.7      +220.5
tracker address-error count           +241.0      +166.6
coalescer open-window count           +240.7      +144.9
slot clock-gate enables               +134.5      +167.4
tag table free tag                    +162.5      +78.6
``ctl_inv_valid`` input               +95.0       +68.7
invalidation match                    +149.1      +148.8
controller inputs                     +65.0       +68.7
controller outputs                    +130.7      +160.4
cache inputs                          +218.3      +233.7
cache outputs                         +163.4      +179.2
AXI4-Lite ports                       +757.8      +756.8
===================================== =========== ===========

The event counters, the address-error count and the open-window count lost 48 to 96 ps, and the free-tag and
``clk`` to ``reg_clk`` classes lost 84 and 133 ps. No class fell below the design's worst path, and every one keeps
at least 68 ps, so none was reworked. The repair works only on paths below its target, so classes with this much
slack move between layouts anyway, and we did not trace each loss to its cells.
