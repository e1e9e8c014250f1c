Release 1.1 ECO
===============

Release 1.1 bounds the wait of a dispatch read for its banks, and it is made as an ECO on the routed database of
release 1.0. The RTL change (``eco/rtl.patch``) adds a lost-cycle count to the dispatcher, a grant in the fragment
store that both stores obey, a hold of the whole tracker when its first pair is displaced and a stall of the
request builder when its waiter-store write is displaced. ``make eco`` synthesizes the patched copy, compares every
compare point of the patched netlist with the 1.0 database, rebuilds what the patch changes and routes it
(``flow/eco1_*.tcl``). This record is of the layout that the ECO flow of commit 1a012c3 builds. Its figures come
from the sign-off groups frozen, equiv, electrical and slack on the main checkout, and are replaced by those of the
whole runs in ``runs/release-1.1.rst`` where that record gives them.

An earlier ECO flow (commit e21fc0f, the first record of release 1.1) copied the patched cone of every compare point
that its numbering did not prove equal. It added 3,152 cells over the whole die, coalescer and reconciler included,
for about 60 lines of RTL. This record replaces it.

Change set
----------

Each net of both netlists is numbered by its function down to register outputs, ports, macro outputs and
constants, from structure first and then from a random simulation with a proof over a common cut. A compare point
whose numbers differ is changed, "seen to differ" when the simulation tells the two apart.

The equivalence checker settles every point. Run on release 1.0 against the patched netlist, registers paired by
name and the three new registers standing as flops that hold 0, it finds 903 compare points that differ and leaves
none undecided, so every other point is proved equal. The numbering marked 1,027 points, so 124 of them were equal
all along. The finished layout against the patched netlist is proved
equal at every point (``make eco-compare``):

.. code-block:: text

   eco_compare: release 1.0 against the patched netlist: 903 compare points differ and none is undecided; every other point is proved equal
   eco_compare: every compare point of build/dumai_ats_eco1/6_final.v is proved equal to build/dumai_ats_eco1/1_synth.v

``make test-eco-compare`` turns one AND gate of the ECO's netlist into an OR gate, and the comparison rejects it
(``the designs differ at u_request_context.CTX0.ren_in in frame 4``). It also runs the comparison of release 1.0
with the search cut short after 1,000 steps, and that run is rejected because points stay undecided
(``eco_compare: FAIL 24000 compare points are undecided``, on the main checkout).

The patch stage rebuilds the change in three ways:

- Units whose RTL the patch leaves as it is (coalescer, reconciler, tag table, request context, register block)
  keep every gate. Only an input whose function changed is rebuilt: a net of such a unit in the patched netlist that
  the database lacks, whose inputs the database holds or that come from another unit with a new function, is
  where a changed input enters. Its value with those inputs held at 0 is found on a net of the database, and the
  unit's loads of that net take the patched net. One such input was found: the tag table's DONE report, which in
  1.0 comes straight from the tracker's done register and in 1.1 passes the tracker's hold. Its gates belong to the
  top level, where synthesis names the logic that joins the stores and the tracker. Four pins of the tag table were
  rewired, and all 546 tag-table points that the numbering had marked are proved equal after that.
- A register that the patch only holds keeps its old data input and takes an OA22 gate in front of it
  (``hold ? Q : old input``) with an inverter for Q. The form is found in simulation and proved over a cut of both
  cones before it is built. 107 registers are held this way, by two holds: the waiter-store write records of the
  request builder, held by the displaced waiter-store write, and the tracker's completion valid.
- The other 260 changed points of the changed units take the patched cone, built from nets that the database
  holds, with old gates reused where they serve that point alone and dead gates of the same unit rewired for new
  ones.

Compare points, cells and nets by unit (``make eco-units``, from the two final DEFs and the patch stage's
reports). "Points changed" and "seen to differ" are the numbering's; "timing cells" are the buffers, delay cells
and new drivers of the timing rounds; "resized" counts flavour swaps and dead gates of 1.0 that took a new function
in their own footprint. Unnamed buffers count in the unit of the first named cell that they drive, and nets in the
unit of their driver:

