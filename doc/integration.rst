Dumai-ATS integration notes
===========================

Dumai-ATS (``dumai_ats``) sits between the PCIe controller of the SmartNIC's x16 host port and the translation
cache that the DMA engines share. It is one flat block on ASAP7, 205.794 x 158.32 um, with the controller's ports
on the north edge, the cache's on the south edge and the AXI4-Lite register port on the west edge. It is built
with 48 tags, so its Translation Requests carry tags 0 to 47. These notes give what the chip must provide and may
rely on. The ports and their behaviour are specified in the interface specification, and the block's sizes and
budgets in the design specification.

Clocks
------

======== ========== ==============================================================================
port     period     requirement
======== ========== ==============================================================================
clk      1.111 ns   core clock, 900 MHz
reg_clk  2.222 ns   divided by two from ``clk`` in the clock controller, rising on every other rising
                    edge of ``clk``, 0 to 60 ps after it at the block's ports
======== ========== ==============================================================================

The two clocks are one timing domain, and the block is signed off with the 0 to 60 ps window added to the
uncertainty between them, which is 68 ps for hold from ``clk`` to ``reg_clk`` and 93 ps for setup from ``reg_clk``
to ``clk``. A ``reg_clk`` edge more than 60 ps late can break hold on paths from ``clk`` and setup on paths into
``clk``. An edge ahead of its ``clk`` edge can break setup on paths from ``clk`` and hold on paths into ``clk``,
since no margin was kept for it. The chip's clock plan must hold the window at every corner.

The block's clock latency is 284 ps with 19.8 ps of skew (whole sign-off run of the first full pass), and the
chip's clock tree must allow for that insertion delay behind the block's clock pins.

There is no asynchronous input and no synchronizer. In scan shift both clock ports run at 100 MHz with ``scan_en``
high. In functional operation ``scan_en`` is tied low.

Resets
------

=========== ========== ==================== ==================================================================
reset       clock      minimum length       condition
=========== ========== ==================== ==================================================================
rst_n       clk        16 ``clk`` cycles    asserted only together with the controller's reset of the ``ctl_``
                                            interface
reg_rst_n   reg_clk    8 ``reg_clk`` cycles the AXI4-Lite master is reset with it
=========== ========== ==================== ==================================================================

Both resets are active low and synchronous to their clocks. Each is registered once at its port, and both may be
asserted alone or together in any cycle. Every ready and valid output is held low while the raw reset or its
registered copy is low, so no port accepts or offers a transfer while the logic behind it is in reset.

After ``rst_n`` the block sends one invalidate-all on ``cache_inv`` before it accepts any miss. Invalidate Requests
that the block had accepted are lost with the reset, and the host's invalidation time-out covers them. A reset of
``reg_rst_n`` alone returns the configuration to its reset values while the core keeps running.

Controller requirements
-----------------------

- Every Translation Request gets exactly one terminal response. On a completion time-out the controller returns a
  completion with an error status for the tag.
- Completions are presented on ``ctl_cpl`` independently of back-pressure on ``ctl_inv``. The controller keeps
  separate receive queues for completions and posted requests.
- The Invalidate Queue Depths advertised by the functions that the block serves add up to at most 8. The block
  holds eight Invalidate Requests, so a compliant host never sees ``ctl_inv_ready`` low.
- The controller's reset of the ``ctl_`` interface goes with ``rst_n``, and discards every outstanding Translation
  Request, its completions and every Invalidate Request not yet delivered.

Cache duties
------------

- Fills and wakes have no ready. The cache takes every fill entry and every wake in the cycle it is offered.
- The cache applies a ``cache_inv`` after any fill that it took in the same cycle.
- The cache returns ``cache_inv_done_valid`` with the slot of each invalidation, as a one-cycle pulse, once every
  DMA read that used the range has finished and every DMA write that used it has entered the controller ahead of
  the Invalidate Completion.
- After the invalidate-all that follows ``rst_n``, the cache presents again every miss that it had handed over and
  that was not woken. The block accepts no miss until that invalidate-all has been accepted and its done pulse has
  returned.

