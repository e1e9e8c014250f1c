Release 1.1 from a clean checkout
=================================

Release 1.1 is commit 70eb8c1. It hands off the same RTL, layout and views as the first hand-off of release 1.1 at
commit 4aa89b6, whose records follow below. The interface specification now states the reissue bound of a STALE
SENT tag term by term (Invalidation), and the bench judges every reissue exactly against it. Three bench tests kill
the survivors of the mutant draw at seed 2, a reissue one cycle late stands as a third fault of the ECO's
configuration, and the netlist comparison of release 1.0 has a failing case (design review, R17 and R18;
``runs/mutant-survivors.rst``).

Release run of 70eb8c1
----------------------

We cloned commit 70eb8c1 with ``build/`` empty and ran ``make release``. It ended with exit 0 after 63 minutes
(``signoff: releases 1.0 and 1.1 status 0``). Both final DEFs are byte-identical to those of the first hand-off
(release 1.0 sha256 314a603cc54b, ECO 63214e048e7b), so ``runs/signoff.csv`` still holds the record of the layout,
and the release run's record check compared every figure with it. No new record run was made.

.. code-block:: text

   SIGNOFF PASS dumai_ats: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  bench        16 of 16 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 681 s
   PASS  gatesim      24 of 24 items passed, 913 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 211 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dumai_ats_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   eco1_reissue_late | caught by bench:run/test=collisions: BENCH FAIL, after: BENCH ERROR cycle 1108: streams:
   reissue of STALE tag 39 taken 12 cycles after its last completion beat, allowed 11 (9, 2 holds, 0 cycles for
   the builder, 0 for 0 dispatch starts)

The ECO's figures are those of the first hand-off: setup +26.6 ps, hold +7.7 ps, 654,180 um of wire, 55.73 mW, the
same bench figures (pair wait 4, busy fill 11, busy reissue 11, 204 holds), mutants 29 of 30 and 20 of 20,
coverage 100% of lines and 99.77% of branches. The twelve bench runs took 16.3 s together. The own checks gave the
same lines as below, and the comparison's two failing cases were rejected:

.. code-block:: text

   eco_compare: FAIL the layout is not proved equal to the patched netlist (exit 1): the designs differ at u_request_context.CTX0.ren_in in frame 4; ...
   eco_compare: FAIL 24000 compare points are undecided

The mutant draw at seed 2 is not part of sign-off. It was run on the main checkout at the same bench (30 of 30 and
20 of 20, ``runs/mutant-survivors.rst``).

First hand-off at 4aa89b6
=========================

Release 1.1 was first handed off as commit 4aa89b6. Its layout is the one that the ECO flow of commit 1a012c3
builds (``runs/eco1.rst``); the commits after 1a012c3 change the protocol model, documents and records only.

Record run
----------

We cloned commit 1a012c3 with ``build/`` empty and ran ``make gds`` and ``make eco``. The 1.0 final DEF came out
byte-identical to that of release 1.0, and the ECO's final DEF byte-identical to the build of the same scripts on
the main checkout. A whole run of the ECO's configuration on that clone failed only ``record``, on the wire length
of the earlier ECO's rows (654,180 um against 749,740 um). We then updated the clone to ef0199c, whose layout inputs
are unchanged (``make eco`` did nothing), and ran ``signoff run signoff/dumai_ats_eco1.toml --record``. It gave
SIGNOFF PASS and wrote the ECO's rows of ``runs/signoff.csv`` (committed as 4aa89b6). It took 28 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 158 s
   PASS  slack        36 of 36 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  frozen       7 of 7 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 552 s
           note: survivor 17 (all): .../dumai_ats_eco1/src/rtl/fragment_tracker.sv:546: u_fragment_tracker.gen_tag[21].stored[20] stuck at 0 ...
   PASS  gatesim      24 of 24 items passed, 845 s
   PASS  drc          3 of 3 items passed, 901 s
   PASS  ir           2 of 2 items passed, 1228 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 99 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_translations_per_kcycle=418.9 bench_cpl_to_fill_cycles=7 bench_pair_wait_cycles=4
            bench_busy_fill_cycles=11 bench_busy_reissue_cycles=11 bench_stream_holds=204 synth_cells=61554
            wire_length_um=6.5418e+05 power_mw=55.729 setup_slack_ns=0.026632 hold_slack_ns=0.007738
   SIGNOFF PASS dumai_ats_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Coverage was 100% of lines and 99.77% of branches (426 of 427), mutants 29 of 30 and 20 of 20, IR drop 1.57% on