.. code-block:: text

   ========================= ============== ============== ============== =========== ============== ============ ======= ======= =============
   unit                      points changed seen to differ held registers logic added repair buffers timing cells removed resized nets rerouted
   ========================= ============== ============== ============== =========== ============== ============ ======= ======= =============
   top                       0              0              0              18          0              0            0       0       8
   u_coalescer               31             0              0              0           0              16           0       0       31
   u_dispatcher              127            106            0              32          7              3            28      26      259
   u_fragment_store          36             16             0              11          4              2            11      6       36
   u_fragment_tracker        38             17             1              56          4              4            16      28      250
   u_invalidation_reconciler 75             0              0              0           0              3            0       0       13
   u_register_block          0              0              0              0           0              0            0       0       2
   u_request_builder         130            57             106            251         54             194          31      16      1077
   u_request_context         8              0              0              0           1              4            0       3       26
   u_tag_table               546            1              0              0           0              0            0       62      87
   u_waiter_store            36             15             0              10          2              6            7       0       53
   ========================= ============== ============== ============== =========== ============== ============ ======= ======= =============
   total                     1027           212            107            378         72             232          93      141     1842
   ========================= ============== ============== ============== =========== ============== ============ ======= ======= =============

No logic cell of the ECO lands in a unit that the patch does not change. The timing rounds still put buffers there:

- 16 delay buffers in the coalescer, 3 in the reconciler and 4 in the request context sit on scan links, from a
  register of the request builder or the dispatcher to the scan input of the next flop in its chain. The new logic
  reads those registers, so their output nets gained loads and were routed again, and the link's hold was repaired
  with the rounds' 5 ps margin.
- 62 tag-table cells and 3 request-context cells changed flavour on the path from the new DONE input to the tag
  table's DONE queue, which sets the worst setup slack (below).

In the request builder, the 106 held registers bring 194 delay buffers: each new path from a register's own output
through its inverter and OA22 back to its data input is shorter than the hold requirement.

The three new registers (``u_dispatcher.lost_cycles[0..1]`` and ``u_fragment_tracker.fs_write_second``) each sit
on a leaf of the clock that the patched netlist gives them and follow the nearest flop of that leaf in its scan
chain.

Frozen check and size goals
---------------------------

The ECO's configuration freezes ports, pins, pin order, outline, placement and the clock tree against the 1.0
final DEF. The generated table ``signoff/dumai_ats_eco1.frozen.toml`` excepts the 93 gates of 1.0 that lost every
load to the new logic and the three new registers. The size goals were derived from the patch stage's counts
before the runs that check them, as the configuration's comment shows: 378 logic cells and 72 repair buffers, one
more cell for each of these in the timing rounds (``cells_added`` at most 900), the 1,178 nets that the patch stage
routes again plus 3 for each timing-round cell (``nets_rerouted`` at most 2,528), and no moved cell, since every
cell of 1.0 is locked while new cells are legalized and repaired.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 152 s
           note: placement: frozen.except allows 93 changes
           note: clock_tree: frozen.except allows 3 changes
   cells_added 682, cells_removed 93, cells_resized 141, cells_moved 0, nets_rerouted 2042

The sign-off command counts 2,042 nets rerouted, 200 more than the unit table above, which compares pins and wires
of each net in the DEF text.

Worst setup path after routing
------------------------------

The first timing round reads the routed patch with its extracted parasitics. With the earlier flow it started at
-885.2 ps, and that path had not been read. We rebuilt the earlier flow's patch and routing from commit e21fc0f and
read it: the path ran from the dispatcher's address tag through the new grant and the tracker's hold, then through
the copied cones of the tag table, which had been stitched onto gates reused from the tracker and the reconciler.
It wandered back and forth over the tag table and the tracker, 28 cells and 518 um from end to end, with slews of 140 to 240 ps on weak AND5 and
NAND2 gates driving long wires:

.. code-block:: text

   before (commit e21fc0f), slow corner, routed patch
   u_dispatcher.address_tag[3]$_DFFE_PP_/QN (139.3, 131.2)               0.437 ns
   eco1_22, eco1_19, u_fragment_tracker._03929_ (grant, hold)            0.987 ns
   u_tag_table.eco1_55 (107.7, 132.8) ... u_tag_table._5141_ (159.7, 138.8)
   u_fragment_tracker._05253_ (102.8, 148.0), u_invalidation_reconciler._3121_ (79.2, 147.7)
   u_tag_table.eco1_2479 (105.2, 132.8)                                  2.210 ns
   u_tag_table.queue_write[3]$_SDFFE_PP0P_/D (65.5, 137.4)               2.216 ns   slack -885.2 ps

