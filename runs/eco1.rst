Release 1.1 ECO
===============

Release 1.1 bounds the wait of a dispatch read for its banks, and it is made as an ECO on the routed database of
release 1.0. The RTL change (``eco/rtl.patch``) adds a lost-cycle count to the dispatcher, a grant in the fragment
store that both stores obey, a hold of the whole tracker when its first pair is displaced and a stall of the
request builder when its waiter-store write is displaced. ``make eco`` synthesizes the patched copy, compares
every compare point of the patched netlist with the 1.0 database, copies each cone that differs into the database
and routes it (``flow/eco1_*.tcl``). This record is of the layout that commit f744961 builds. Its figures come from the
whole sign-off run of the ECO's configuration on a clean clone of that commit (``runs/release-1.1.rst``), which
gave SIGNOFF PASS, and from the own checks of the same clone.

Change set
----------

The patched netlist has 26,374 compare points (register data inputs, macro input pins, clock-gate enables and
outputs). Each net of both netlists is numbered by its function down to register outputs, ports, macro outputs and
constants. Structure decides first (buffers pass a number through, inverter pairs cancel, flavour and drive strength
are dropped), then a random simulation with a truth-table check on a common cut of equal nets. A point that neither
proves equal is taken as changed, which at worst copies more logic than the patch needs.

