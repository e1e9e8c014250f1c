--- a/tb/bench_cycle.sv
+++ b/tb/bench_cycle.sv
@@ -490,11 +490,17 @@
           (!cache_inv_valid || cache_inv_data != previous_cinv_data || cache_inv_slot != previous_cinv_slot))
         fail("cache_inv_valid, data or slot changed before the invalidation was taken");
 
-      // completion port: ready in every other cycle, whatever valid does
+      // completion port: ready at most in every other cycle, whatever valid does, and low twice in a row only for
+      // a hold
       if (beat_taken_last_edge && ctl_cpl_ready)
         fail("ctl_cpl_ready high in the cycle after a beat was taken");
-      if (strict_cpl_ready && !previous_in_reset && ctl_cpl_ready == previous_cpl_ready)
-        fail($sformatf("ctl_cpl_ready %0d in two cycles in a row", ctl_cpl_ready));
+      if (!previous_in_reset && ctl_cpl_ready && previous_cpl_ready)
+        fail("ctl_cpl_ready 1 in two cycles in a row");
+      if (!previous_in_reset && !ctl_cpl_ready && !previous_cpl_ready) begin
+        if (!previous_in_reset_before && !previous_cpl_ready_before)
+          fail("ctl_cpl_ready 0 in three cycles in a row, so the tracker held in two cycles in a row");
+        model.ready_held(n - 1);
+      end
 
       // both miss ready bits are one decision
       if (cache_miss_ready[0] != cache_miss_ready[1])
@@ -599,6 +605,7 @@
                             cache_wake_source_valid, cache_wake_error);
       while (model.retired.size() > 0)
         cache.retire(model.retired.pop_front());
+      model.check_deadlines(n);
       if (cache_fill_valid != 0 || cache_wake_valid != 0)
         last_progress = n;
     end
@@ -788,7 +795,9 @@
     if (model.sent_count > max_sent)
       max_sent = model.sent_count;
 
+    previous_in_reset_before = previous_in_reset;
     previous_in_reset = in_reset || !checks_armed;
+    previous_cpl_ready_before = previous_cpl_ready;
     previous_cpl_ready = ctl_cpl_ready;
     previous_fill_data = cache_fill_data;
     previous_wake_source = cache_wake_source;
--- a/tb/bench_tests.sv
+++ b/tb/bench_tests.sv
@@ -18,6 +18,9 @@
   function automatic void finish_bench();
     model.now = cycle;
     model.final_checks();
+    $display("bounds: pair wait at most %0d cycles over %0d pairs (%0d at %0d), first fill with no DONE tag ahead at most %0d cycles over %0d tags, %0d tracker holds",
+             model.pair_wait_max, model.pair_wait_samples, model.pair_wait_long, PAIR_WAIT_BOUND, model.busy_fill_max,
+             model.busy_fill_samples, model.holds);
     if (model.errors == 0) begin
       $display("bench: %0d cycles, %0d requests, %0d reissues (%0d ambiguous), %0d Invalidate Requests",
                cycle, model.next_serial - 1, model.reissue_definite, model.reissue_ambiguous, model.count_definite[CNT_INVALIDATE]);