The cause was the copied tag-table cones, not the placement of single cells. With the tag table keeping its own
logic, the same start now reaches the new DONE input at 0.995 ns, and the rest of the path is the tag table's 1.0
chain to its DONE queue: 26 cells and 302 um.

.. code-block:: text

   after (commit 1a012c3), slow corner, routed patch
   u_dispatcher.address_tag[3]$_DFFE_PP_/QN                              0.431 ns
   rebuffer337, rebuffer338, rebuffer339 (1.0 buffers of the tag)       0.681 ns
   eco1_7, eco1_4, eco1_2, eco1_1 (own-tag compare, grant, hold)         0.901 ns
   rebuffer2009, remap8662 (DONE masked by the hold)                     0.995 ns
   u_tag_table._3339_ ... u_tag_table._4528_ (1.0 DONE chain)            1.628 ns
   u_tag_table.queue[101]$_DFFE_PP_/D                                    slack -293.5 ps

What remains is the logic that the patch adds: 1.0 launched the tag table's DONE chain from a register, and 1.1
puts the grant in front of it. The timing rounds swap flavours and size cells on paths through the new cells only:
a cell or net of 1.0 off those paths is kept from every change (70,579 cells and 65,208 nets). Three rounds took
setup from -293.5 ps to +10.6 ps on the router's timer with hold at +9.2 ps, and the sign-off group slack reads
+26.6 ps setup at SS and +7.7 ps hold at FF. In the release run the worst setup path of the block is the 1.0
register-block counter at +26.6 ps, and the worst through the ECO runs from the dispatcher's address tag into the
tag table at +27.5 ps (``make eco-worst-paths``, ``runs/release-1.1.rst``). The repair sequences that the rounds name (``vt_swap``; ``size``,
``buffer``, ``swap``) are the spellings that the router's own help gives.

Layout
------

.. image:: ../doc/eco1_layout.png
   :width: 720

``make doc/eco1_layout.png`` draws the ECO's final DEF with the 682 cells that the ECO added marked in black (from
``scripts/list_added_cells.tcl``). They gather in the tracker and dispatcher in the centre and along the request
builder's cells, which lie in strands inside the coalescer's area on the left.

What failed on the way
----------------------

- Rewiring the tag table's DONE input alone, with the other changed units still copied, gave the first layout
  that the checker proved equal. The copies' nearest-copy step then made a loop once: a new gate took its input
  from a hold buffer that the new gate itself drove. Copies driven from a new cell are no longer taken.
- The first form of the held registers was chosen from simulation alone, and the checker found 9 tracker points
  that differ. The form is now proved over a cut before it is built, and 80 forms that simulation suggested stayed
  unproved and were copied instead.
- Frozen placement failed on 9 cells of 1.0 shifted by one or two sites. The electrical repair of the patch stage
  shifts neighbours to make room for its buffers, even cells kept from sizing. The cells of 1.0 are now locked
  during that repair too.
- The electrical group failed once with ``port_buffers: 1 ports meet logic with no buffer or pad between:
  ctl_cpl_valid``. The held form of the completion valid had been put in front of the port's own buffer. The
  search for buffers in front of a point now stops at a port's buffer.
- A first restriction of the timing rounds kept only cells off the changed paths. The hold repair then still put
  buffers on 1.0 paths of the coalescer and the reconciler whose hold slack was under the 5 ps margin on the
  router's timer (positive at sign-off). Nets off the changed paths are now kept from buffering as well.

Not done, and weak points
-------------------------

- The changed units are still partly copied: the request builder's state, queue count, request key and read
  pointer (23 points) take 251 cells. A trial outside the flow rebuilt the builder's own signals the way the tag
  table's DONE input is rebuilt. It found a counterpart for 3 of the 5 changed signals, left 5 points to copy, and
  saved 21 cells of 378; the layout it gave was proved equal, but the trial was not taken into the flow.
- 80 held forms that simulation suggested were not proved within the proof's limits and were copied.
- The equivalence checker's count of differing points comes with a list of counterexamples that varies in length
  from run to run (730 to 746 of 903 listed). The count and the undecided count are stable.
- The edits of the previous session that let cells of 1.0 size up in place were dropped without a whole run or a
  bench run on their netlist. This ECO keeps every cell of 1.0 in its master except flavour swaps on the changed
  paths.
