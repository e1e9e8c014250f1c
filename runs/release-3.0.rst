Release 3.0
===========

Release 3.0 signs off the block at both of its levels at 1 GHz: ``dumai_ats`` with 48 tags, whose RTL, netlist and
final layout are release 2.1's, and ``dumai_ats_64tags`` with 64 tags on its own outline, 214.812 x 165.24 um. No
RTL or bench file changed since release 2.1. The records of the work are Full pass at 64 tags (the 64-tag level's
first full pass, its grid, views and clock roots, and the record runs of both levels), Path classes at 64 tags,
Failing cases at 64 tags and Cells of the freeze fix at synthesis.

Record runs
-----------

The figures that the release bars hold come from the record runs of both levels, recorded in
``runs/signoff.csv``:

- 48 tags, ``make signoff SIGNOFF_FLAGS=--record`` at commit f45727b: SIGNOFF PASS, 29 passed, with the figures of
  release 2.1, so the level's rows did not change.
- 64 tags, ``make signoff-level-dumai_ats_64tags SIGNOFF_FLAGS=--record`` at commit e3ca229: SIGNOFF PASS, 29
  passed, 20 figures written, every own check passed.

Between those runs and the release commit only the Makefile's kit step of ``make signoff-level`` (4a1e846),
comments in ``flow/setup.tcl`` and ``flow/cts.tcl``, and documents and records changed.

Release run
-----------

``make release`` runs on a clean clone of the commit tagged ``3.0`` with an empty build folder. It builds both
levels side by side from synthesis to GDS and views, runs the sign-off command under the release bars at each, and
runs every own check of both levels and the kit, output-arc and pin scaling cases. It exits 0 only with SIGNOFF
PASS at both levels and every own check passed.

Release run
-----------

``make release`` on a clean clone of commit ba263d5, with an empty build folder and an empty ``HOME``, on this
15-core machine, 62 minutes:

.. code-block:: text

   signoff: dumai_ats SIGNOFF PASS dumai_ats: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff-level: dumai_ats status 0
   signoff: dumai_ats_64tags SIGNOFF PASS dumai_ats_64tags: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff-level: dumai_ats_64tags status 0
   signoff: status 0

- Both levels passed placement, size, design, structure, grid, crossings, lvs, equiv, parasitics, electrical,
  slack, corners, bench, macros, power, rtl, coverage, ir, routing, gatesim, drc, mutants, exceptions,
  constrained, clocks, sdc, goals, faults and record (22 of 22 figures within ``runs/signoff.csv`` at each level).
  The lock group has no locked copy to compare in a clone outside the project's folder, so it reads not
  applicable there; ``signoff lock`` passes in the project's folder.
- The final DEFs equal the record runs' (sha256 43234e119e5d at 48 tags, 06cb1131a4f4 at 64), and so do the sign-off
  figures that the README gives.
- Every own check of both levels passed: floorplan (56.3% and 56.6%), SLVT (1.7% and 1.9%), clock trees (final
  and routed), views (0 of 3,406 checks apart at each corner), scan shift through all 16 chains, four-state
  reset, memory map, port trace (147,828 and 154,452 cycles), worst paths, path classes and equivalence, each
  with its failing cases, and the kit, output-arc and pin scaling cases.

Commit ba263d5 is release 3.0 and carries the tag ``3.0``. Its README gives the port trace's cycle counts of the
groundwork (147,520 at 48 tags and 154,032 at 64), measured before the bench's 64-tag changes, where this run gave
147,828 and 154,452. Every other figure of its README equals this run's. The main line corrects the two counts.

Second release run
------------------

``make release`` ran again on a clean clone of commit bd1dc8b, which differs from ba263d5 only in the README's two
cycle counts, this record and the run table. It built the same final layouts and passed every own check at both
levels, but the sign-off command failed its faults group at both levels (28 passed; failed: faults), 48 minutes:

.. code-block:: text

   fail age_limit_three_cycles_late: no item of bench:run/test=registers went from pass to fail (error run: make
   exited with 2: Vbench___024root__0.cpp:2009:90: fatal error: error writing to /tmp/ccfdi1hg.s: No space left on
   device; ...)

The machine's disk had filled up with the builds of earlier runs, and each faulted copy's bench failed to
compile. After we cleared space, the faults group alone (``signoff run ... --only faults``, with an ``--out`` of
its own, on the same clone) gave ``PASS  faults       5 of 5 items passed`` at both levels (428 s at 48 tags, 441 s at 64). This run is not a release run, and no tag points at bd1dc8b.