The comparison (``make eco``, the patch stage's report) found 1,027 changed points. "Differs" means that the
random simulation told the two apart, "unproved" that neither structure nor simulation proved them equal:

=========================== ============= ======== =========
unit                        point         differs  unproved
=========================== ============= ======== =========
coalescer                   register               31
dispatcher                  register      106      21
fragment store              macro pin     16       20
fragment tracker            macro pin     5
fragment tracker            register      12       21
invalidation reconciler     register               75
request builder             macro pin              1
request builder             register      57       72
request context             macro pin              8
tag table                   register      1        545
waiter store                macro pin     15       21
=========================== ============= ======== =========

The patch stage added 1,542 gates, rewired 1,144 gates of 1.0 that the copy left dead to serve as new ones, gave
647 reused gates new inputs and removed 961. With its repair of the new nets it added 2,031 cells and marked 6,968
nets for routing. Five timing rounds then took setup on the router's timer from -885.2 ps to -2.9 ps, hold staying
at +9.2 ps, and routed 2,532 nets again.We did not read which path set the -885.2 ps.

Three registers are new: ``u_dispatcher.lost_cycles[0..1]`` and ``u_fragment_tracker.fs_write_second``. Each sits
on a leaf of ``clk``, the clock that the patched netlist gives it, and follows the flop nearest to it on that leaf
in its scan chain:

.. code-block:: text

   eco: u_dispatcher.lost_cycles\[1\] on the clock leaf clknet_leaf_243_clk of u_dispatcher.address_valid$_SDFF_PP0_ (1.9 um away), after it in its scan chain
   eco: u_dispatcher.lost_cycles\[0\] on the clock leaf clknet_leaf_243_clk of u_dispatcher.address_valid$_SDFF_PP0_ (0.5 um away), after it in its scan chain
   eco: u_fragment_tracker.fs_write_second on the clock leaf clknet_leaf_238_clk of u_fragment_tracker.take_stored\[1\]$_SDFF_PP0_ (4.6 um away), after it in its scan chain

The tag table's 545 points that the numbering did not prove are the largest part of the copy. Its state registers
take the DONE report, which the patch now masks with the tracker's hold, through wide and-or trees that the patched
synthesis rebuilt in another shape. They are copied whole, which is correct but larger than the change needs.

Frozen check
------------

The ECO's configuration freezes ports, pins, pin order, outline, placement and the clock tree against the 1.0
final DEF. The generated table ``signoff/dumai_ats_eco1.frozen.toml`` excepts the 961 gates of 1.0 that lost every
load to the copied cones and the three new registers. Its goals bound the size of the ECO (``cells_added`` at most
3,500, ``cells_moved`` 0, ``nets_rerouted`` at most 13,000).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 196 s
   frozen placement pass 0 changes
   frozen clock_tree pass 0 changes
   frozen listed pass 0 frozen.except names that match no change
   goals cells_added pass 3152 (at most 3500)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 11956 (at most 13000)

The run's frozen figures: 3,152 cells added, 961 removed, 182 resized (flavour or drive), 0 moved, 11,956 nets
rerouted.

Before and after
----------------

=============================== ============== ============== ================================================
figure                          release 1.0    release 1.1    note
=============================== ============== ============== ================================================
setup slack, func, SS           +26.6 ps       +19.1 ps       estimate on paths through the macros
hold slack, func, FF            +7.7 ps        +7.8 ps        estimate on paths through the macros
setup slack, shift, SS          +6.50 ns       +6.50 ns
power, workload, TT             55.65 mW       55.89 mW       estimate, macros at the specification's power
static IR drop, VDD             1.57%          1.57%          estimate
utilization                     56.29%         56.8%          own floorplan check
instances (no fill or taps)     73,773         75,964         own Vt-share check
SLVT share                      2.8%           2.8%           own Vt-share check
cells at synthesis              61,308         61,554         sign-off record
completion to first fill        7 cycles       7 cycles       bench latency run, RTL and netlists
translations per kcycle per tag 8.73           8.73           bench workload run (418.9 per kcycle at 48 tags)
mutants caught                  29/30, 20/20   29/30, 20/20   survivor 17 in both
coverage, lines and branches    100%, 99.75%   100%, 99.77%
=============================== ============== ============== ================================================

Release 1.0's column is its release run (``runs/release-1.0.rst``), except the power, which is the whole run on
main in this session (55.648 mW, the same layout).

Worst paths through the changed logic
-------------------------------------

The worst setup path of release 1.1 at SS runs through the new arbitration. It starts at the tracker's write tag
register, compares it with the read tag (the own-tag check), forms the grant with the dispatcher's priority, masks
the DONE report with the hold, and ends in the tag table's DONE queue, 37 cells in 1.0 ns. In release 1.0 the worst
path was a register-block counter at +26.6 ps.

.. code-block:: text

   report_worst_paths: slow worst setup slack 18.5 ps, u_fragment_tracker.fs_write_tag[1]$_DFF_P_/QN to u_tag_table.queue_write[3]$_SDFFE_PP0P_/D
   report_worst_paths: fast worst hold slack 7.8 ps, reg_rst_n to reg_rst_n_q$_DFF_P_/D

   sign-off, func, SS:
   u_fragment_tracker.fs_write_tag[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   0.3711
   u_fragment_store._193_/Y (INVx1_ASAP7_75t_SL)                         0.4049   own-tag compare
   u_dispatcher._05736_/Y (AO32x1_ASAP7_75t_SL)                          0.4897   grant
   eco1_20/Y (AO221x2_ASAP7_75t_SL), eco1_19/Y (OR5x2_ASAP7_75t_SL)      0.5929   copied cone
   u_fragment_tracker._03929_/Y (OA211x2_ASAP7_75t_SL)                   0.6575   hold on the DONE report
   u_tag_table ... eco1_2479/Y (AO33x2_ASAP7_75t_SL)                     1.3216
   u_tag_table.queue_write[3]$_SDFFE_PP0P_/D                             1.3265   required 1.3456, slack +19.1 ps

``make eco-worst-paths`` reads the router's timer with the sign-off run's parasitics and gives +18.5 ps on the same
path. Hold is unchanged from 1.0 (``reg_rst_n`` to its port register).

Layout
------

.. image:: ../doc/eco1_layout.png
   :width: 720

``make doc/eco1_layout.png`` draws the ECO's final DEF with the cells that the ECO added marked in black (from
``scripts/list_added_cells.tcl``). The 3,152 added cells spread over the whole die. Besides the tracker, the tag
table, the dispatcher and the stores' arbitration, the unproved cones of the coalescer and the reconciler and the
buffers of the timing rounds put cells into every unit.

What failed on the way
----------------------

- A first whole run of the ECO's configuration, on a layout before the two fixes below, failed ``electrical`` and
  ``record`` (no record yet), with setup at +7.7 ps on a register-block counter; every other check passed there.

- The released bench failed every run on the patched RTL with ``ctl_cpl_ready 0 in two cycles in a row``, which is
  the 1.0 rule. The bench patch checks the 1.1 rule.
- The first RTL draft held the tracker but not its DONE report. The tag table then queued a tag one cycle before
  its final map, the dispatcher took the incomplete stored map, and the bench failed with ``wake port 0 reports page
  ... failed, but no delivered response for it fails that page`` in the latency run. The done register now holds
  with the rest and is shown only when no hold is on.
- The latency run fell to 9 uncontended samples against its own minimum of 12, because two-tag cases now see reads
  displace writes. Six single-tag cases were added, which give 15 samples. The minimum was not changed.
- The sign-off command takes twelve bench runs at most, so the streams test runs inside the run ``collisions``,
  ahead of that run's 1.0 part. Run after it, it failed with ``streams: not drained after 1500 cycles``.
- The reference model had no answer for a failed page's wake when a new window repeats a tag's previous request.
  Verilator's random seed 2 showed it on the patched RTL. The model now resolves such wakes as it already did for
  filled pages.
- The first whole run of the ECO failed ``electrical`` with ``port_buffers: 1 ports meet logic with no buffer or
  pad between: ctl_cpl_valid``. The copied cone of ``cpl_valid`` took the port's own net. An input port's number now
  points at its port buffer's output.
- Frozen placement failed with 9, then 2, cells of 1.0 shifted by one site. The sizing repair legalizes around each
  cell that it sizes up. The cells of 1.0 are now locked while the timing rounds size and buffer. Locking them for
  the flavour swap as well left setup at -292 ps on the router's timer, so the flavour swap runs before the lock.

Not checked, and weak points
----------------------------

- The change set is larger than the patch needs (3,152 cells added for about 60 lines of RTL), because the numbering
  leaves 545 tag-table points unproved. A stronger proof of equal cones would shrink it.
- An extra mutant draw (seed 2, outside sign-off) left three survivors in released logic, among them
  ``tag_table.sv:112`` (``pair_done_set`` stuck at 0), which looks like a gap in the wakes or reissue tests. The
  sign-off draw leaves only survivor 17, the page-map bit recorded as equivalent.
- The pipeline's protocol model describes the 1.0 arbitration and was not extended for the priority and the hold.
- The reissue bound's allowance of one cycle for each tag that starts dispatch meanwhile grows with the delay
  itself, so the bench would pass a reissue 7 cycles late in its streams rounds; 12 cycles late fails.
