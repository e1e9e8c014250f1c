Trial floorplan and placement at 64 tags
========================================

The level ``dumai_ats_64tags`` is the block of release 2.1 with ``DUMAI_ATS_TAGS`` at 64: the same RTL, constraints
and flow, on a 1.3:1 outline of its own at 56% utilization. This trial gave it that outline, its floorplan and
pins, and ran the flow through placement, the clock tree and the route stage's global route with the repairs that
the route stage makes on global routes (``make global-route``). Detailed routing was not run. As in every layout of
the flow, placement has scan flops, clock gates, 5% OCV and the clock uncertainties, with ``clk`` at 1.000 ns,
setup timed at SS 0.63 V 100 C and hold at FF.

The netlist is the synthesis of commit f7b003d at 64 tags: 69,184 cells without the macros, 25,668 registers and a
synthesis area of 15,300.0 um2. Synthesis gave the same netlist, byte for byte, on every commit below.

Outline
-------

Release 2.1 routed 13,951 um2 of standard cells at 48 tags. The first run scaled that by the ratio of the two
synthesis areas, 15,300.0 um2 at 64 tags against 14,068.4 um2 at 48, which gives 15,172 um2 of cells. With
3,357 um2 of macros and about 165 um2 of taps that is 18,695 um2, and at 56% a core of 33,384 um2. A die at 1.3:1
with the 2.16 um core margin has a core of (1.3 (h + 4.32) - 4.32) h for a core height h, so h is 159.75 um,
taken up to 592 rows (159.84 um). That die is 213.408 x 164.16 um, with 55.9% expected.

The first run measured 15,416 um2 of cells after the repairs at global route, which is 56.6%. The synthesis totals
hold the ten macros at their Liberty area of 3,210.5 um2, so the standard cells alone grow from 10,857.9 to
12,089.5 um2, by 11.3%, where the totals grow by 8.75%. Scaled by the standard cells alone, the routed cells come
to 15,533 um2, and with the macros and the 145 um2 of taps that the first run placed, to 19,036 um2, a core of
33,993 um2 at 56% (h = 161.2 um). The first run's own cell area asks for 33,783 um2 (h = 160.7 um). We took 596
rows (160.92 um) between the two, where the die comes out at exactly 1.3:1 on whole sites. The second run measured
56.2% after the repairs at global route.

================ ========================= ========================= =========================
item             48 tags, release 2.1      64 tags, first run        64 tags, second run
================ ========================= ========================= =========================
commit           3f70337                   d526def                   c43bfdb
core height      154.0 um, 570 rows        159.84 um, 592 rows       160.92 um, 596 rows
die              205.794 x 158.32 um       213.408 x 164.16 um       214.812 x 165.24 um
die area         32,581 um2                35,033 um2                35,495 um2
core             201.474 x 153.9 um        209.088 x 159.84 um       210.492 x 160.92 um
core area        31,007 um2                33,421 um2                33,872 um2
taps             141 um2                   145 um2                   146 um2
================ ========================= ========================= =========================

The second run's outline is the level's outline in ``flow/setup.tcl``. The RTL freeze of release 3.0 fixed it, and
the level's full pass signed it off (Full pass at 64 tags).

Floorplan
---------

The data flow is that of release 2.1, so the floorplan keeps its structure, and the growth decides where the added
area goes. By the synthesis report by unit, the reconciler grows by 4,233 cells, the tracker by 1,457, the tag
table by 1,230 and the dispatcher by 489, while the coalescer grows by 102.

- The ten macros stand where release 2.1 has them. The channel keeps its distance from the core's west edge
  (``channel_offset`` in ``flow/floorplan.tcl``, 57% of the 48-tag core), because the coalescer west of it does not
  grow. All of the 9.0 um of added width therefore lies east of the columns, where the reconciler and the tag table
  sit beside the channel's top and around the regfiles. From the regfiles to the east core edge there are now
  42.3 um against 33.3 um.
- The stack keeps its base 12.96 um above the south core edge, which the south port registers need, so all of the
  7.0 um of added height goes to the north band. It is 55.1 um above the stack against 48.1 um. A north band of
  about 60 um would need about 5 um more height than the 56% outline has.
- Macro origins stay on the 2.16 um step, and the check's macro items pass unchanged.
- The pins keep release 1.0's edge, layer, width and depth, and the order along each edge.
  ``scripts/scale_pin_positions.tcl`` (``make pin-positions LEVEL=dumai_ats_64tags``) takes the ports from the
  synthesized design, scales each pin's centre along its edge by the ratio of the edge lengths, puts it on the
  nearest track of its layer and keeps the closest pitch of release 1.0 on each layer and edge. It writes
  ``flow/pin_positions_64tags.txt``, which is committed and which the floorplan check holds the level to.
- Port registers are packed next to their pins as at 48 tags.
- The power grid is pitch-based and covers the larger core with the same stripes. The ten straps of each net on M9
  end at x = 202.7 um, so the last 9.9 um of the core on the east edge have M8 and below only (0.9 um at 48 tags).
  All ten macros get their M5 straps, and the grid check at placement finds every shape connected on VDD and VSS.