Outline, pins, layers and supplies
----------------------------------

The outline was fixed at RTL freeze and does not change after it.

======= ==================== =========== ====================================================
item    size                 area        notes
======= ==================== =========== ====================================================
die     205.794 x 158.32 um  32,581 um2  1.2999:1, wider than tall
core    201.474 x 153.9 um   31,007 um2  2.16 um from the die edge, 56.07% utilization
======= ==================== =========== ====================================================

===== =========================== ====== ======== ====================================
edge  interface                   pins   layers   timing
===== =========================== ====== ======== ====================================
north controller ``ctl_``         905    M5, M7   ``clk``, 500 ps outside
south cache ``cache_``            657    M5, M7   ``clk``, 445 ps outside
west  register ``axi_``           106    M4, M6   ``reg_clk``, 1,000 ps outside
west  ``clk``, ``reg_clk``,       4      M4, M6   resets 500 ps outside, against their
      ``rst_n``, ``reg_rst_n``                    own clocks
      (middle of the edge)
east  scan ``scan_``              33     M4, M6   3,000 ps outside, in ``shift``
===== =========================== ====== ======== ====================================

The west edge carries 110 pins in all. These are the final layout's counts (first full pass), and every pin sits
on its edge and layers. The outside share counts from the mean clock arrival at the block's port registers, which
lie within 12.1 ps of it. The block assumes a BUFx4 driver on every input and loads of 6 fF on ``ctl_`` outputs,
3 fF on ``cache_`` outputs (the cache is adjacent) and 5 fF on the others. The design specification, Port budgets,
gives the inside shares.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power mesh, and its supply pins (VDD and VSS)
are the M9 straps.

The block's limit is a static drop of 2% per rail (14 mV at the typical corner's 0.70 V), measured from its M9
pins. The chip's grid down to those pins adds its own drop, so the chip's IR budget must leave the block its 2%.
On the workload activity the block draws 55.7 mW and drops 1.56% (10.9 mV) from its pins (whole sign-off run).
Both figures are estimates, since the macros' power rests on their Liberty views and 1.0 mW for each 128x64 and
1.3 mW for each 64x64 macro.

Scan
----

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``. A chain holds flops of one clock only, and every stage
inverts (SDFH has only an inverted output). Chains 0 to 14 are on ``clk`` with 1,542 or 1,543 flops each, and
chain 15 is on ``reg_clk`` with 144. The layout writes the order and length of each chain to
``build/dumai_ats/scan_chains.txt``. A full load takes 1,543 shift cycles.

Hand-off views
--------------

``make views`` builds the views from the final layout into ``build/dumai_ats/views/``:

============= ============================================= ==================================================
view          files                                         notes
============= ============================================= ==================================================
GDS           ``dumai_ats.gds``                             merged with the kit's cell layouts
LEF           ``dumai_ats.lef``                             the abstract with pins and obstructions
Liberty       ``dumai_ats_slow.lib``,                       one for each corner, each written in a session
              ``dumai_ats_typical.lib``,                    with that corner alone
              ``dumai_ats_fast.lib``
netlist       ``dumai_ats.v``                               the final netlist, scan chains included
SPEF          ``dumai_ats_slow.spef``,                      the final layout's parasitics, extracted in the
              ``dumai_ats_typical.spef``,                   same session as each Liberty view, with the kit's
              ``dumai_ats_fast.spef``                       one set of RC rules for every corner
SDC           ``dumai_ats.sdc``                             the block's constraints without the
                                                            ``set_driving_cell`` lines
============= ============================================= ==================================================

Timing through the macros in these views is an estimate, because both macros have typical timing views only. The
kit has no layout for either macro, so all ten (FS0 to FS3, WS0 to WS3, CTX0 and CTX1) are empty cells in the
GDS, and the chip's merge must supply their layouts or carry them as black boxes. The kit also ships no correct
simulation model for either macro, so chip simulation must use the project's own models of ``fakeram7_128x64``
and ``fakeregfile_64x64`` in ``models/``. The build fails on any instance of the withdrawn 256x64 shape, so no view
can contain one.
