Simulation checks at 64 tags
============================

Release 3.0 builds the block at two levels from one RTL, ``dumai_ats`` with 48 tags and ``dumai_ats_64tags`` with
64, and the level's design file sets the tag count through the define ``DUMAI_ATS_TAGS`` (48 where it is unset).
Synthesis and the sign-off command's bench read the define, but our own simulation checks (port trace, memory map
and reset) passed no define to the simulator. At ``LEVEL=dumai_ats_64tags`` they therefore ran 48 tags and passed
without any sign of it. On commit f7b003d both passed, and the workload run of each printed ``FIGURE tags 48``:

.. code-block:: text

   port_trace: PASS every port equal to the reference in 12 runs, 147520 cycles of 1703 port bits
   memory_map: PASS every macro write matched the memory map in 4 runs (requests judged: test=workload 214, ...)

Defines in the simulation checks
--------------------------------

Each check now writes the design file's defines into the simulator's argument file as ``+define+NAME=VALUE``
lines. The reset check takes the RTL's defines, and the port trace and the memory map, which compile the RTL and
the testbench together, take both and require the same names with the same values in each. The design file is
read with its JSON types, because the JSON reader of our Tcl scripts turns a list of one number into that number.
A define that is not a name with an integer or a word, defines that are not an object, and a name that only one
part sets or that the two parts set to different values all fail the check before any run. Each check rejects one
such design file in its ``test-`` target:

=========== ============================ ==================================================================
check       design file                  verdict
=========== ============================ ==================================================================
reset       tag count a list             ``the RTL defines give DUMAI_ATS_TAGS the value [64], not an
                                         integer or a word``
memory map  bench defines a list         ``the testbench defines are not an object of names and values``
port trace  bench at the other count     ``sets DUMAI_ATS_TAGS to 64 for the RTL and to 48 for the
                                         testbench, which one simulation cannot hold``
port trace  both at the other count      ``gives DUMAI_ATS_TAGS=48, but the reference was recorded with
                                         DUMAI_ATS_TAGS=64``
=========== ============================ ==================================================================

The last case comes from a second guard: the port trace records the defines of its reference and refuses to
compare a design file with others.

The reference of the port trace
-------------------------------

The port trace compares every port with the RTL of release 1.1 plus the trial ``clk``-domain copy of AGE_LIMIT.
The 1.1 top fixes ``NUM_TAGS`` at 48 and has no define. With the bench at 64 tags the reference had no tag for a
49th window, so its Translation Requests stopped at 48 tags in flight. We made the tag count a change of the
reference. ``tests/trace/rtl_1.1`` stays byte for byte the released 1.1 RTL, and a second patch,
``tests/cases/reference_tag_count.patch``, is applied after the AGE_LIMIT copy. It adds the same define block to
the package and lets the top's ``NUM_TAGS`` default to it, exactly as ``rtl/`` reads it, so the reference is the
48-tag release 1.1 wherever the define is unset. The reference's traces are recorded for each level under that
level's check folder, and their stamp holds both patches, the design file and the script that reads the defines.

On the 64-tag level, without the second patch, the reference differed from ``rtl/`` in 5 of the 12 runs, each
first at a Translation Request that the reference did not offer, and the other 7 gave equal traces.

.. code-block:: text

   test=workload: first difference at cycle 502: ctl_tr_valid 0 against 1 and 2 more ports
   test=collisions: first difference at cycle 311: ctl_tr_valid 0 against 1 and 3 more ports
   test=errors: first difference at cycle 8613: ctl_tr_valid 0 against 1 and 3 more ports
   test=invalidation: first difference at cycle 12704: ctl_tr_valid 0 against 1 and 2 more ports
   test=wakes: first difference at cycle 10117: ctl_tr_valid 0 against 1 and 3 more ports

With the patch, the 48-tag reference gave the same 12 traces, byte for byte, as the reference of f7b003d.

Runs
----

Every figure below is from commit 20b4e92, with ``SIMULATION_THREADS=3``, one check at a time. The 64-tag
netlist is the synthesis of the RTL of f7b003d, whose inputs are unchanged since (69,194 cells, 25,668
registers).

=================================== ============================================= =============================================
check                               ``dumai_ats`` (48 tags)                       ``dumai_ats_64tags`` (64 tags)
=================================== ============================================= =============================================
``make port-trace``                 PASS, 12 runs, 147,520 cycles of 1,703 port   PASS, 12 runs, 154,032 cycles of 1,703 port
                                    bits, 31.6 s with the reference               bits, 36.7 s with the reference
``make test-port-trace``            PASS, 5 cases rejected, 27.7 s                PASS, 5 cases rejected, 28.0 s
``make memory-map``                 PASS, 4 runs, every reached row written       PASS, 4 runs, every row written
``make test-memory-map``            PASS, 4 cases rejected                        PASS, 4 cases rejected
``make reset-unknown``              PASS on RTL and synthesized netlist, 3,830    PASS on RTL and synthesized netlist, 3,830
                                    samples each                                  samples each
``make test-reset-unknown``         PASS, 4 cases rejected                        PASS, 4 cases rejected
=================================== ============================================= =============================================

Four runs of the port trace take more cycles at 64 tags, and the other eight, the workload among them, take the
same number at both levels:

=================== ========== ==========
run                 48 tags    64 tags
=================== ========== ==========
collisions          19,621     20,053
errors              14,285     16,553
invalidation        24,513     27,585
wakes               32,305     33,045
the other 8 runs    56,796     56,796
total               147,520    154,032
=================== ========== ==========

Each check was seen to run 64 tags at the 64-tag level. Every argument file there begins with
``+define+DUMAI_ATS_TAGS=64``. In the port trace the workload run prints ``64 tags used, 64 SENT at most`` and
``FIGURE tags 64``, and the tag sweep of the invalidation run ``64 tags, 3264 Invalidate Requests``. Each memory
map run prints ``memory map rows: 64 tags`` and writes rows 64 to 127 of FS2, which only tags 48 to 63 reach. For
the reset check a scratch top compiled with the check's argument file printed ``dut NUM_TAGS 64, tag_sent 64
bits``, and the 64-tag netlist holds tag-state registers up to bit 191 of 3 x 64 (143 in the 48-tag netlist).

The test cases of the port trace did not depend on 48 tags. At 64 tags the one-cycle-late fill still fails in the
latency run at ``cache_fill_valid``, and the late done pulse in the workload run at ``cache_miss_ready`` in cycle
32, as at 48.

Memory map coverage
-------------------

The memory map check now requires every row that the level's tags reach to be written and judged at least once
over its runs. Both levels pass with the four runs of ``MEMORY_MAP_RUNS``:

=================== ============================== ============================== ==========================
level               FS0, FS1, WS0, WS1             FS2, FS3, WS2, WS3             CTX0, CTX1
=================== ============================== ============================== ==========================
48 tags             rows 0 to 127 written          rows 0 to 63 written           rows 0 to 47 written
64 tags             rows 0 to 127 written          rows 0 to 127 written          rows 0 to 63 written
=================== ============================== ============================== ==========================

At 48 tags, rows 64 to 127 of FS2, FS3, WS2 and WS3 and rows 48 to 63 of the context belong to tags 48 to 63,
which never exist, and the check does not ask for them. Requests judged were 214, 979, 593 and 702 in the
workload, collisions, errors and invalidation runs at 48 tags, and 278, 1,015, 659 and 731 at 64 tags. The new
case, the invalidation run alone, fails at both levels:

.. code-block:: text

   rows reached at 64 tags but never written in the 1 runs: FS0 16 of 128 rows missing, first row 51;
   FS1 28 of 128 rows missing, first row 27; FS2 13 of 128 rows missing, first row 2; FS3 24 of 128 ...
   rows reached at 48 tags but never written in the 1 runs: FS0 16 of 128 rows missing, first row 43;
   FS1 25 of 128 rows missing, first row 42; FS2 9 of 64 rows missing, first row 3; FS3 15 of 64 ...

Reset at 64 tags
----------------

We read the reset logic of every unit: the reset registers of the top, the coalescer and its windows, the request
builder, the fragment tracker, the tag table, the dispatcher, the invalidation reconciler with its slots and
compare, the register block, the memory wrappers and the clock gate. Every per-tag control bit (tag state, STALE,
pair-done, reissue) is cleared as a whole vector in one cycle, and the DONE order is emptied by its pointers.
Nothing steps through the tags. The deepest clears take one register more, the event counters through their clear
register and the slots' snapshot and owed bits, which follow the tag states. A scratch simulation from an unknown
start, with the reset check's argument files, saw these registers cleared at these ``clk`` edges with ``rst_n``
low, the same at 48 and 64 tags:

=============================================================== ======
state                                                            edge
=============================================================== ======
tag state, STALE, pair-done, reissue, DONE order, free offer      2
window open bits, tracker and dispatcher valids                  2
event counters, slot snapshots, owed bits                        3
=============================================================== ======

The 16 ``clk`` cycles of the interface specification therefore hold at 64 tags, which the interface
specification now states. The reset check holds ``rst_n`` for exactly those 16 cycles and passed on the 64-tag RTL
and netlist.

The bench
---------

``tb/memory_map.sv``, which the sign-off bench also compiles, changed, so ``signoff run --only design,bench -j 3``
ran at both levels on the testbench as committed in 182d8d3. Both passed design and bench, 16 of 16 bench items, with
377.7 translations per 1,000 cycles and 48 tags in 15.6 s of simulation, and 503.6 and 64 tags in 19.8 s.

Not checked, and open
---------------------

- The memory map check also refuses a bench whose tag count differs from the design file's ``DUMAI_ATS_TAGS``.
  No design file that passes the define guard reaches it, so it was not seen to fail.
- Without the reference patch, 4 of the 5 differing runs also failed the bench, but the workload run at 64 tags
  passed the bench on the 48-tag reference, with ``FIGURE tags 48``. Only the sign-off limit on the bench's tag
  count would stop a 48-tag design there.
- The scan shift check was not run at 64 tags, since the level has no final netlist yet. It reads a netlist and
  its chains and takes no define.
- The reset check on a netlist takes the RTL's defines, which the netlist does not read. Its tag count is that of
  the synthesis.
- The 48-tag and 64-tag netlists were not synthesized again here. Their stamps match the current inputs.