========= ====== ================= ============= ==============================
edge      pins   scale             layers        closest pitch, each layer
========= ====== ================= ============= ==============================
north     905    1.04382           M5, M7        0.384 um
south     657    1.04382           M5, M7        0.384 um
west      110    1.04371           M4, M6        0.384 um
east      33     1.04371           M4, M6        0.384 um
========= ====== ================= ============= ==============================

No pin had to move on to keep the pitch, and no pin passes another on its edge. The outermost pins lie 4.2 um or
more from each corner. The clocks and resets stay in the middle of the west edge, 84.4 to 85.6 um up a 165.24 um
edge.

Results
-------

The 48-tag figures are release 2.1's layout rebuilt at commit c43bfdb, whose floorplan, placement, tree and route
DEFs are byte-equal to the release 2.1 build. Placement is timed with ideal clocks, so its hold figure is from
before the tree and before any hold repair. The global route figures are after the repairs on global routes.

=================================== ================ ================ ================
figure                              48 tags          64, first run    64, second run
=================================== ================ ================ ================
placement WNS, SS                   +55.7 ps         -1.0 ps          +90.5 ps
placement TNS, SS                   0                -1.0 ps          0
placement hold WNS, FF              -9.8 ps          -8.8 ps          -7.3 ps
placement utilization (check)       53.4%            53.9%            53.2%
placement LVT, RVT, SLVT            7.6, 91.0, 1.4%  8.7, 89.5, 1.7%  8.3, 90.1, 1.6%
tree stage WNS, hold WNS            +61.7, +12.0 ps  +21.0, +12.0 ps  +46.6, +12.0 ps
global route overflow               5 edges adj.     7 edges adj.     3 edges adj.
global route WNS, SS                +61.3 ps         +13.5 ps         +57.1 ps
global route TNS, SS                0                0                0
global route hold WNS, FF           +12.2 ps         +12.0 ps         +12.5 ps
global route utilization            56.3%            56.6%            56.2%
global route LVT, RVT, SLVT         4.3, 94.0, 1.7%  5.7, 92.2, 2.1%  5.3, 92.1, 2.7%
=================================== ================ ================ ================

"Edges adj." are gcell edges over their adjusted capacity with free tracks left, so none is over the real capacity.
The second run's slack and utilization lines, from the logs of the three stages:

.. code-block:: text

   3_place           worst slack max 90.45   tns max 0.00   worst slack min -7.33   Utilization: 53.2%
   4_cts             worst slack max 46.61   tns max 0.00   worst slack min 12.01   Utilization: 55.7%
   5_global_route    worst slack max 57.14   tns max 0.00   worst slack min 12.50   Utilization: 56.2%

Each of those edges is 1 track over. The second run's 3 lie in the coalescer and the request builder, the first
run's 7 in the coalescer, the tracker and the tag table.

At global route the second run's worst path is ``ctl_inv_valid`` into the reconciler's ``held[3]`` at +57.1 ps,
then the raw reset into the valid registers at +68.0 ps (``ctl_tr_valid``) and +69.8 ps (``cache_inv_valid``).

The worst path of each class at placement (``make path-classes-placed``, SS, ideal clocks), the per-tag classes
first:

=================================== ========== ==========
class                               48 tags    64 tags
=================================== ========== ==========
tag table free tag                  +111.6 ps  +130.3 ps
tag table DONE queue and states     +189.6 ps  +151.3 ps
invalidation match                  +127.3 ps  +133.4 ps
``ctl_inv_valid`` input             +166.3 ps  +127.8 ps
slot clock-gate enables             +198.0 ps  +221.0 ps
register-block event counters       +99.5 ps   +90.4 ps
tracker address-error count         +174.2 ps  +230.1 ps
coalescer open-window count         +145.7 ps  +233.3 ps
``reg_clk`` to ``clk``, age limit   +678.6 ps  +671.6 ps
controller inputs                   +153.4 ps  +127.8 ps
controller outputs                  +166.5 ps  +186.6 ps
cache inputs                        +333.3 ps  +213.1 ps
cache outputs                       +320.9 ps  +199.5 ps
whole design                        +55.7 ps   +90.4 ps
=================================== ========== ==========

The 64-tag column is the second run. At placement no per-tag class comes near the period. The free-tag encoder,
whose top 16 inputs are live only at 64 tags, reads better than at 48, and the DONE queue and the
``ctl_inv_valid`` input lose 38 ps each.

The first run's worst path
--------------------------

In the first run the raw reset into ``cache_inv_valid``'s register was the worst path, at -1.0 ps at placement and
+13.5 ps at global route, against +67.6 ps at 48 tags. ``rst_n`` enters at the middle of the west edge, and one
reconciler gate joins it with its registered copy to clear the valid and ready registers of the invalidation
interfaces, which stand on the north edge (``ctl_inv_ready``, ``ctl_ic_valid``) and on the south edge
(``cache_inv_valid``). The placer put that gate at (149, 115) um, near the north registers, so the path ran
150 um east and 30 um north to the gate, then 110 um south and 20 um east to the register at (170, 4) um, about
310 um where the direct way is 251 um. The register's D pin also carries 83 ps of hold buffers for the
``cache_inv_ready`` input, which the reset path passes too.