VDD and 1.48% on VSS (estimates), power 55.73 mW on the workload at TT (estimate, macros at the specification's
power). The ECO's frozen figures were 682 cells added, 93 removed, 141 resized, 0 moved and 2,042 nets rerouted.

Release run
-----------

We cloned commit 4aa89b6 with ``build/`` empty and ran ``make release``, which is ``make signoff`` under the
command's release bars: every stage of release 1.0 to GDS and views, its whole run and own checks, then the ECO,
its views, its whole run and own checks. It ended with exit 0 after 63 minutes (``signoff: releases 1.0 and 1.1
status 0``). Both final DEFs are byte-identical to the builds above (ECO sha256 63214e048e7b).

.. code-block:: text

   SIGNOFF PASS dumai_ats: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  frozen       7 of 7 items passed, 329 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 171 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dumai_ats_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The own checks of the ECO in the same run (the failing cases of each check were rejected as they must be):

.. code-block:: text

   check_floorplan: utilization            pass 56.5% of the core (56% +- 1)
   check_vt_share: pass, SLVT 2.9% of 74362 instances (at most 25%), 104965 fill, decap and tap cells left out
   check_clock_tree: pass slow  mean arrival clk 293.3 ps, reg_clk 307.4 ps, apart -14.1 ps (at most 20)
   check_clock_tree: pass fast  mean arrival clk 178.3 ps, reg_clk 180.6 ps, apart -2.2 ps (at most 20)
   check_no_256x64: build/dumai_ats_eco1/6_final.def: pass, 179337 instances, macros: fakeram7_128x64 8, fakeregfile_64x64 2
   write_frozen_table: build/dumai_ats_eco1/frozen.toml, 93 removed cells and 3 added registers (equal to the committed table)
   scan_shift: PASS 16 chains, 23300 flops and 707 clock gates of build/dumai_ats_eco1/6_final.v, 3410 shift cycles
   reset_unknown: PASS the RTL in build/dumai_ats_eco1/src/rtl: 24 valid and ready bits known in 3830 samples
   reset_unknown: PASS build/dumai_ats_eco1/1_synth.v: 24 valid and ready bits known in 3830 samples
   memory_map: PASS every macro write matched the memory map in 4 runs
   eco_compare: release 1.0 against the patched netlist: 903 compare points differ and none is undecided; every other point is proved equal
   eco_compare: every compare point of build/dumai_ats_eco1/6_final.v is proved equal to build/dumai_ats_eco1/1_synth.v
   report_worst_paths: slow worst setup slack 26.6 ps, u_register_block.counter[64]$_SDFF_PP0_/QN to u_register_block.counter[95]$_SDFF_PP0_/D
   report_worst_paths: fast worst hold slack 7.8 ps, reg_rst_n to reg_rst_n_q$_DFF_P_/D

The view comparison of the ECO (``make eco-views``) passed. The worst setup path of release 1.1 is now the same
register-block counter as in release 1.0 (+26.6 ps). The worst path through the ECO runs from the dispatcher's
address tag through the new grant into the tag table, +27.5 ps at SS (the second of the ten worst endpoints).

Release 1.0 passed in the same run with its own checks, and its layout is byte-identical to its release.

Not covered by the release run
------------------------------

- The mutant draw at another seed, the three survivors it leaves in released logic and the exact reissue bound
  were not part of the first hand-off. The release run of 70eb8c1 above covers the tests and the fault, and the
  draw at seed 2 ran outside sign-off.
