Release 1.0
===========

Release 1.0 is commit 78034e6. We ran ``make release`` (``make signoff`` with the sign-off command's release bars,
``signoff run --release``) on a clean clone of that commit, with ``build/`` empty at the start. Under the release
bars nothing may be open, and the figures must lie within 2% of ``runs/signoff.csv``, since a release can't write
the record. The command gave SIGNOFF PASS, and every own check passed.

The stages were built from the empty ``build/`` by a first attempt at a1a21c0, whose command line asked for
``--record`` and was refused (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``). The commits from there to 78034e6 change only the Makefile's release target and records, so the
second attempt found every stage's inputs unchanged and ran the views, the command and the own checks. The final
DEF is byte-identical to that of the sign-off run of 3ce909f, since no RTL, constraint value or layout script that
the stages read has changed since. The command took 34 minutes.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 149 s
   PASS  gatesim      24 of 24 items passed, 1067 s
   PASS  mutants      2 of 2 items passed, 1212 s
           note: survivor 17 (all): rtl/fragment_tracker.sv:524: u_fragment_tracker.gen_tag[21].stored[20] stuck at 0 ...
   PASS  rtl          7 of 7 items passed, 736 s
           note: not a full proof: 2 of 71563 compare points rest on 20000 random cycles (u_coalescer.open_windows[1], u_coalescer.open_windows[2])
   PASS  drc          3 of 3 items passed, 1165 s
   PASS  ir           2 of 2 items passed, 1338 s
   PASS  sdc          21 of 21 items passed, 2030 s
   PASS  faults       2 of 2 items passed, 94 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dumai_ats: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks of the same run:

.. code-block:: text

   check_floorplan: final design, 0 failed
   check_vt_share: pass, SLVT 2.8% of 73773 instances (at most 25%), 104879 fill, decap and tap cells left out
   check_clock_tree: pass slow  mean arrival clk 291.6 ps, reg_clk 307.4 ps, apart -15.8 ps (at most 20)
   check_clock_tree: pass fast  mean arrival clk 177.1 ps, reg_clk 180.5 ps, apart -3.4 ps (at most 20)
   scan_shift: PASS 16 chains, 23297 flops and 707 clock gates of build/dumai_ats/6_final.v, 3408 shift cycles
   reset_unknown: PASS the RTL in rtl: 24 valid and ready bits known in 3830 samples
   reset_unknown: PASS build/dumai_ats/1_synth.v: 24 valid and ready bits known in 3830 samples
   check_no_256x64: build/dumai_ats/6_final.v: pass, 73783 instances, macros: fakeram7_128x64 8, fakeregfile_64x64 2
   memory_map: PASS every macro write matched the memory map in 6 runs
   report_worst_paths: slow worst setup slack 26.6 ps, u_register_block.counter[64] to u_register_block.counter[95]
   report_worst_paths: fast worst hold slack 7.8 ps, reg_rst_n to reg_rst_n_q

Each own check also rejected each of its failing cases in the same run, among them the new ones: a scan flop cut
from ``scan_en``, the flow's SDC in place of a written view, the fast Liberty view in the slow one's place, the
unscaled timing model, a run folder without parasitics for the worst-path report, and FS1 and FS2 wired to each
other's place for the memory-map check.

Figures
-------

============================== ==================== ==================================================
figure                         release 1.0          note
============================== ==================== ==================================================
setup slack, func, SS          +26.6 ps             estimate on paths through the macros
hold slack, func, FF           +7.7 ps              estimate on paths through the macros
setup slack, shift, SS         +6.50 ns
clock latency, skew            308 ps, 24.7 ps
port register skew             10.5 ps              limit 55 ps
clock slew at registers, TT    29.9 ps              limit 60 ps
power, workload                55.6 mW              estimate: macro power from Liberty and the
                                                    specification's figures