In the second run the same path has +69.8 ps. The class therefore rests on where the placer puts one gate that
serves registers on opposite edges, not on the floorplan, and it is the one to watch at the level's first full
pass. The second run's outline was chosen for its utilization, and its better timing is partly that placement.

Routed beyond the trial
-----------------------

With no overflow over the real capacity and setup met at the global route, the second run was routed and taken
through the final stage at commit 2bccf56 (``make final LEVEL=dumai_ats_64tags`` on 8 threads, final DEF sha256
c030b0a26e9b), and the sign-off command timed it (``signoff run signoff/dumai_ats_64tags.toml --only
slack,clocks``). The router's own figures come from its extraction, the sign-off figures from the command's.

================================== ================================================================
figure                             64 tags, second run, routed
================================== ================================================================
detailed route                     0 violations, 0 antenna violations
final stage                        1,054 hold buffers, 56.4% utilization, 0 DRC violations
clock trees at SS                  mean arrival of ``clk`` 6.5 ps before ``reg_clk``
final stage WNS, hold WNS          +49.2 ps at SS, +14.4 ps (router's extraction)
sign-off setup, ``func``, SS       +51.8 ps, ``scan_in[15]`` into the register block's scan input, then
                                   +52.1 ps on ``ctl_inv_valid`` into ``held[3]`` and +63.3 ps on
                                   ``rst_n`` into ``cache_inv_valid``
sign-off hold, FF                  +14.0 ps, a scan link in the tracker's ``cpl_tag``
sign-off ``shift`` setup, SS       +5.60 ns
sign-off slack group               PASS, 36 of 36 items
sign-off clocks group              PASS, 16 of 16 items: port registers within 8.1 ps of the tree's
                                   mean at SS (at most 50), the trees' means 289.3 ps (``clk``) and
                                   293.3 ps (``reg_clk``) at SS
================================== ================================================================

So the level meets 1 GHz with the RTL of release 2.1 on its first routed layout, before any of the planned
fixes. This is not a sign-off of the level. The outline is a trial, no other group of the command ran (DRC, LVS,
power, IR drop and the rest), and paths through the macros are estimates on their typical-only views. The two
groups took 27.6 minutes. The ``ctl_inv_valid`` class lost 75.7 ps from placement to sign-off, where release 2.1
lost 97.6 ps.

Picture
-------

.. image:: ../doc/layout_64tags_placed.png

The second run's placed layout, drawn by ``make doc/layout_64tags_placed.png LEVEL=dumai_ats_64tags``
(``flow/image.py``) from ``build/dumai_ats_64tags/3_place.def``. The reconciler takes the east and the north-east,
the tag table the top of the channel, the tracker the north-west and the coalescer the west and the south-east
below the regfiles, as at 48 tags.

Checks
------

On the second run's placement at 64 tags, and on the 48-tag placement after the change:

- ``make check-placed``: every item passes. At 64 tags the utilization is 53.2%, every pin stands on its rectangle
  in ``flow/pin_positions_64tags.txt``, and the port registers are within 7.0 um of their pins (median 5.5 um). At
  48 tags every pin stands on release 1.0's rectangle.
- ``make test-placed-checks``: each case is rejected with its item at both levels, the moved pin with the
  positions of release 1.0 at 48 tags and of the 64-tag outline at 64.
- ``make early``: SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed at both
  levels.
- ``make equiv`` and ``make equiv-place``: the synthesized and the placed netlists are equivalent to the RTL at
  both levels.
- At 48 tags the floorplan and placement DEFs are byte-equal to those of the release 2.1 build, and the tree and
  route DEFs too, with the route stage split in two and the stages on 6 threads. ``make final`` on 8 threads at
  commit 40b2abd rebuilt the 48-tag layout from synthesis to the final stage with a final DEF byte-equal to
  release 2.1's (sha256 43234e119e5d).

What was not checked
--------------------

- No detailed routing, final stage, sign-off timing, power, IR drop or DRC ran at 64 tags. Every figure above is
  the flow's own, on placement or global-route parasitics, and paths through the macros rest on their typical-only
  views (estimates). The utilization after global route leaves out what the final stage adds, which was nothing at
  48 tags (56.3% after the route stage and after the final stage).
- The tracker's page-map read into the dispatcher's read request was no class of the path report when this trial
  ran. The class was added beside it and reads +145.2 ps on the second run's placement (Path classes at 64 tags).
- The first run's outline was sized by the ratio of the synthesis totals. Its figures are in the tables, and its
  layout was not kept.
- The pin generator's step that keeps the pitch moved no pin, so it has not been seen to act. Its order check
  rejected release 1.0's pins before pins stacked on two layers at one place were exempted (305 pairs).
- The east 9.9 um of the core have no M9 strap of their own, and no drop analysis has looked at them.
