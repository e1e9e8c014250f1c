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
