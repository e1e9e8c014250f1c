Failing cases at 64 tags
========================

Two checks added for the 64-tag level had never been seen to fail: the refill bound of the streams test in the
collisions run, and the memory map check's comparison of the testbench's tag count with the design file's
``DUMAI_ATS_TAGS``. We made each of them fail once at both levels. The refill bound needed a scratch copy of the
bench, since no change of the RTL can reach it. The comparison now has a committed case in ``make
test-memory-map``.

Streams refill bound
--------------------

After a streams round in which a held tag of half 0 completes, the bench takes windows one at a time until every
tag of half 0 is held again. It fails when more than ``NUM_TAGS - POOL_TAGS + 4`` windows have been taken, where
``POOL_TAGS`` is the 32 tags of half 0. That is 36 windows at 64 tags and 20 at 48.

At the start of a refill the free tags are the ``NUM_TAGS - 32`` tags of half 1 and the one tag of half 0 that
has just completed. The windows taken on the way stay held until the pool is full, so no allocation order can take
more than ``NUM_TAGS - 31`` windows (33 at 64 tags, 17 at 48). The bound lies three windows above that:

- A design that withholds the freed tag runs out of tags after ``NUM_TAGS - 32`` windows, and the next window's
  wait for its Translation Request (320 cycles) fails first.
- A design that hands out a tag that is still held fails the reference model's tag ownership check at that
  Translation Request.
- The RTL offers the lowest free tag, so every refill takes one window.

The bound therefore judges no design, and a bound tightened by one (``+ 3``) is still out of reach. To see it
fail, we combined a legal change of the RTL that makes the refill as slow as it can be with a bench whose bound is
the first value that this order exceeds. The interface specification (Request builder) leaves free which free tag
is taken, so the tag table of the copy offers the highest free tag first:

.. code-block:: diff

   --- a/rtl/tag_table.sv
   +++ b/rtl/tag_table.sv
   @@ -160,7 +160,13 @@
      logic [6:0]          free_choice;
    
      assign free_candidates = is_free & ~alloc_hit;
   -  assign free_choice = lowest_set(64'(free_candidates));
   +
   +  // Scratch: the highest free tag is offered first, the slowest legal order for the streams refill
   +  logic [63:0] free_reversed;
   +  logic [6:0]  reversed_choice;
   +  assign free_reversed = {<<{64'(free_candidates)}};
   +  assign reversed_choice = lowest_set(free_reversed);
   +  assign free_choice = {reversed_choice[6], 6'(6'd63 - reversed_choice[5:0])};
    
      always_ff @(posedge clk) begin
        if (!reset_n) begin

and the bench of the copy bounds the refill at ``NUM_TAGS - POOL_TAGS``:

.. code-block:: diff

   --- a/tb/bench_tests.sv
   +++ b/tb/bench_tests.sv
   @@ -2584,7 +2584,7 @@
          else
            stream_pool.push_back(stream_taken[0]);
          attempts++;
   -      if (attempts > NUM_TAGS - POOL_TAGS + 4) begin
   +      if (attempts > NUM_TAGS - POOL_TAGS) begin
            fail($sformatf("streams: %0d windows taken and still only %0d held tags outside half %0d", attempts,
                           stream_pool.size(), STREAM_HALF));
            finish_bench();

To show what a withheld tag runs into instead, a second copy keeps the bench as committed and never offers a tag of
half 0 again once it has been released. The first such release in the collisions run is the held tag that
completes in the third streams round, so the first refill is the first place where it shows:

.. code-block:: diff

   --- a/rtl/tag_table.sv
   +++ b/rtl/tag_table.sv
   @@ -159,7 +159,21 @@
      logic [NUM_TAGS-1:0] free_candidates;
      logic [6:0]          free_choice;
    
   -  assign free_candidates = is_free & ~alloc_hit;
   +  // Scratch: a tag of half 0 is never offered again once it has been released
   +  logic [NUM_TAGS-1:0] withheld;
   +  always_ff @(posedge clk) begin
   +    if (!reset_n) begin
   +      withheld <= '0;
   +    end else begin
   +      for (int t = 0; t < NUM_TAGS && t < 32; t++) begin
   +        if (release_hit[t]) begin
   +          withheld[t] <= 1'b1;
   +        end
   +      end
   +    end
   +  end
   +
   +  assign free_candidates = is_free & ~alloc_hit & ~withheld;
      assign free_choice = lowest_set(64'(free_candidates));
    
      always_ff @(posedge clk) begin

Each copy is the tree of commit dde0756 with its patches applied by ``patch -p1``. The sign-off command's bench
check ran in the copy's root:

.. code-block:: text

   signoff run signoff/dumai_ats_64tags.toml --only bench -j 3 --out OUT
   signoff run signoff/dumai_ats.toml --only bench -j 3 --out OUT

========================================== ========================================= =========================================
copy                                       64 tags                                   48 tags
========================================== ========================================= =========================================
highest free tag first, bound ``+ 0``      collisions fails at the bound, cycle      collisions fails at the bound, cycle
                                           2,199, 15 of 16 items                     1,607, 15 of 16 items
highest free tag first, bound ``+ 1``      PASS, 16 of 16 items, stream holds 452    PASS, 16 of 16 items, stream holds 347
RTL as committed, bound ``+ 3``            PASS, 16 of 16 items, stream holds 305    PASS, 16 of 16 items, stream holds 268
tag of half 0 withheld once released,      collisions fails in the first refill,     collisions fails in the first refill,
bench as committed                         cycle 2,494, 11 of 16 items               cycle 1,902, 11 of 16 items
========================================== ========================================= =========================================

The failing lines of the collisions run, with the line that each run printed just before it:

.. code-block:: text

   highest free tag first, bound + 0, 64 tags
   fail run/test=collisions: BENCH FAIL, after: BENCH ERROR cycle 2199: streams: 33 windows taken and still only 32 held tags outside half 1
   streams: waiting tag 63 behind tag 31, first read lost 3 cycles
   BENCH ERROR cycle 2199: streams: 33 windows taken and still only 32 held tags outside half 1

   highest free tag first, bound + 0, 48 tags
   fail run/test=collisions: BENCH FAIL, after: BENCH ERROR cycle 1607: streams: 17 windows taken and still only 32 held tags outside half 1
   streams: waiting tag 47 behind tag 31, first read lost 3 cycles
   BENCH ERROR cycle 1607: streams: 17 windows taken and still only 32 held tags outside half 1

   tag of half 0 withheld, 64 tags
   fail run/test=collisions: BENCH FAIL, after: BENCH ERROR cycle 2494: expected 130 Translation Requests by now, saw 129
   streams: waiting tag 32 behind tag 0, first read lost 3 cycles
   BENCH ERROR cycle 2494: expected 130 Translation Requests by now, saw 129

   tag of half 0 withheld, 48 tags
   fail run/test=collisions: BENCH FAIL, after: BENCH ERROR cycle 1902: expected 98 Translation Requests by now, saw 97
   streams: waiting tag 32 behind tag 0, first read lost 3 cycles
   BENCH ERROR cycle 1902: expected 98 Translation Requests by now, saw 97

The highest-first order took exactly ``NUM_TAGS - 31`` windows, passing at ``+ 1`` and failing at ``+ 0``, and
it passed the other eleven runs as well. With a tag withheld, four more runs failed: the workload run because its
measured tag did not complete its rounds, and the errors, invalidation and wakes runs at a wait for a Translation
Request. The bound is checked after the window's tag has been counted, so the window
that completes the pool can still fail it, and the message then reads "still only 32" with all 32 tags held.

Tag count of the memory map check
---------------------------------

The check compares the tag count that the testbench prints with ``DUMAI_ATS_TAGS`` of the design file. The
define guard already refuses a design file whose RTL and testbench defines differ, so the case has to change the
count on the way from the define to the simulation. ``tests/cases/memory_map_fixed_tags.tcl`` copies the RTL and
replaces the default in ``dumai_ats_pkg.sv`` by a fixed count, the other level's:

.. code-block:: text

   `undef DUMAI_ATS_TAGS
   `define DUMAI_ATS_TAGS 64

The testbench is compiled after the RTL and takes the same count. The case's design file, written by
``design_with_changed_defines.py stated_tags``, states the level's own count for the RTL and the testbench, also
at 48 tags, where ``design.json`` sets no define and the check makes no comparison. ``make test-memory-map`` runs
the errors run on that copy and requires exit 1 and the comparison's line. This was run at commit d83a64e:

.. code-block:: text

   make test-memory-map LEVEL=dumai_ats
   memory_map: FAIL the testbench ran with 64 tags, but build/checks/cases/design_stated_tags.json sets DUMAI_ATS_TAGS to 48
   make test-memory-map LEVEL=dumai_ats_64tags
   memory_map: FAIL the testbench ran with 48 tags, but build/checks/dumai_ats_64tags/cases/design_stated_tags.json sets DUMAI_ATS_TAGS to 64

Both targets passed with the other four cases rejected as before, and ``make memory-map`` passed at both levels,
with 4 runs and every reached row written. The errors run of the case printed ``memory map rows: 64 tags`` (48 at
the 64-tag level) and ``BENCH PASS``. To see that only the comparison rejects the case, a scratch copy of d83a64e
had the comparison's condition set false. The check then passed the case and the target stopped:

.. code-block:: text

   memory_map: PASS every macro write matched the memory map in 1 runs with DUMAI_ATS_TAGS=48, and every row that 64 tags reach was written: ...
   memory_map_fixed_tags: the check did not reject its case

Not run, and open
-----------------

- The refill bound stays as it is in the bench. As committed it cannot fail, and a withheld tag is caught by the
  wait for a Translation Request instead.
- The highest-first copy was not run with the bench's own bound of ``+ 4``. It passed at ``+ 1``, which is
  stricter.
- The scratch copies ran the sign-off command's bench check alone. Coverage, mutants and the netlists were not
  run on them.
- In ``make memory-map`` at 48 tags the comparison is never made, since ``design.json`` sets no define. The
  package default stands for 48 there.
- The comparison reads the define's value as a Tcl number. A value written with a leading zero, such as
  ``064``, which the simulator reads as 64, would be taken as octal and rejected. No design file holds one.