@@ -270,6 +273,15 @@
     latency_case(8'hFF, KIND_NORMAL, 60, 1);
     latency_case(8'h1F, KIND_NORMAL, 60, 1);
     latency_case(8'hFF, KIND_NORMAL, 0, 4);
+
+    // windows that close on their last page, one tag each, so that no completion of another tag moves their beats
+    set_age_limit(12);
+    latency_case(8'hFF, KIND_NORMAL, 0, 1);
+    latency_case(8'hFF, KIND_SPLIT, 0, 1);
+    latency_case(8'hFF, KIND_LARGE, 0, 1);
+    latency_case(8'h7E, KIND_NORMAL, 0, 1);
+    latency_case(8'hE7, KIND_NORMAL, 0, 1);
+    latency_case(8'hFF, KIND_NORMAL, 60, 1);
     check_idle_registers();
     if (model.latency_samples < 12)
       fail($sformatf("only %0d uncontended latency samples", model.latency_samples));
@@ -1994,6 +2006,365 @@
     check_idle_registers();
   endtask
 
+  // STREAMS
+
+  // Every window of the streams run has a key of its own, so that an Invalidate Request matches one tag alone. The
+  // stream goes to the tags of one half while every tag of the other half waits held, so that each new window gets
+  // a tag of the stream's half and the request builder writes that half of the waiter store. The held tags have
+  // three slot pairs each (pages 0, 2 and 4).
+  localparam int STREAM_TAGS = 9;
+  localparam int STREAM_HALF = 1;
+  localparam logic [7:0] POOL_MASK = 8'h15;
+  localparam int POOL_TAGS = STREAM_HALF == 1 ? HALF_TAGS : NUM_TAGS - HALF_TAGS;
+  localparam int STREAM_HOLDS_MIN = 20;
+  localparam int STREAM_LONG_WAITS_MIN = 5;
+
+  typedef struct {
+    int         ahead;         // stream tags whose first TLP goes ahead of the waiting tag's last TLP
+    logic [7:0] mask;          // the waiting tag's window
+    bit         split;         // the waiting tag's response as two TLPs
+    bit         three;         // odd stream tags answer three entries first, so some second pairs write one bank
+    int         pace;          // edges between the TLPs of the stream beyond the one they need
+    bit         other;         // a held tag of the other half completes just ahead of the waiting tag
+    int         builds;        // windows presented build_delay cycles after the stream starts
+    int         build_delay;
+    bit         stale;         // an Invalidate Request for a stream tag as the stream starts
+    int         reset_after;   // core reset this many cycles after the waiting tag's last beat, 0 for none
+  } stream_case_t;
+
+  int            stream_keys = 0;
+  longint        stream_ready_edge = 0;
+  int            stream_pace = 0;
+  request_record stream_taken[$];
+  request_record stream_pool[$];               // held tags of the other half, answered at the end
+  int            reissue_max = 0;
+  int            reissue_samples = 0;
+  int            stale_rounds = 0;
+  int            builds_in_dispatch = 0;
+  int            first_read_long = 0;          // waiting tags whose first read lost three cycles
+
+  function automatic void stream_present(logic [7:0] mask);
+    present_window(8'h31, 20'h03100 + 20'(stream_keys), 0, 49'h0_0000_0030_000 + 49'(stream_keys), mask, 1, 30, 10);
+    stream_keys++;
+  endfunction
+
+  // Windows presented at once, their responses held, and their requests in the order taken.
+  task automatic stream_allocate(int count, logic [7:0] mask);
+    int request_base;
+    request_base = tr_edges.size();
+    stream_taken.delete();
+    for (int i = 0; i < count; i++)
+      stream_present(mask);
+    wait_requests(request_base + count, 20 * count + 300);
+    for (int i = request_base; i < request_base + count; i++)
+      stream_taken.push_back(model.requests[model.tag_request[int'(tr_headers[i][39:32])]]);
+  endtask
+
+  // A response's held TLPs give way to TLPs of chosen sizes, presented in the order of the calls.
+  function automatic void drop_held(request_record r);
+    for (int i = host.held_back.size() - 1; i >= 0; i--)
+      if (host.held_back[i].serial == r.serial)
+        host.held_back.delete(i);
+    r.tlps_total = 0;
+  endfunction
+
+  function automatic void stream_piece(request_record r, int first, int count);
+    host.add_tlp(r, STATUS_OKAY, r.entries, first, count, 8 * (r.entries.size() - first), stream_ready_edge,
+                 first + count == r.entries.size());
+    stream_ready_edge += 1 + stream_pace;
+  endfunction
+
+  function automatic bit in_pool(int serial);
+    foreach (stream_pool[i])
+      if (stream_pool[i].serial == serial)
+        return 1;
+    return 0;
+  endfunction
+
+  // Everything but the held tags of the other half has finished.
+  task automatic wait_stream_drained(int limit);
+    int quiet;
+    longint start;
+    quiet = 0;
+    start = cycle;
+    while (quiet < 24) begin
+      @(posedge clk);
+      if (host.pending.size() > 0 || cpl_tlp != null || model.sent_count != stream_pool.size() ||
+          cache.handed.size() != 3 * stream_pool.size() || cache.waiting_total() > 0 || model.held != 0 ||
+          inv_queue.size() > 0 || inv_current != null || cache.done_due.size() > 0 || ctl_tr_valid ||
+          cache_fill_valid != 0 || cache_wake_valid != 0)
+        quiet = 0;
+      else
+        quiet++;
+      if (cycle - start > limit) begin
+        fail($sformatf("streams: not drained after %0d cycles (%0d TLPs, %0d SENT, %0d misses handed, %0d held tags)",
+                       limit, host.pending.size(), model.sent_count, cache.handed.size(), stream_pool.size()));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // Windows are taken until every tag of the other half is held again, and tags of the stream's half taken on the
+  // way are answered.
+  task automatic stream_refill();
+    request_record extra[$];
+    int attempts;
+    attempts = 0;
+    while (stream_pool.size() < POOL_TAGS) begin
+      stream_allocate(1, POOL_MASK);
+      if (stream_taken[0].tag / HALF_TAGS == STREAM_HALF)
+        extra.push_back(stream_taken[0]);
+      else
+        stream_pool.push_back(stream_taken[0]);
+      attempts++;
+      if (attempts > 20) begin
+        fail($sformatf("streams: %0d windows taken and still only %0d held tags outside half %0d", attempts,
+                       stream_pool.size(), STREAM_HALF));
+        finish_bench();
+      end
+    end
+    foreach (extra[i])
+      host.release_request(cycle + 1, extra[i].serial);
+    wait_stream_drained(1000);
+  endtask
+
+  // Every tag taken and held, then the tags of the stream's half answered, so that they are free again.
+  task automatic stream_setup();
+    host.hold_all = 1;
+    stream_pool.delete();
+    stream_allocate(NUM_TAGS, POOL_MASK);
+    foreach (stream_taken[i])
+      if (stream_taken[i].tag / HALF_TAGS == STREAM_HALF)
+        host.release_request(cycle + 1, stream_taken[i].serial);
+      else
+        stream_pool.push_back(stream_taken[i]);
+    if (stream_pool.size() != POOL_TAGS) begin
+      fail($sformatf("streams: %0d of %0d held tags outside half %0d, expected %0d", stream_pool.size(), NUM_TAGS,
+                     STREAM_HALF, POOL_TAGS));
+      finish_bench();
+    end
+    wait_stream_drained(1000);
+  endtask
+
+  // Reissue of a STALE tag whose completion ended within the stream, against the bound under traffic.
+  task automatic stream_reissue(request_record stale_tag, int request_base);
+    request_record again;
+    invalidation_record inv;
+    int starts;
+    int allowed;
+    int waited;
+    bit building;
+    longint start;
+    stale_rounds++;
+    start = cycle;
+    while (!(model.tag_request.exists(stale_tag.tag) && model.tag_request[stale_tag.tag] != stale_tag.serial)) begin
+      @(posedge clk);
+      if (cycle - start > 300) begin
+        fail($sformatf("streams: STALE tag %0d was not requested again", stale_tag.tag));
+        finish_bench();
+      end
+    end
+    again = model.requests[model.tag_request[stale_tag.tag]];
+    if (again.chain != stale_tag.chain)
+      fail($sformatf("streams: STALE tag %0d was taken by another window, not requested again", stale_tag.tag));
+    inv = model.invalidations[model.invalidations.size() - 1];
+    if (stale_tag.last_edge < inv.accept_edge + 12)
+      fail($sformatf("streams: the last beat of tag %0d came %0d cycles after its Invalidate Request, too soon to be sure it is STALE while SENT",
+                     stale_tag.tag, stale_tag.last_edge - inv.accept_edge));
+    wait_cycles(4);
+    if (stale_tag.filled != 0)
+      fail($sformatf("streams: tag %0d filled pages %b from the response that an Invalidate Request made STALE while SENT",
+                     stale_tag.tag, stale_tag.filled));
+    starts = 0;
+    foreach (model.requests[serial])
+      if (model.requests[serial].first_fill_cycle > stale_tag.last_edge &&
+          model.requests[serial].first_fill_cycle <= again.handshake_edge + 3)
+        starts++;
+    building = 0;
+    for (int i = request_base; i < tr_edges.size(); i++)
+      if (tr_edges[i] > stale_tag.last_edge && tr_edges[i] < again.handshake_edge)
+        building = 1;
+    waited = int'(again.handshake_edge - stale_tag.last_edge);
+    allowed = BUSY_REISSUE_WAIT + starts + (building ? BUILD_ALLOWANCE : 0);
+    $display("streams: STALE tag %0d requested again %0d cycles after its last beat, %0d tags started dispatch meanwhile, a window built ahead %0d, allowed %0d",
+             stale_tag.tag, waited, starts, building, allowed);
+    reissue_samples++;
+    if (waited > reissue_max)
+      reissue_max = waited;
+    if (waited > allowed)
+      fail($sformatf("streams: reissue of STALE tag %0d taken %0d cycles after its last beat under completion traffic, allowed %0d (%0d, plus %0d tags starting dispatch, plus %0d for a window built ahead)",
+                     stale_tag.tag, waited, allowed, BUSY_REISSUE_WAIT, starts, building ? BUILD_ALLOWANCE : 0));
+  endtask
+
+  // One stream of completion beats to the tags of one half while a tag of that half waits for dispatch: the first
+  // TLPs of the stream tags, the waiting tag's last TLP among them after the first few, then the rest of each
+  // stream tag, so that no stream tag is DONE ahead of the waiting one.
+  task automatic stream_round(stream_case_t c);
+    request_record waiting;
+    request_record other;
+    request_record stream[$];
+    request_record stale_tag;
+    request_record round_requests[$];
+    int request_base;
+    int entries;
+    int first_size;
+    longint start;
+
+    // tags of the half, every one held
+    stream_allocate(1, c.mask);
+    waiting = stream_taken[0];
+    stream_allocate(STREAM_TAGS, 8'hFF);
+    stream = stream_taken;
+    round_requests = stream;
+    round_requests.push_back(waiting);
+    foreach (round_requests[i])
+      if (round_requests[i].tag / HALF_TAGS != STREAM_HALF) begin
+        fail($sformatf("streams: tag %0d taken while every tag outside half %0d was held", round_requests[i].tag,
+                       STREAM_HALF));
+        finish_bench();
+      end
+    foreach (round_requests[i])
+      drop_held(round_requests[i]);
+    if (c.other) begin
+      other = stream_pool.pop_front();
+      drop_held(other);
+    end
+
+    // the stream, with the other half's tag right ahead of the waiting tag's last beat, so that its three reads
+    // move the waiting tag's first read by a cycle
+    stream_ready_edge = cycle + 2;
+    stream_pace = c.pace;
+    for (int i = 0; i < c.ahead; i++)
+      stream_piece(stream[i], 0, c.three && i % 2 == 1 ? 3 : 4);
+    entries = waiting.entries.size();
+    first_size = c.split && entries > 4 ? entries - 1 : 0;
+    if (first_size > 0)
+      stream_piece(waiting, 0, first_size);
+    if (c.other)
+      stream_piece(other, 0, other.entries.size());
+    stream_piece(waiting, first_size, entries - first_size);
+    for (int i = c.ahead; i < STREAM_TAGS; i++)
+      stream_piece(stream[i], 0, c.three && i % 2 == 1 ? 3 : 4);
+    for (int i = 0; i < STREAM_TAGS; i++)
+      stream_piece(stream[i], c.three && i % 2 == 1 ? 3 : 4, c.three && i % 2 == 1 ? 5 : 4);
+    if (c.stale) begin
+      stale_tag = stream[STREAM_TAGS - 3];
+      send_invalidation(stale_tag.function_number, stale_tag.pasid, 1, 0, stale_tag.low_page, 0);
+    end
+
+    // windows that close while the stream runs
+    request_base = tr_edges.size();
+    wait_cycles(c.build_delay);
+    for (int i = 0; i < c.builds; i++)
+      stream_present(8'hFF);
+
+    start = cycle;
+    while (!waiting.delivered) begin
+      @(posedge clk);
+      if (cycle - start > 400) begin
+        fail("streams: the waiting tag's completion was not taken");
+        finish_bench();
+      end
+    end
+
+    // core reset in mid-stream, with the controller's reset of the ctl_ interface
+    if (c.reset_after > 0) begin
+      wait_cycles(c.reset_after);
+      core_reset(16);
+      host.hold_all = 0;
+      stream_pool.delete();
+      wait_invalidate_all();
+      wait_until_quiet(2000);
+      return;
+    end
+
+    start = cycle;
+    while (!stream[STREAM_TAGS - 1].delivered) begin
+      @(posedge clk);
+      if (cycle - start > 600) begin
+        fail("streams: the stream's last completion was not taken");
+        finish_bench();
+      end
+    end
+    if (c.stale)
+      stream_reissue(stale_tag, request_base);
+
+    // answer everything of the round
+    begin
+      int answer[$];
+      foreach (host.held_back[i])
+        if (!in_pool(host.held_back[i].serial))
+          answer.push_back(host.held_back[i].serial);
+      foreach (answer[i])
+        host.release_request(cycle + 1, answer[i]);
+    end
+    wait_stream_drained(1500);
+    for (int i = request_base; i < tr_edges.size(); i++)
+      if (tr_edges[i] > waiting.last_edge && tr_edges[i] <= waiting.final_wake_cycle)
+        builds_in_dispatch++;
+
+    // The other half's tag reads its three pairs in a row without conflict, and the waiting tag's first read follows
+    // its last one, which leaves the port as a wake four cycles later. A fill three cycles after the read that won
+    // gives the lost cycles, and three of them mean that the read had its priority in a cycle with a second pair.
+    if (c.other) begin
+      int lost;
+      lost = int'(waiting.first_fill_cycle - other.final_wake_cycle);
+      $display("streams: waiting tag %0d behind tag %0d, first read lost %0d cycles", waiting.tag, other.tag, lost);
+      if (lost == 3)
+        first_read_long++;
+      stream_refill();
+    end else begin
+      $display("streams: waiting tag %0d, first fill %0d cycles after its last beat", waiting.tag,
+               waiting.busy_fill_latency);
+      if (waiting.busy_fill_latency < 0)
+        fail($sformatf("streams: the fill bound was not judged for waiting tag %0d", waiting.tag));
+    end
+  endtask
+
+  task automatic test_streams();
+    stream_case_t cases[$];
+    set_age_limit(12);
+    round_trip_min = 4;
+    round_trip_max = 8;
+    //                 ahead  mask    split three pace other builds delay stale reset
+    cases.push_back('{ 3,     8'hFF,  0,    0,    0,   0,    0,     0,    0,    0 });
+    cases.push_back('{ 2,     8'h55,  1,    1,    0,   0,    2,     0,    0,    0 });
+    cases.push_back('{ 4,     8'hFF,  1,    0,    0,   1,    0,     0,    1,    0 });
+    cases.push_back('{ 1,     8'h3C,  0,    1,    3,   0,    2,     6,    0,    0 });
+    cases.push_back('{ 3,     8'hAA,  1,    0,    0,   1,    2,     3,    1,    0 });
+    cases.push_back('{ 2,     8'hFF,  0,    0,    3,   0,    3,     0,    1,    0 });
+    cases.push_back('{ 2,     8'hFF,  1,    0,    0,   0,    2,     2,    1,    6 });
+    stream_setup();
+    foreach (cases[i])
+      stream_round(cases[i]);
+    cases.delete();
+    cases.push_back('{ 5,     8'hE7,  1,    1,    0,   1,    3,     4,    1,    0 });
+    cases.push_back('{ 3,     8'hFF,  0,    1,    3,   0,    2,     8,    0,    0 });
+    cases.push_back('{ 2,     8'hFF,  1,    0,    1,   1,    3,     0,    1,    0 });
+    stream_setup();
+    foreach (cases[i])
+      stream_round(cases[i]);
+    foreach (stream_pool[i])
+      host.release_request(cycle + 1, stream_pool[i].serial);
+    host.hold_all = 0;
+    stream_pool.delete();
+    wait_until_quiet(2000);
+    check_idle_registers();
+    $display("streams: %0d displaced first pairs (ready low in two cycles), %0d pairs and %0d first reads after three lost cycles, %0d windows built during a waiting tag's dispatch, %0d reissues measured",
+             model.holds, model.pair_wait_long, first_read_long, builds_in_dispatch, reissue_samples);
+    if (model.holds < STREAM_HOLDS_MIN)
+      fail($sformatf("streams: only %0d displaced first pairs, expected at least %0d", model.holds, STREAM_HOLDS_MIN));
+    if (model.pair_wait_long + first_read_long < STREAM_LONG_WAITS_MIN)
+      fail($sformatf("streams: only %0d reads waited for a second pair to pass, expected at least %0d",
+                     model.pair_wait_long + first_read_long, STREAM_LONG_WAITS_MIN));
+    if (reissue_samples != stale_rounds || reissue_samples == 0)
+      fail($sformatf("streams: %0d reissues measured in %0d rounds with a STALE tag", reissue_samples, stale_rounds));
+    $display("FIGURE pair_wait_cycles %0d", model.pair_wait_max);
+    $display("FIGURE busy_fill_cycles %0d", model.busy_fill_max);
+    $display("FIGURE busy_reissue_cycles %0d", reissue_max);
+    $display("FIGURE stream_holds %0d", model.holds);
+  endtask
+
   // RANDOM
 
   task automatic test_random();
@@ -2093,7 +2464,10 @@
     case (test_name)
       "workload":         test_workload();
       "latency":          test_latency();
-      "collisions":       test_collisions();
+      "collisions": begin
+        test_streams();
+        test_collisions();
+      end
       "errors":           test_errors();
       "invalidation":     test_invalidation();
       "inv_backpressure": test_inv_backpressure();
@@ -2101,6 +2475,7 @@
       "registers":        test_registers();
       "wakes":            test_wakes();
       "random":           test_random();
+      "streams":          test_streams();
       "tag_group_sweep":  tag_group_sweep();
       "window_group_sweep": window_group_sweep();
       "window_slot_sweep": window_slot_sweep();
--- a/tb/dumai_ats_tb.sv
+++ b/tb/dumai_ats_tb.sv
@@ -177,7 +177,6 @@
   int     random_register_percent = 0;
   int     axi_bready_percent = 100;
   int     axi_rready_percent = 100;
-  bit     strict_cpl_ready = 1;
   bit     cpl_behind_inv = 0;                  // the link keeps completions behind Invalidate Requests
   bit     cache_inv_hold = 0;
   int     stray_done_rate = 0;                 // per mille of cycles with a done pulse for a slot that waits for none
@@ -201,7 +200,9 @@
   invalidation_record inv_queue[$];
   logic [1:0]         previous_miss_ready = '0;
   bit                 previous_in_reset = 1;
+  bit                 previous_in_reset_before = 1;
   logic               previous_cpl_ready = 0;
+  logic               previous_cpl_ready_before = 0;
   logic [255:0]       previous_fill_data = '0;
   logic [95:0]        previous_wake_source = '0;
   logic [1:0]         previous_wake_error = '0;
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -3,6 +3,11 @@
 localparam int NUM_TAGS = 48;
 localparam int LATENCY_BOUND = 8;
 localparam int REISSUE_WAIT = 10;            // last beat of a stale SENT tag to its reissue, dispatch starts aside
+localparam int PAIR_WAIT_BOUND = 4;          // wakes of consecutive requested pairs of a tag, under any traffic
+localparam int BUSY_FILL_BOUND = 12;         // last beat to first fill with no DONE tag ahead, under any traffic
+localparam int BUSY_REISSUE_WAIT = 15;       // last beat of a stale SENT tag to its reissue, under any traffic
+localparam int BUILD_ALLOWANCE = 7;          // a window that the request builder finishes ahead of a reissue
+localparam int HALF_TAGS = 32;              // tags in one half of the fragment and waiter stores (tag[5])
 localparam int STALE_MARGIN = 40;            // acceptance to compare end, assumed upper bound
 localparam int COUNT_SLACK = 16;             // pipeline between a port event and its counter
 
@@ -191,6 +196,12 @@
   int           reissue_class;                 // 0 new window, 1 reissue, 2 reissue or an equal new window
   int           last_fill_pair;                // pairs go out in ascending order
   int           last_wake_pair;
+  longint       last_wake_cycle;               // wake of the pair before, for the pair wait
+  longint       final_wake_cycle;
+  bit           pair_wait_judged;              // first response of its chain, so every requested pair is read
+  bit           first_response;                // no pair of its chain done when it was delivered
+  bit           busy_fill_judged;
+  int           busy_fill_latency;             // last beat to first fill, where the bound applies
   bit           reissue_counted;               // REISSUE_COUNT may already hold its reissue
   int           reissue_possible_added;        // this request's own reissue count added the possible one
 
@@ -228,6 +239,12 @@
     partial_resolved = 0;
     last_fill_pair = -1;
     last_wake_pair = -1;
+    last_wake_cycle = -1;
+    final_wake_cycle = -1;
+    pair_wait_judged = 0;
+    first_response = 0;
+    busy_fill_judged = 0;
+    busy_fill_latency = -1;
     reissue_class = 0;
     reissue_counted = 0;
     reissue_possible_added = 0;
@@ -460,6 +477,19 @@
   int     reissue_definite;
   int     reissue_ambiguous;
 
+  // tracker beats that write the fragment store, by the cycle of their first pair, for the ready rule
+  longint first_pair_cycle[$];
+  int     first_pair_tag[$];
+  int     holds;
+
+  // bounds under traffic
+  int     finishing[$];                        // delivered responses, until their waiters are woken and a while after
+  int     pair_wait_max;
+  int     pair_wait_samples;
+  int     pair_wait_long;                      // pairs read after three lost cycles
+  int     busy_fill_max;
+  int     busy_fill_samples;
+
   // throughput window
   bit     throughput_on;
   longint throughput_fills;
@@ -504,6 +534,12 @@
     throughput_fills = 0;
     throughput_start = 0;
     memory_map = null;
+    holds = 0;
+    pair_wait_max = 0;
+    pair_wait_samples = 0;
+    pair_wait_long = 0;
+    busy_fill_max = 0;
+    busy_fill_samples = 0;
   endfunction
 
   function void fail(string message);
@@ -835,6 +871,10 @@
     foreach (awaiting_fill[i])
       if (awaiting_fill[i] != r.serial)
         requests[awaiting_fill[i]].contended = 1;
+    if (t.status == STATUS_OKAY && int'(t.header[9:1]) > 4 * beat) begin
+      first_pair_cycle.push_back(at_edge + 2);
+      first_pair_tag.push_back(r.tag);
+    end
     if (r.first_beat_edge < 0) begin
       r.first_beat_edge = at_edge;
       if (activity_before >= at_edge - 2)
@@ -859,6 +899,8 @@
     dispatch_order.push_back(r.serial);
     r.delivered = 1;
     r.last_edge = at_edge;
+    r.first_response = chains[r.chain].woken == 0;
+    finishing.push_back(r.serial);
     sent_count--;
     foreach (invalidations[i]) begin
       if (invalidations[i].accept_edge < at_edge && invalidation_may_mark(invalidations[i], r))
@@ -930,7 +972,9 @@
       index = int'(page - r.low_page);
       if (!r.failed[index] || r.woken[index] || int'(page[2:1]) <= r.last_wake_pair)
         continue;
-      if (newest_accept >= chains[r.chain].first_edge || r.last_edge >= now)
+      if (newest_accept >= chains[r.chain].first_edge && window_start(r, newest_accept) == null)
+        continue;
+      if (r.last_edge >= now)
         continue;
       if (chains[r.chain].requests[chains[r.chain].requests.size() - 1] != r.serial)
         continue;
@@ -940,6 +984,20 @@
     return best;
   endfunction
 
+  // The earliest request of r's chain, up to r, that the model could not tell from an equal new window and that
+  // was taken after a waiter taken at newest_accept, so that it may have opened that waiter's window; null if none.
+  function request_record window_start(request_record r, longint newest_accept);
+    foreach (chains[r.chain].requests[i]) begin
+      request_record q;
+      if (!requests.exists(chains[r.chain].requests[i]))
+        continue;
+      q = requests[chains[r.chain].requests[i]];
+      if (q.reissue_class == 2 && q.handshake_edge > newest_accept && q.handshake_edge <= r.handshake_edge)
+        return q;
+    end
+    return null;
+  endfunction
+
   // Responses ahead of this one in DONE order are finished.
   function bit dispatch_reached(int serial);
     int position;
@@ -1104,13 +1162,16 @@
       r = requests[serial];
       chain = chains[r.chain];
       if (r.reissue_class != 0 && newest >= chain.first_edge && newest < r.handshake_edge) begin
-        split_chain(r);
+        request_record start;
+        start = window_start(r, newest);
+        split_chain(start != null ? start : r);
         chain = chains[r.chain];
       end
       index = int'(first.miss.page - r.low_page);
       if (int'(first.miss.page[2:1]) < r.last_wake_pair ||
           (int'(first.miss.page[2:1]) == r.last_wake_pair && r.woken[index]))
         fail($sformatf("wake for page %h of tag %0d after a later slot pair", first.miss.page, r.tag));
+      pair_wait(r, int'(first.miss.page[2:1]), cycle);
       r.last_wake_pair = int'(first.miss.page[2:1]);
       if (first.miss.page >= r.low_page && index < r.pages) begin
         if (r.woken[index])
@@ -1163,6 +1224,151 @@
     end
   endfunction
 
+  // BOUNDS UNDER TRAFFIC
+
+  // The wakes of consecutive requested pairs of a tag leave at most PAIR_WAIT_BOUND cycles apart. A response after
+  // a reissue also spends a cycle on each pair done before it, so only a chain's first response is judged.
+  function void pair_wait(request_record r, int pair, longint cycle);
+    int gap;
+    if (r.last_wake_cycle < 0) begin
+      r.pair_wait_judged = chains[r.chain].woken == 0;
+      r.last_wake_cycle = cycle;
+      r.final_wake_cycle = cycle;
+      return;
+    end
+    r.final_wake_cycle = cycle;
+    if (pair == r.last_wake_pair || !r.pair_wait_judged) begin
+      r.last_wake_cycle = cycle;
+      return;
+    end
+    gap = int'(cycle - r.last_wake_cycle);
+    r.last_wake_cycle = cycle;
+    pair_wait_samples++;
+    if (gap > pair_wait_max)
+      pair_wait_max = gap;
+    if (gap == PAIR_WAIT_BOUND)
+      pair_wait_long++;
+    if (gap > PAIR_WAIT_BOUND)
+      fail($sformatf("slot pair %0d of tag %0d woken %0d cycles after the pair before it (bound %0d)", pair, r.tag, gap,
+                     PAIR_WAIT_BOUND));
+  endfunction
+
+  // Waiters of the response's window that are not woken yet.
+  function bit waiters_left(request_record r);
+    foreach (misses[source]) begin
+      miss_t m;
+      m = misses[source].miss;
+      if (m.function_number == r.function_number && m.pasid == r.pasid && m.privileged == r.privileged &&
+          m.page >= r.low_page && m.page <= r.high_page() && misses[source].accept_edge < chains[r.chain].first_edge)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // A response stays on the list while it may still read the stores, and for a while after its last wake, so that
+  // a tag that became DONE after it can tell whether it was ahead.
+  function void prune_finishing(longint cycle);
+    for (int i = finishing.size() - 1; i >= 0; i--)
+      if (!requests.exists(finishing[i]))
+        finishing.delete(i);
+      else if (requests[finishing[i]].final_wake_cycle < cycle - 40 && !waiters_left(requests[finishing[i]]))
+        finishing.delete(i);
+  endfunction
+
+  // With no DONE tag ahead of it, the first fill of a tag leaves at most BUSY_FILL_BOUND edges after its last
+  // beat, under any traffic, when its lowest requested page is translated. A tag is ahead while it still has
+  // waiters to wake or its last read came after this tag's first possible read (last beat plus 4).
+  function bit busy_fill_applies(request_record r);
+    if (!r.first_response || r.failed[0] || r.stale_possible || r.must_stale)
+      return 0;
+    foreach (invalidations[i])
+      if (invalidation_may_mark(invalidations[i], r))
+        return 0;
+    foreach (finishing[i]) begin
+      request_record q;
+      if (!requests.exists(finishing[i]) || finishing[i] == r.serial)
+        continue;
+      q = requests[finishing[i]];
+      if (!q.delivered || q.last_edge >= r.last_edge)
+        continue;
+      if (waiters_left(q) || q.final_wake_cycle > r.last_edge + 7)
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  function void judge_busy_fill(request_record r, longint cycle);
+    int latency;
+    if (r.busy_fill_judged)
+      return;
+    r.busy_fill_judged = 1;
+    if (!busy_fill_applies(r))
+      return;
+    if (r.first_fill_cycle < 0) begin
+      fail($sformatf("no fill for tag %0d %0d cycles after its last beat, with no DONE tag ahead of it (bound %0d)",
+                     r.tag, cycle - r.last_edge, BUSY_FILL_BOUND));
+      return;
+    end
+    latency = int'(r.first_fill_cycle - r.last_edge);
+    r.busy_fill_latency = latency;
+    busy_fill_samples++;
+    if (latency > busy_fill_max)
+      busy_fill_max = latency;
+    if (latency > BUSY_FILL_BOUND)
+      fail($sformatf("first fill of tag %0d %0d cycles after its last beat, with no DONE tag ahead of it (bound %0d)",
+                     r.tag, latency, BUSY_FILL_BOUND));
+  endfunction
+
+  // Each cycle: tags whose fill bound has run out without a fill.
+  function void check_deadlines(longint cycle);
+    now = cycle;
+    foreach (awaiting_fill[i]) begin
+      request_record r;
+      r = requests[awaiting_fill[i]];
+      if (r.delivered && r.first_fill_cycle < 0 && cycle > r.last_edge + BUSY_FILL_BOUND)
+        judge_busy_fill(r, cycle);
+    end
+    if (cycle % 16 == 0)
+      prune_finishing(cycle);
+    while (first_pair_cycle.size() > 0 && first_pair_cycle[0] < cycle - 2) begin
+      void'(first_pair_cycle.pop_front());
+      void'(first_pair_tag.pop_front());
+    end
+  endfunction
+
+  // ctl_cpl_ready was low in cycles hold and hold + 1, so the tracker held in cycle hold. That needs a beat's first
+  // pair in the write registers and a DONE tag of the same half, not the beat's own, with reads still to do. Every
+  // beat still before its first pair moves one cycle later.
+  function void ready_held(longint hold);
+    int found;
+    bit reader;
+    found = -1;
+    foreach (first_pair_cycle[i])
+      if (first_pair_cycle[i] == hold)
+        found = i;
+    if (found < 0) begin
+      fail($sformatf("ctl_cpl_ready low in cycles %0d and %0d, but no beat has its first pair in the write registers in cycle %0d",
+                     hold, hold + 1, hold));
+      return;
+    end
+    reader = 0;
+    foreach (finishing[i])
+      if (requests.exists(finishing[i])) begin
+        request_record q;
+        q = requests[finishing[i]];
+        if (q.last_edge < hold && q.tag != first_pair_tag[found] && q.tag / HALF_TAGS == first_pair_tag[found] / HALF_TAGS &&
+            waiters_left(q))
+          reader = 1;
+      end
+    if (!reader)
+      fail($sformatf("ctl_cpl_ready low in cycles %0d and %0d, but no DONE tag of the half of tag %0d waits for a read",
+                     hold, hold + 1, first_pair_tag[found]));
+    holds++;
+    foreach (first_pair_cycle[i])
+      if (first_pair_cycle[i] >= hold)
+        first_pair_cycle[i]++;
+  endfunction
+
   // Stale translations may reach the cache only before the cache_inv of the invalidation that covers them.
   function void check_fill_fresh(fill_t f, request_record r, longint cycle);
     for (int i = invalidations.size() - 1; i >= 0; i--) begin
@@ -1223,6 +1429,7 @@
     check_fill_fresh(f, r, cycle);
     if (r.first_fill_cycle < 0) begin
       r.first_fill_cycle = cycle;
+      judge_busy_fill(r, cycle);
       latency = int'(cycle - r.last_edge);
       foreach (awaiting_fill[i])
         if (awaiting_fill[i] == serial) begin
@@ -1519,6 +1726,9 @@
     invalidate_all_done_edge = -1;
     previous_fill_valid = '0;
     dispatch_order.delete();
+    finishing.delete();
+    first_pair_cycle.delete();
+    first_pair_tag.delete();
     reset_edge = at_edge;
     if (memory_map != null)
       memory_map.core_reset();
