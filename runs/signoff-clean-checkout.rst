Sign-off from a clean checkout
==============================

``make signoff`` on a clean checkout of commit 2a9da0d rebuilt every stage from the RTL (synthesis, floorplan,
placement with scan, clock trees, routing, final extraction, GDS, views and the picture), ran the whole sign-off
command and then every own check. It took 36 minutes, of which the sign-off command took 31.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dumai_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out identical to the first whole run's: every recorded figure equals ``runs/signoff.csv``
(setup +31.2 ps, hold +8.5 ps, 61,479 synthesized cells, 13,891 um2 of cells, 55.7 mW). The own checks:

.. code-block:: text

   check_floorplan: final design, 0 failed
   check_vt_share: pass, SLVT 1.9% of 73297 instances (at most 25%)
   check_clock_tree: pass slow  mean arrival clk 270.5 ps, reg_clk 284.3 ps, apart -13.8 ps (at most 20)
   check_clock_tree: pass fast  mean arrival clk 168.1 ps, reg_clk 167.1 ps, apart 1.1 ps (at most 20)
   scan_shift: PASS 16 chains, 23277 flops and 706 clock gates of build/dumai_ats/6_final.v, 3406 shift cycles
   reset_unknown: PASS the RTL in rtl: 24 valid and ready bits known in 3830 samples
   reset_unknown: PASS build/dumai_ats/1_synth.v: 24 valid and ready bits known in 3830 samples
   check_no_256x64: build/dumai_ats/6_final.v: pass, 73307 instances, macros: fakeram7_128x64 8, fakeregfile_64x64 2

Each own check also rejected every one of its failing cases in the same run (a flipped bank and a mixed chain
for the floorplan check, an all-SLVT netlist, a late ``reg_clk`` tree, a bypassed scan flop, a closed clock gate,
an empty chain, a missing chain file, a lost reset on ``ctl_tr_valid``, ``axi_bvalid`` set in reset, and two
netlists that hold the 256x64 shape).

What the command did not judge: antenna rules (the kit has none), a frozen comparison and project faults (none
listed), and DRC outside the 68 of 336 windows that it drew. Figures on paths, power and IR drop that involve the
memory macros are estimates, since both macros have typical timing views only.
