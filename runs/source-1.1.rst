The 1.1 function as source
==========================

Release 1.1 was an ECO on the 1.0 layout, with its RTL and bench changes kept as patches. For release 2.0 those
patches are applied to ``rtl/`` and ``tb/``, so that 2.0 is built from RTL as a full implementation, and the
ECO's scripts, patches and configuration leave the main line. Releases 1.0 and 1.1 still build from 70eb8c1.

Source
------

We applied ``eco/rtl.patch`` and ``eco/tb.patch`` of 70eb8c1 to ``rtl/`` and ``tb/`` and compared both trees with
a copy patched from a fresh clone of 70eb8c1 (``diff -r``). They are equal byte for byte, and so was the patched
copy that ``make eco-src`` had left in the build folder. The three faults of the ECO's configuration moved to the
block's configuration with their patches written against the new RTL: the 256x64 shape in the upper fragment
banks, the completion two cycles late and the reissue one cycle late.

The memory-map check failed at first on the new source:

.. code-block:: text

   memory_map: FAIL test=resets: BENCH ERROR cycle 6183: memory map: FS2 was never written, so its place in
   the map is unchecked; test=registers: BENCH ERROR cycle 6313: memory map: FS2 was never written ...

Under the arbitration of 1.1 the resets and registers runs use no tag of the upper half, which the ECO's own
check had already found. The check now takes the four runs that write all ten macros, and it takes the clock
period from the design file. It passed, and its swapped-bank case was rejected.

CI flow at 900 MHz
------------------

Synthesis, floorplan and global placement of the new source, at 1.111 ns (commit 45f120e):

.. code-block:: text

   [FLOW-040] 61564 cells, 23300 of them registers, area 14066.5; the clock of 1111 ps is met with 15 ps to spare
   worst slack max 16.53
   worst slack min -12.08
   Design area 16566 um^2 53% utilization.
   check_floorplan: placed design, 0 failed
   equiv: build/dumai_ats/1_synth.v equals the RTL
   equiv: build/dumai_ats/3_place.v equals the RTL

The early check passed lock, placement, exceptions, constrained and sdc. The hold figure is before the clock tree.
Release 1.0 had 61,349 cells at its first synthesis, and the arbitration adds about 200.

Bench, mutants and faults
-------------------------

The bench of this work (``runs/bench-1ghz.rst`` and ``runs/mutant-survivors.rst``) on the merged main line:

=========================== ====================== ================================================
check                       result                 note
=========================== ====================== ================================================
design, bench               16 of 16, 16 of 16     17.6 s of simulation for the 12 runs
coverage                    100% lines, 99.77%     426 of 427 branches, the one missed as before
                            branches
mutants                     29 of 30, 20 of 20     survivor 17, the page-map bit taken as
                                                   equivalent
faults                      5 of 5 caught          each in the run that its entry names
=========================== ====================== ================================================

AGE_LIMIT in the core
---------------------

The plan of release 2.0 moves the age limit into a ``clk`` register, since the ``reg_clk`` to ``clk`` path from
AGE_LIMIT to the window age compare loses its slack at 1.0 ns. The interface specification (Registers) bounds the
edge from which a new limit applies so that both the 1.1 RTL and such a copy meet it. We wrote the copy as
``tests/cases/age_limit_core_copy.patch`` and ran the bench on a clone with it applied:

.. code-block:: text

   patch -p1 < tests/cases/age_limit_core_copy.patch
   signoff run signoff/dumai_ats.toml --only design,bench -j 4 --out SCRATCH

All 12 runs passed, and the registers run printed:

.. code-block:: text

   bound age_limit_apply_earliest: least slack 1 cycles over 16 judged
   bound age_limit_apply_latest: least slack 0 cycles over 16 judged

The 1.1 RTL gives the opposite slacks (0 and 2). In a directed simulation outside the bench the copy closed an
over-age window 5 edges after the edge at which ``axi_bvalid`` rises, against 3 for the 1.1 RTL, at ``reg_clk``
phases of 0, 30 and 60 ps. In synthesis at 1.0 ns the path from the register into the copy had +770 ps and the
copy's path into the compare +302 ps, against +175 ps for today's path, by the synthesis estimate with ideal
clocks. The copy is not part of the design yet, and no layout was run with it.

Not run
-------

No layout beyond global placement, and no timing at 1.0 ns. The netlists were not simulated with the new bench.