static IR drop                 1.57% (11.0 mV)      estimate, for the same reason
cells at synthesis             61,308               61,160 without buffers and ties
placed cells                   73,773
cell area, utilization         13,961 um2, 56.29%
die                            205.794 x 158.32 um  32,581 um2, within the locked 32,582
DRC, router markers            0, 0                 deck on 68 of 336 windows
completion to first fill       7 cycles             bench latency run
translations per kcycle a tag  8.73                 bench workload run, 48 tags
mutants caught                 29 of 30, 20 of 20   bars 26 of 30 and 14 of 20
coverage                       100% lines           99.75% branches
faults caught                  2 of 2
============================== ==================== ==================================================

Every figure equals that of the sign-off run of 3ce909f, except the control mutants (19 of 20 then) and the
faults, which that run did not have.

Hand-off views against the block's timing
-----------------------------------------

``make views`` read each corner's Liberty view back into a one-instance top with the specification's port budgets,
and timed the worst port of each check beside the block's own timing of the same corner (slacks in ps, tolerance
2 ps). The views were written by the first attempt, and its logs show both mode SDCs read back on the netlist and
Liberty alone, sourcing no file, in ps and fF, with no warning and no unconstrained item, and with the reg_clk
window as 68 ps of hold uncertainty from clk and 93 ps of setup uncertainty into clk.

.. code-block:: text

   corner   port                  dir    check  budget   block    view   apart
   slow     ctl_inv_valid         input  setup   500.0  116.45  116.97    0.53
   slow     ctl_inv_ohc[8]        input  hold      0.0   62.78   62.78    0.00
   slow     cache_inv_valid       output setup   445.0  121.31  121.14   -0.17
   slow     cache_fill_data[141]  output hold      0.0   76.72   77.19    0.47
   slow     axi_bready            input  setup  1000.0  988.21  988.31    0.10
   slow     axi_wready            output setup  1000.0  957.63  957.07   -0.56
   typical  ctl_inv_valid         input  setup   500.0  272.59  272.97    0.38
   typical  cache_inv_valid       output setup   445.0  297.40  297.24   -0.16
   typical  axi_wready            output setup  1000.0 1035.25 1034.89   -0.36
   fast     ctl_inv_valid         input  setup   500.0  353.78  354.08    0.30
   fast     ctl_inv_ohc[8]        input  hold      0.0   15.29   15.23   -0.05
   fast     cache_fill_data[141]  output hold      0.0   27.58   27.86    0.28

A driver cell counted into an arc would move every row by 3 to 6 ps, a missing derate 12 to 37 ps, and another
corner's view 100 ps or more. Only the worst port of each check is compared, six a corner.

The worst paths of the release layout are those of ``runs/worst-paths.rst``: the report run by this release gave
the same file, line for line.

What was not run or judged
--------------------------

- Antenna rules (the kit has none), a frozen comparison (nothing is frozen), rebuilt views (none is committed)
  and levels (one flat block): not applicable.
- DRC outside the 68 of 336 windows that the deck drew. Both macros are black boxes in DRC and LVS, and have
  typical-only timing views, so paths, power and IR drop through them are estimates.
- Two compare points of the rtl check rest on random cycles (``runs/rtl-check-proof.rst``), and one mutant survives
  (``runs/mutant-survivors.rst``).
- Shift-mode hold and capture-mode timing of ``scan_en`` changes, dynamic IR drop and current density. The scan
  check is zero-delay and shift-only.
- ``make model`` (the protocol models) runs outside CI and was not part of this run.

Record of the figures
---------------------

The release compared its figures with ``runs/signoff.csv`` from the first whole run, and all lay within 2%. To
have the record hold the released layout's own figures, a second whole run of the command (``signoff run
--record``, not a release) on the same clean clone and build wrote the file again. It gave SIGNOFF PASS (29 passed;
not applicable: frozen, antenna, rebuilt, levels, and record, which it wrote), and the committed
``runs/signoff.csv`` is its output:

==================== ================ ================
figure               first whole run  release layout
==================== ================ ================
setup slack          0.031229 ns      0.026632 ns
hold slack           0.008508 ns      0.007739 ns
cells at synthesis   61,479           61,308
cell area            13,891.1 um2     13,961.5 um2
power                55.7487 mW       55.6477 mW
timed endpoints      97,276           97,358
wire length          636,911 um       634,554 um
==================== ================ ================
