--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -44,6 +44,7 @@
   output logic [1:0]                         fs_read_even_pair,
   output logic [1:0]                         fs_read_odd_pair,
   input  logic                               fs_read_lost,
+  output logic                               read_priority,    // the read has lost in each of the last two cycles
   input  logic [63:0]                        fs_read_even_data,
   input  logic [63:0]                        fs_read_odd_data,
   output logic                               ws_read_even,
@@ -274,6 +275,22 @@
     end
   end
 
+  // A read that has lost in two consecutive cycles asks the stores for the grant, which it gets in the next cycle
+  // in which the tracker writes a first pair or nothing
+  logic [1:0]            lost_cycles;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      lost_cycles <= 2'd0;
+    end else if (stall && !address_squash) begin
+      lost_cycles <= (lost_cycles == 2'd2) ? 2'd2 : lost_cycles + 2'd1;
+    end else begin
+      lost_cycles <= 2'd0;
+    end
+  end
+
+  assign read_priority = address_valid && lost_cycles == 2'd2;
+
   assign read_tag = address_tag;
   assign ctx_read = address_valid && address_first;
   assign fs_read_even = address_valid && address_even_read;
@@ -594,6 +611,9 @@
   assert property (@(posedge clk) disable iff (!reset_n)
       address_valid && (fs_read_lost || ws_read_lost) |=> !access_valid)
     else $error("dispatcher: a pair moved on after one of its reads was lost");
+  assert property (@(posedge clk) disable iff (!reset_n) address_valid && (fs_read_lost || ws_read_lost)
+      && lost_cycles == 2'd2 |=> !(address_valid && (fs_read_lost || ws_read_lost)) || address_squash)
+    else $error("dispatcher: a read lost its banks in four consecutive cycles");
   assert property (@(posedge clk) disable iff (!reset_n) issue && page_read[0] && page_read[1]
       && page_odd[0] == page_odd[1] |-> page_entry[0] == page_entry[1])
     else $error("dispatcher: a pair needs two rows of one bank");
--- a/rtl/dumai_ats.sv
+++ b/rtl/dumai_ats.sv
@@ -178,6 +178,10 @@
   logic [1:0]                          fs_write_odd_pair;
   logic [63:0]                         fs_write_even_data;
   logic [63:0]                         fs_write_odd_data;
+  logic                                fs_write_second;
+  logic                                fs_write_displaced;
+  logic                                read_priority;
+  logic                                read_grant;
   logic [TAG_BITS-1:0]                 read_tag;
   logic                                fs_read_even;
   logic                                fs_read_odd;
@@ -191,6 +195,7 @@
   logic [1:0]                          ws_write_pair;
   logic [63:0]                         ws_write_even;
   logic [63:0]                         ws_write_odd;
+  logic                                ws_write_displaced;
   logic                                ws_read_even;
   logic                                ws_read_odd;
   logic [1:0]                          ws_read_pair;
@@ -280,6 +285,7 @@
     .ws_write_pair  (ws_write_pair),
     .ws_write_even  (ws_write_even),
     .ws_write_odd   (ws_write_odd),
+    .ws_write_displaced (ws_write_displaced),
     .range_load     (range_load),
     .range_tag      (range_tag),
     .range_function (range_function),
@@ -311,7 +317,7 @@
     .ctl_cpl_data        (ctl_cpl_data),
     .ctl_cpl_last        (ctl_cpl_last),
     .tag_sent            (tag_sent),
-    .done_valid          (done_valid),
+    .done_pulse          (done_valid),
     .done_tag            (done_tag),
     .span_load           (span_load),
     .span_tag            (span_tag),
@@ -325,6 +331,8 @@
     .fs_write_odd_pair   (fs_write_odd_pair),
     .fs_write_even_data  (fs_write_even_data),
     .fs_write_odd_data   (fs_write_odd_data),
+    .fs_write_second     (fs_write_second),
+    .fs_write_displaced  (fs_write_displaced),
     .final_valid         (final_valid),
     .final_tag           (final_tag),
     .final_entry         (final_entry),
@@ -379,6 +387,7 @@
     .fs_read_even_pair       (fs_read_even_pair),
     .fs_read_odd_pair        (fs_read_odd_pair),
     .fs_read_lost            (fs_read_lost),
+    .read_priority           (read_priority),
     .fs_read_even_data       (fs_read_even_data),
     .fs_read_odd_data        (fs_read_odd_data),
     .ws_read_even            (ws_read_even),
@@ -408,6 +417,10 @@
     .write_odd_pair  (fs_write_odd_pair),
     .write_even_data (fs_write_even_data),
     .write_odd_data  (fs_write_odd_data),
+    .write_second    (fs_write_second),
+    .write_displaced (fs_write_displaced),
+    .read_priority   (read_priority),
+    .read_grant      (read_grant),
     .read_even       (fs_read_even),
     .read_odd        (fs_read_odd),
     .read_tag        (read_tag),
@@ -425,6 +438,8 @@
     .write_pair      (ws_write_pair),
     .write_even_data (ws_write_even),
     .write_odd_data  (ws_write_odd),
+    .write_displaced (ws_write_displaced),
+    .read_grant      (read_grant),
     .read_even       (ws_read_even),
     .read_odd        (ws_read_odd),
     .read_tag        (read_tag),
--- a/rtl/fragment_store.sv
+++ b/rtl/fragment_store.sv
@@ -1,4 +1,6 @@
 // Fragment store: four 128 x 64 banks by tag half and slot parity, one even and one odd slot of a tag a cycle.
+// A dispatch read that has lost twice in a row takes the banks from the tracker's write, unless that write is a
+// beat's second pair or belongs to the read's own tag.
 module fragment_store
   import dumai_ats_pkg::*;
 (
@@ -12,10 +14,15 @@
   input  logic [1:0]             write_odd_pair,
   input  logic [63:0]            write_even_data,
   input  logic [63:0]            write_odd_data,
+  input  logic                   write_second,        // the write is a beat's second pair
+  output logic                   write_displaced,     // the write gave way to the read and is presented again
 
   // READ PORT
-  // Data is valid in the cycle after the read is presented. A write to a bank that the read needs wins, and
-  // read_lost asks for the read again.
+  // Data is valid in the cycle after the read is presented. A write to a bank that the read needs wins, unless
+  // the read has the grant, and read_lost asks for the read again. A read of a tag whose own pair is being
+  // written is always lost.
+  input  logic                   read_priority,       // the read has lost in the last two cycles
+  output logic                   read_grant,          // the read may displace writes, in both stores
   input  logic                   read_even,
   input  logic                   read_odd,
   input  logic [TAG_BITS-1:0]    read_tag,
@@ -28,18 +35,38 @@
 
   // BANK ACCESS
   // Bank b holds tag half b[1] and slot parity b[0], row {tag[4:0], slot[2:1]}
+  logic [3:0]        bank_write_request;
   logic [3:0]        bank_write;
   logic [3:0]        bank_read;
+  logic              write_any;
+  logic              own_tag;
+  logic              conflict;
   logic [3:0]        bank_enable;
   logic [3:0][6:0]   bank_address;
   logic [3:0][63:0]  bank_data_in;
   logic [3:0][63:0]  bank_data_out;
   logic              read_half;           // tag half of the read now on the bank outputs
 
+  // ARBITRATION
+  // A second pair is never displaced, since the next beat may already have been taken; a displaced first pair
+  // holds the tracker for a cycle.
+  assign write_any = write_even || write_odd;
+  assign own_tag = write_any && (read_even || read_odd) && write_tag == read_tag;
+  assign read_grant = read_priority && !(write_any && write_second) && !own_tag;
+
   always_comb begin
     for (int b = 0; b < 4; b++) begin
-      bank_write[b] = (b[0] ? write_odd : write_even) && write_tag[TAG_BITS-1] == b[1];
+      bank_write_request[b] = (b[0] ? write_odd : write_even) && write_tag[TAG_BITS-1] == b[1];
       bank_read[b] = (b[0] ? read_odd : read_even) && read_tag[TAG_BITS-1] == b[1];
+    end
+  end
+
+  assign conflict = |(bank_write_request & bank_read);
+  assign write_displaced = read_grant && conflict;
+  assign bank_write = write_displaced ? 4'b0000 : bank_write_request;
+
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
       bank_enable[b] = bank_write[b] || bank_read[b];
       if (bank_write[b]) begin
         bank_address[b] = {write_tag[TAG_BITS-2:0], b[0] ? write_odd_pair : write_even_pair};
@@ -50,7 +77,7 @@
     end
   end
 
-  assign read_lost = |(bank_write & bank_read);
+  assign read_lost = (conflict && !read_grant) || own_tag;
 
   fakeram7_128x64 FS0 (
     .rd_out  (bank_data_out[0]),
--- a/rtl/fragment_tracker.sv
+++ b/rtl/fragment_tracker.sv
@@ -18,7 +18,7 @@
 
   // TAG TABLE
   input  logic [NUM_TAGS-1:0]          tag_sent,
-  output logic                         done_valid,       // SENT to DONE, on the edge after the last beat's decode
+  output logic                         done_pulse,       // SENT to DONE, on the edge after the last beat's decode
   output logic [TAG_BITS-1:0]          done_tag,
 
   // SPAN FROM THE REQUEST BUILDER
@@ -36,9 +36,11 @@
   output logic [1:0]                   fs_write_odd_pair,
   output logic [63:0]                  fs_write_even_data,
   output logic [63:0]                  fs_write_odd_data,
+  output logic                         fs_write_second,  // the write registers hold a beat's second pair
+  input  logic                         fs_write_displaced,
 
   // PAGE MAP FOR THE DISPATCHER
-  output logic                         final_valid,      // the final map of final_tag, one cycle after done_valid
+  output logic                         final_valid,      // the final map of final_tag, one cycle after done_pulse
   output logic [TAG_BITS-1:0]          final_tag,
   output logic [PAGES-1:0][2:0]        final_entry,
   output logic [PAGES-1:0]             final_covered,
@@ -68,9 +70,18 @@
     logic [PAGES-1:0]      mask;        // requested pages
   } map_t;
 
+  // HOLD
+  // A first pair that a dispatch read displaced stays in the write registers, and every register of the tracker
+  // keeps its value at the next edge, so the beats in flight and ctl_cpl_ready move one cycle later. Only a first
+  // pair is displaced, in a cycle in which ready is low, so no beat is taken at that edge.
+  logic                          hold;
+  logic                          done_valid;          // the done register, shown as done_pulse
+
+  assign hold = fs_write_displaced;
+
   // PORT REGISTERS
-  // ctl_cpl_ready is high in every other cycle, so a beat is never taken twice in a row and the port's valid goes
-  // straight into a register. The beat registers load only while ready is shown.
+  // ctl_cpl_ready is high at most in every other cycle, so a beat is never taken twice in a row and the port's
+  // valid goes straight into a register. The beat registers load only while ready is shown.
   logic                          cpl_valid;
   logic                          cpl_offered;         // ctl_cpl_ready at the edge that sampled cpl_valid
   logic                          cpl_last;
@@ -84,7 +95,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n || !reset_raw_n) begin
       ctl_cpl_ready <= 1'b0;
-    end else begin
+    end else if (!hold) begin
       ctl_cpl_ready <= !ctl_cpl_ready;
     end
   end
@@ -92,13 +103,15 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       cpl_offered <= 1'b0;
-    end else begin
+    end else if (!hold) begin
       cpl_offered <= ctl_cpl_ready;
     end
   end
 
   always_ff @(posedge clk) begin
-    cpl_valid <= ctl_cpl_valid;
+    if (!hold) begin
+      cpl_valid <= ctl_cpl_valid;
+    end
   end
 
   clock_gate u_port_gate (
@@ -177,7 +190,7 @@
       in_tlp <= 1'b0;
       tlp_accepted <= 1'b0;
       entries_left <= '0;
-    end else if (beat) begin
+    end else if (beat && !hold) begin
       in_tlp <= !cpl_last;
       tlp_accepted <= accept;
       entries_left <= entries_now - 9'(entries_in_beat);
@@ -201,7 +214,7 @@
     if (!reset_n) begin
       first_valid <= 1'b0;
       take_stored <= '0;
-    end else begin
+    end else if (!hold) begin
       first_valid <= beat && accept;
       take_stored <= {2{load_stored}};
     end
@@ -211,7 +224,7 @@
 
   clock_gate u_first_gate (
     .clk         (clk),
-    .enable      (beat),
+    .enable      (beat && !hold),
     .test_enable (scan_en),
     .gated_clk   (first_clock)
   );
@@ -232,7 +245,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       second_valid <= 1'b0;
-    end else begin
+    end else if (!hold) begin
       second_valid <= first_valid;
     end
   end
@@ -241,7 +254,7 @@
 
   clock_gate u_second_gate (
     .clk         (clk),
-    .enable      (first_valid),
+    .enable      (first_valid && !hold),
     .test_enable (scan_en),
     .gated_clk   (second_clock)
   );
@@ -262,6 +275,8 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       step_present <= '0;
+    end else if (hold) begin
+      step_present <= step_present;
     end else if (beat) begin
       step_present <= accept ? {entries_in_beat >= 3'd2, entries_in_beat >= 3'd1} : 2'b00;
     end else if (first_valid) begin
@@ -273,7 +288,7 @@
 
   clock_gate u_step_gate (
     .clk         (clk),
-    .enable      (beat || first_valid),
+    .enable      ((beat || first_valid) && !hold),
     .test_enable (scan_en),
     .gated_clk   (step_clock)
   );
@@ -371,7 +386,7 @@
     if (!reset_n) begin
       working_valid <= 1'b0;
       working_write <= 1'b0;
-    end else begin
+    end else if (!hold) begin
       working_write <= step_active;
       if (first_valid) begin
         working_valid <= 1'b1;
@@ -385,7 +400,7 @@
 
   clock_gate u_working_gate (
     .clk         (clk),
-    .enable      (step_active),
+    .enable      (step_active && !hold),
     .test_enable (scan_en),
     .gated_clk   (working_clock)
   );
@@ -407,9 +422,11 @@
     if (!reset_n) begin
       fs_write_even <= 1'b0;
       fs_write_odd <= 1'b0;
-    end else begin
+      fs_write_second <= 1'b0;
+    end else if (!hold) begin
       fs_write_even <= even_first ? taken[0] : taken[1];
       fs_write_odd <= even_first ? taken[1] : taken[0];
+      fs_write_second <= second_valid;
     end
   end
 
@@ -417,7 +434,7 @@
 
   clock_gate u_write_gate (
     .clk         (clk),
-    .enable      (step_active),
+    .enable      (step_active && !hold),
     .test_enable (scan_en),
     .gated_clk   (write_clock)
   );
@@ -432,7 +449,8 @@
 
   // DONE AND FINAL MAP
   // DONE is reported from the first pair step, so the tag table's head is loaded as the second step ends and the
-  // dispatcher can start from the final map in the cycle after
+  // dispatcher can start from the final map in the cycle after. A hold comes in the cycle after the first step,
+  // so the done register keeps its value and is shown only once the second step can end in the next cycle.
   logic final_error;
 
   always_ff @(posedge clk) begin
@@ -440,11 +458,15 @@
       done_valid <= 1'b0;
       final_valid <= 1'b0;
     end else begin
-      done_valid <= first_valid && first_done;
-      final_valid <= second_valid && second_done;
+      if (!hold) begin
+        done_valid <= first_valid && first_done;
+      end
+      final_valid <= second_valid && second_done && !hold;
     end
   end
 
+  assign done_pulse = done_valid && !hold;
+
   always_ff @(posedge clk) begin
     done_tag <= first_tag;
     final_error <= second_error;
@@ -531,7 +553,7 @@
   // EVENTS
   logic completion;
 
-  assign completion = beat && first && sent;
+  assign completion = beat && first && sent && !hold;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -543,15 +565,18 @@
       count_partial <= 1'b0;
     end else begin
       count_completion <= completion;
-      count_dropped <= beat && first && !sent;
+      count_dropped <= beat && first && !sent && !hold;
       count_abort <= completion && cpl_status == CPL_ABORT;
       count_unsupported <= completion && error && cpl_status != CPL_ABORT;
-      count_address_error <= 3'(taken[0] && high_address[0]) + 3'(taken[1] && high_address[1]);
+      count_address_error <= hold ? 3'd0 : 3'(taken[0] && high_address[0]) + 3'(taken[1] && high_address[1]);
       count_partial <= final_valid && !final_error && (working.bad || |(working.mask & ~working.covered));
     end
   end
 
   // PROTOCOL CHECKS
+  assert property (@(posedge clk) disable iff (!reset_n) fs_write_displaced |-> !fs_write_second && !ctl_cpl_ready
+      && (fs_write_even || fs_write_odd))
+    else $error("fragment_tracker: a second pair, or a write in a cycle with ready high, was displaced");
   assert property (@(posedge clk) disable iff (!reset_n) !(first_valid && second_valid))
     else $error("fragment_tracker: two pair steps in one cycle");
   assert property (@(posedge clk) disable iff (!reset_n) span_load |-> span_mask != '0
--- a/rtl/request_builder.sv
+++ b/rtl/request_builder.sv
@@ -44,6 +44,7 @@
   output logic [1:0]                                          ws_write_pair,
   output logic [63:0]                                         ws_write_even,
   output logic [63:0]                                         ws_write_odd,
+  input  logic                                                ws_write_displaced,
 
   // RANGE COPY
   output logic                                                range_load,
@@ -186,14 +187,14 @@
   assign reissue_ready = (state == IDLE);
   assign start_reissue = (state == IDLE) && reissue_valid;
   assign start_window = (state == IDLE) && !reissue_valid && (queue_count != 3'd0) && free_valid;
-  assign pop = (state == WRITE) && (pair == 2'd3);
-  assign load_request = (state == SEND) && !ctl_tr_valid;
+  assign pop = (state == WRITE) && (pair == 2'd3) && !ws_write_displaced;
+  assign load_request = (state == SEND) && !ctl_tr_valid && !ws_write_displaced;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       state <= IDLE;
       pair <= 2'd0;
-    end else begin
+    end else if (!ws_write_displaced) begin
       case (state)
         IDLE: begin
           if (start_reissue) begin
@@ -289,7 +290,8 @@
   assign ctx_read_b_tag = request_tag;
 
   // WAITER RECORDS
-  // Pair 0 is written with the allocation and pairs 1 to 3 in the following cycles.
+  // Pair 0 is written with the allocation and pairs 1 to 3 in the following cycles. A write that a dispatch read
+  // displaced is presented again in the next cycle, and the build sequence waits that cycle with it.
   logic [1:0]                           record_pair;
   logic [RECORD_BITS-1:0]               record_even;
   logic [RECORD_BITS-1:0]               record_odd;
@@ -304,15 +306,17 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       ws_write <= 1'b0;
-    end else begin
+    end else if (!ws_write_displaced) begin
       ws_write <= start_window || (state == WRITE);
     end
   end
 
   always_ff @(posedge clk) begin
-    ws_write_pair <= record_pair;
-    ws_even_record <= record_even;
-    ws_odd_record <= record_odd;
+    if (!ws_write_displaced) begin
+      ws_write_pair <= record_pair;
+      ws_even_record <= record_even;
+      ws_odd_record <= record_odd;
+    end
   end
 
   assign ws_write_tag = request_tag;
--- a/rtl/waiter_store.sv
+++ b/rtl/waiter_store.sv
@@ -11,10 +11,12 @@
   input  logic [1:0]             write_pair,
   input  logic [63:0]            write_even_data,
   input  logic [63:0]            write_odd_data,
+  output logic                   write_displaced,     // the write gave way to the read and is presented again
 
   // READ PORT
-  // Data is valid in the cycle after the read is presented. A write to a bank that the read needs wins, and
-  // read_lost asks for the read again.
+  // Data is valid in the cycle after the read is presented. A write to a bank that the read needs wins, unless
+  // the read has the fragment store's grant, and read_lost asks for the read again.
+  input  logic                   read_grant,
   input  logic                   read_even,
   input  logic                   read_odd,
   input  logic [TAG_BITS-1:0]    read_tag,
@@ -26,8 +28,10 @@
 
   // BANK ACCESS
   // Bank b holds tag half b[1] and page parity b[0], row {tag[4:0], page[2:1]}
+  logic [3:0]        bank_write_request;
   logic [3:0]        bank_write;
   logic [3:0]        bank_read;
+  logic              conflict;
   logic [3:0]        bank_enable;
   logic [3:0][6:0]   bank_address;
   logic [3:0][63:0]  bank_data_in;
@@ -36,8 +40,18 @@
 
   always_comb begin
     for (int b = 0; b < 4; b++) begin
-      bank_write[b] = write && write_tag[TAG_BITS-1] == b[1];
+      bank_write_request[b] = write && write_tag[TAG_BITS-1] == b[1];
       bank_read[b] = (b[0] ? read_odd : read_even) && read_tag[TAG_BITS-1] == b[1];
+    end
+  end
+
+  // A displaced write holds the request builder for a cycle
+  assign conflict = |(bank_write_request & bank_read);
+  assign write_displaced = read_grant && conflict;
+  assign bank_write = write_displaced ? 4'b0000 : bank_write_request;
+
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
       bank_enable[b] = bank_write[b] || bank_read[b];
       if (bank_write[b]) begin
         bank_address[b] = {write_tag[TAG_BITS-2:0], write_pair};
@@ -48,7 +62,7 @@
     end
   end
 
-  assign read_lost = |(bank_write & bank_read);
+  assign read_lost = conflict && !read_grant;
 
   fakeram7_128x64 WS0 (
     .rd_out  (bank_data_out[0]),
