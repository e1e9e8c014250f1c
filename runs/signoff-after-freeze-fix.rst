Sign-off after the change at freeze
===================================

The second round of the bench checked the interface rules settled after the first pass, and three of them failed
on the RTL of commit 7e36eb0:

.. code-block:: text

   BENCH ERROR cycle 423: cache_wake_source or cache_wake_error of port 1 changed while its wake is not valid
   BENCH ERROR cycle 4801: Invalidate Completion ITag 8 before its cache_inv was taken
   BENCH ERROR cycle 5874: a window opened -1 cycles after an Invalidate Request for its index's previous key closed

The wake check failed eleven of the twelve runs, the other two the invalidation run. Commit 3ce909f gives each wake
port's sources and error a clock gate of their own, counts a done pulse only once the cache has taken the slot's
range, and leaves a window alone at compare end unless it was already open when its key was compared. With these,
every run passes with every check enforced (``--only design,bench``), and the bench waives none.

``make signoff`` on a clean checkout of commit 3ce909f then rebuilt every stage and gave SIGNOFF PASS, with every
own check passed:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dumai_ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: final design, 0 failed
   check_vt_share: pass, SLVT 2.8% of 73773 instances (at most 25%)
   check_clock_tree: pass slow  mean arrival clk 291.6 ps, reg_clk 307.4 ps, apart -15.8 ps (at most 20)
   scan_shift: PASS 16 chains, 23297 flops and 707 clock gates of build/dumai_ats/6_final.v, 3408 shift cycles
   reset_unknown: PASS build/dumai_ats/1_synth.v: 24 valid and ready bits known in 3830 samples

==================================== ================ ================
figure                               first pass       after the change
==================================== ================ ================
setup slack, func, SS (estimate)     +31.2 ps         +26.6 ps
hold slack, func, FF (estimate)      +8.5 ps          +7.7 ps
cells at synthesis, logic            61,339           61,160
placed cells                         73,297           73,773
cell area                            13,891 um2       13,961 um2
utilization                          56.07%           56.29%
static IR drop (estimate)            1.56%            1.57%
power (estimate)                     55.7 mW          55.6 mW
clock latency, skew                  284 ps, 19.8 ps  308 ps, 24.7 ps
port register skew                   12.1 ps          10.5 ps
mutants caught                       27/30, 19/20     29/30, 19/20
coverage, lines and branches         100%, 99.7%      100%, 99.8%
==================================== ================ ================

Every recorded figure stayed within 2% of ``runs/signoff.csv``, so the record check passed and the file was not
written again. The two survivors are a stuck bit of the tracker's page-map read and a stuck stall condition in
the dispatcher.
