// Takes completion beats, writes their entries to the fragment store and builds each tag's page-to-entry map.
module fragment_tracker
  import dumai_ats_pkg::*;
#(
  parameter int NUM_TAGS = 64
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         reset_raw_n,
  input  logic                         scan_en,

  // COMPLETION PORT
  input  logic                         ctl_cpl_valid,
  output logic                         ctl_cpl_ready,
  input  logic [127:0]                 ctl_cpl_header,
  input  logic [255:0]                 ctl_cpl_data,
  input  logic                         ctl_cpl_last,

  // TAG TABLE
  input  logic [NUM_TAGS-1:0]          tag_sent,
  output logic                         done_pulse,       // SENT to DONE, on the edge after the last beat's decode
  output logic [TAG_BITS-1:0]          done_tag,

  // SPAN FROM THE REQUEST BUILDER
  input  logic                         span_load,
  input  logic [TAG_BITS-1:0]          span_tag,
  input  logic [2:0]                   span_low,
  input  logic [2:0]                   span_high,
  input  logic [PAGES-1:0]             span_mask,

  // FRAGMENT STORE WRITES
  output logic                         fs_write_even,
  output logic                         fs_write_odd,
  output logic [TAG_BITS-1:0]          fs_write_tag,
  output logic [1:0]                   fs_write_even_pair,
  output logic [1:0]                   fs_write_odd_pair,
  output logic [63:0]                  fs_write_even_data,
  output logic [63:0]                  fs_write_odd_data,
  output logic                         fs_write_second,  // the write registers hold a beat's second pair
  input  logic                         fs_write_displaced,

  // PAGE MAP FOR THE DISPATCHER
  output logic                         final_valid,      // the final map of final_tag, one cycle after done_pulse
  output logic [TAG_BITS-1:0]          final_tag,
  output logic [PAGES-1:0][2:0]        final_entry,
  output logic [PAGES-1:0]             final_covered,
  output logic [PAGES-1:0]             final_mask,
  input  logic [TAG_BITS-1:0]          map_read_tag,
  output logic [PAGES-1:0][2:0]        map_read_entry,   // stored map of map_read_tag, in the same cycle
  output logic [PAGES-1:0]             map_read_covered,
  output logic [PAGES-1:0]             map_read_mask,

  // EVENTS
  output logic                         count_completion,
  output logic                         count_partial,
  output logic                         count_abort,
  output logic                         count_unsupported,
  output logic                         count_dropped,
  output logic [2:0]                   count_address_error
);

  localparam int ENTRY_BITS = 64;

  // PAGE MAP OF A TAG
  typedef struct packed {
    logic [PAGES-1:0][2:0] entry;       // entry index of each page
    logic [PAGES-1:0]      covered;     // pages below the lowest requested one count as covered
    logic [2:0]            next;        // index of the next entry
    logic                  bad;         // a requested page lies in a failed entry
    logic [PAGES-1:0]      mask;        // requested pages
  } map_t;

  // HOLD
  // A first pair that a dispatch read displaced stays in the write registers, and every register of the tracker
  // keeps its value at the next edge, so the beats in flight and ctl_cpl_ready move one cycle later. Only a first
  // pair is displaced, in a cycle in which ready is low, so no beat is taken at that edge.
  logic                          hold;
  logic                          done_valid;          // the done register, shown as done_pulse

  assign hold = fs_write_displaced;

  // PORT REGISTERS
  // ctl_cpl_ready is high at most in every other cycle, so a beat is never taken twice in a row and the port's
  // valid goes straight into a register. The beat registers load only while ready is shown.
  logic                          cpl_valid;
  logic                          cpl_offered;         // ctl_cpl_ready at the edge that sampled cpl_valid
  logic                          cpl_last;
  logic [7:0]                    cpl_tag;
  logic [2:0]                    cpl_status;
  logic [11:0]                   cpl_byte_count;
  logic [9:0]                    cpl_length;
  logic [3:0][ENTRY_BITS-1:0]    cpl_entries;
  logic                          cpl_clock;

  always_ff @(posedge clk) begin
    if (!reset_n || !reset_raw_n) begin
      ctl_cpl_ready <= 1'b0;
    end else if (!hold) begin
      ctl_cpl_ready <= !ctl_cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_offered <= 1'b0;
    end else if (!hold) begin
      cpl_offered <= ctl_cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      cpl_valid <= ctl_cpl_valid;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ctl_cpl_ready),
    .test_enable (scan_en),
    .gated_clk   (cpl_clock)
  );

  always_ff @(posedge cpl_clock) begin
    cpl_last <= ctl_cpl_last;
    cpl_tag <= ctl_cpl_header[CPL_TAG_LSB +: 8];
    cpl_status <= ctl_cpl_header[CPL_STATUS_LSB +: 3];
    cpl_byte_count <= ctl_cpl_header[CPL_BYTE_COUNT_LSB +: 12];
    cpl_length <= ctl_cpl_header[CPL_LENGTH_LSB +: 10];
    cpl_entries <= ctl_cpl_data;
  end

  // WORKING MAP
  // The map of the tag in progress, updated by each pair step and written back to the tag's map a cycle later
  map_t                  working;
  logic                  working_valid;
  logic [TAG_BITS-1:0]   working_tag;
  logic                  working_write;       // working changed at the last edge

  // MAP READ FOR THE BEAT
  logic [NUM_TAGS-1:0]   beat_select;
  map_t                  beat_map;
  logic [NUM_TAGS-1:0]   dispatch_select;
  map_t                  dispatch_map;
  map_t [NUM_TAGS-1:0]   beat_terms;
  map_t [NUM_TAGS-1:0]   dispatch_terms;

  always_comb begin
    beat_map = '0;
    dispatch_map = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      beat_map = beat_map | beat_terms[t];
      dispatch_map = dispatch_map | dispatch_terms[t];
    end
  end

  // BEAT DECODE
  // A TLP is checked on its first beat and its later beats follow that decision. A tag whose completion ended in
  // the last cycle still shows SENT in the tag table, so done_valid is looked at too.
  logic                  beat;
  logic                  in_tlp;
  logic                  tlp_accepted;
  logic                  first;
  logic                  sent;
  logic                  accept;
  logic                  error;
  logic                  tlp_done;
  logic [8:0]            entries_left;
  logic [8:0]            entries_now;
  logic [2:0]            entries_in_beat;

  assign beat = cpl_valid && cpl_offered;
  assign first = !in_tlp;

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      beat_select[t] = cpl_tag == 8'(t);
    end
  end

  assign sent = |(beat_select & tag_sent) && !(done_valid && 8'(done_tag) == cpl_tag);
  assign accept = first ? sent : tlp_accepted;
  assign error = cpl_status != CPL_SUCCESS;
  assign tlp_done = cpl_last && (error || cpl_byte_count == {cpl_length, 2'b00});
  assign entries_now = first ? cpl_length[9:1] : entries_left;
  assign entries_in_beat = error ? 3'd0 : (entries_now > 9'd4 ? 3'd4 : entries_now[2:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_tlp <= 1'b0;
      tlp_accepted <= 1'b0;
      entries_left <= '0;
    end else if (beat && !hold) begin
      in_tlp <= !cpl_last;
      tlp_accepted <= accept;
      entries_left <= entries_now - 9'(entries_in_beat);
    end
  end

  // FIRST PAIR STAGE REGISTERS
  // The choice of the stored map drives the whole map input of the step, so it is held in two copies
  logic                  first_valid;
  logic [TAG_BITS-1:0]   first_tag;
  logic [1:0]            take_stored;         // take the tag's stored map, not the working one
  map_t                  first_map;
  logic                  first_error;
  logic                  first_done;
  logic [2:0]            first_count;
  logic                  load_stored;

  assign load_stored = beat && accept && !(working_valid && working_tag == cpl_tag[TAG_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
      take_stored <= '0;
    end else if (!hold) begin
      first_valid <= beat && accept;
      take_stored <= {2{load_stored}};
    end
  end

  logic first_clock;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (beat && !hold),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_tag <= cpl_tag[TAG_BITS-1:0];
    first_map <= beat_map;
    first_error <= error;
    first_done <= tlp_done;
    first_count <= entries_in_beat;
  end

  // SECOND PAIR STAGE REGISTERS
  logic                  second_valid;
  logic                  second_done;
  logic                  second_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else if (!hold) begin
      second_valid <= first_valid;
    end
  end

  logic second_clock;

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid && !hold),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_done <= first_done;
    second_error <= first_error;
  end

  // STEP INPUT REGISTERS
  // Entries 0 and 1 load with the first stage and entries 2 and 3 with the second, because the beat registers
  // may take the next beat meanwhile. A beat and a first stage never meet in one cycle.
  logic [1:0][ENTRY_BITS-1:0]  step_entries;
  logic [1:0]                  step_present;
  logic                        step_error;
  logic                        step_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_present <= '0;
    end else if (hold) begin
      step_present <= step_present;
    end else if (beat) begin
      step_present <= accept ? {entries_in_beat >= 3'd2, entries_in_beat >= 3'd1} : 2'b00;
    end else if (first_valid) begin
      step_present <= {first_count == 3'd4, first_count >= 3'd3};
    end else begin
      step_present <= '0;
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      ((beat || first_valid) && !hold),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_entries <= beat ? cpl_entries[1:0] : cpl_entries[3:2];
    step_error <= beat ? error : first_error;
  end

  // PAIR STEP
  // One step takes two entries in order. Each entry covers the pages from the first uncovered one up to its next
  // boundary of 2^k pages, which is a rewiring of the covered pages. An entry is taken while a requested page is
  // still uncovered, and entries after that are ignored.
  map_t                        step_in;
  map_t                        step_out;
  logic [PAGES-1:0]            covered_middle;      // after the first entry
  logic [PAGES-1:0]            covered_end;         // after the second entry
  logic [1:0][PAGES-1:0]       newly;
  logic [1:0]                  taken;
  logic [1:0]                  failed_entry;
  logic [1:0]                  high_address;
  logic [1:0][2:0]             step_index;
  logic                        step_active;

  // The highest page never decides coverage of another, so it is not an input
  function automatic logic [PAGES-1:0] cover_block(input logic [PAGES-2:0] covered,
                                                    input logic [ENTRY_BITS-1:0] entry);
    logic [1:0] size;
    logic [PAGES-1:0] result;
    if (!entry[ENTRY_S]) begin
      size = 2'd0;
    end else if (!entry[ENTRY_ADDRESS_LSB]) begin
      size = 2'd1;
    end else if (!entry[ENTRY_ADDRESS_LSB + 1]) begin
      size = 2'd2;
    end else begin
      size = 2'd3;
    end
    case (size)
      2'd0: result = {covered[6:0], 1'b1};
      2'd1: result = {covered[5], covered[5], covered[3], covered[3], covered[1], covered[1], 2'b11};
      2'd2: result = {{4{covered[3]}}, 4'hF};
      default: result = 8'hFF;
    endcase
    return result;
  endfunction

  assign step_active = first_valid || second_valid;

  always_comb begin
    step_in = working;
    if (take_stored[0]) begin
      step_in.entry = first_map.entry;
    end
    if (take_stored[1]) begin
      step_in.covered = first_map.covered;
      step_in.next = first_map.next;
      step_in.bad = first_map.bad;
      step_in.mask = first_map.mask;
    end
  end

  assign covered_middle = step_present[0] ? cover_block(step_in.covered[6:0], step_entries[0]) : step_in.covered;
  assign covered_end = step_present[1] ? cover_block(covered_middle[6:0], step_entries[1]) : covered_middle;
  assign taken[0] = step_present[0] && |(step_in.mask & ~step_in.covered);
  assign taken[1] = step_present[1] && |(step_in.mask & ~covered_middle);
  assign newly[0] = covered_middle & ~step_in.covered;
  assign newly[1] = covered_end & ~covered_middle;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      high_address[i] = |step_entries[i][ENTRY_BITS-1:ENTRY_HIGH_LSB];
      failed_entry[i] = high_address[i] || !(step_entries[i][ENTRY_R] || step_entries[i][ENTRY_W]);
      step_index[i] = step_in.next + 3'(i);
    end
  end

  always_comb begin
    step_out = step_in;
    for (int p = 0; p < PAGES; p++) begin
      if (newly[0][p]) begin
        step_out.entry[p] = step_index[0];
      end else if (newly[1][p]) begin
        step_out.entry[p] = step_index[1];
      end
    end
    step_out.covered = step_error ? '0 : covered_end;
    step_out.next = step_in.next + 3'(step_present[0]) + 3'(step_present[1]);
    step_out.bad = step_in.bad
      || (failed_entry[0] && |(newly[0] & step_in.mask))
      || (failed_entry[1] && |(newly[1] & step_in.mask));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      working_valid <= 1'b0;
      working_write <= 1'b0;
    end else if (!hold) begin
      working_write <= step_active;
      if (first_valid) begin
        working_valid <= 1'b1;
      end else if (second_valid && second_done) begin
        working_valid <= 1'b0;
      end
    end
  end

  logic working_clock;

  clock_gate u_working_gate (
    .clk         (clk),
    .enable      (step_active && !hold),
    .test_enable (scan_en),
    .gated_clk   (working_clock)
  );

  always_ff @(posedge working_clock) begin
    working <= step_out;
    if (first_valid) begin
      working_tag <= first_tag;
    end
  end

  // FRAGMENT STORE WRITE
  // Entry n goes to slot n, so the two entries of a step land in opposite banks
  logic even_first;

  assign even_first = !step_in.next[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fs_write_even <= 1'b0;
      fs_write_odd <= 1'b0;
      fs_write_second <= 1'b0;
    end else if (!hold) begin
      fs_write_even <= even_first ? taken[0] : taken[1];
      fs_write_odd <= even_first ? taken[1] : taken[0];
      fs_write_second <= second_valid;
    end
  end

  logic write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (step_active && !hold),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    fs_write_tag <= first_valid ? first_tag : working_tag;
    fs_write_even_pair <= even_first ? step_index[0][2:1] : step_index[1][2:1];
    fs_write_odd_pair <= even_first ? step_index[1][2:1] : step_index[0][2:1];
    fs_write_even_data <= even_first ? step_entries[0] : step_entries[1];
    fs_write_odd_data <= even_first ? step_entries[1] : step_entries[0];
  end

  // DONE AND FINAL MAP
  // DONE is reported from the first pair step, so the tag table's head is loaded as the second step ends and the
  // dispatcher can start from the final map in the cycle after. A hold comes in the cycle after the first step,
  // so the done register keeps its value and is shown only once the second step can end in the next cycle.
  logic final_error;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      if (!hold) begin
        done_valid <= first_valid && first_done;
      end
      final_valid <= second_valid && second_done && !hold;
    end
  end

  assign done_pulse = done_valid && !hold;

  always_ff @(posedge clk) begin
    done_tag <= first_tag;
    final_error <= second_error;
  end

  assign final_tag = working_tag;
  assign final_entry = working.entry;
  assign final_covered = working.covered;
  assign final_mask = working.mask;

  // TAG MAPS
  // The covered pages, next index and failed flag start again when the builder sends the tag, and the mask is
  // loaded then. The other fields are written back from the working map.
  logic [PAGES-1:0] span_covered;

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      span_covered[p] = 3'(p) < span_low;
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      dispatch_select[t] = map_read_tag == TAG_BITS'(t);
    end
  end

  for (genvar t = 0; t < NUM_TAGS; t++) begin : gen_tag
    logic span_hit;
    logic write_hit;
    logic map_clock;
    logic mask_clock;
    logic [PAGES-1:0][2:0] entry;
    logic [PAGES-1:0] covered;
    logic [2:0] next;
    logic bad;
    logic [PAGES-1:0] mask;
    map_t stored;

    assign span_hit = span_load && span_tag == TAG_BITS'(t);
    assign write_hit = working_write && working_tag == TAG_BITS'(t);

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (span_hit || write_hit),
      .test_enable (scan_en),
      .gated_clk   (map_clock)
    );

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (span_hit),
      .test_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge map_clock) begin
      entry <= working.entry;
      if (span_hit) begin
        covered <= span_covered;
        next <= '0;
        bad <= 1'b0;
      end else begin
        covered <= working.covered;
        next <= working.next;
        bad <= working.bad;
      end
    end

    always_ff @(posedge mask_clock) begin
      mask <= span_mask;
    end

    assign stored = '{entry: entry, covered: covered, next: next, bad: bad, mask: mask};

    assign beat_terms[t] = beat_select[t] ? stored : '0;
    assign dispatch_terms[t] = dispatch_select[t] ? stored : '0;
  end

  assign map_read_entry = dispatch_map.entry;
  assign map_read_covered = dispatch_map.covered;
  assign map_read_mask = dispatch_map.mask;

  // EVENTS
  logic completion;

  assign completion = beat && first && sent && !hold;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_completion <= 1'b0;
      count_dropped <= 1'b0;
      count_abort <= 1'b0;
      count_unsupported <= 1'b0;
      count_address_error <= '0;
      count_partial <= 1'b0;
    end else begin
      count_completion <= completion;
      count_dropped <= beat && first && !sent && !hold;
      count_abort <= completion && cpl_status == CPL_ABORT;
      count_unsupported <= completion && error && cpl_status != CPL_ABORT;
      count_address_error <= hold ? 3'd0 : 3'(taken[0] && high_address[0]) + 3'(taken[1] && high_address[1]);
      count_partial <= final_valid && !final_error && (working.bad || |(working.mask & ~working.covered));
    end
  end

  // PROTOCOL CHECKS
  assert property (@(posedge clk) disable iff (!reset_n) fs_write_displaced |-> !fs_write_second && !ctl_cpl_ready
      && (fs_write_even || fs_write_odd))
    else $error("fragment_tracker: a second pair, or a write in a cycle with ready high, was displaced");
  assert property (@(posedge clk) disable iff (!reset_n) !(first_valid && second_valid))
    else $error("fragment_tracker: two pair steps in one cycle");
  assert property (@(posedge clk) disable iff (!reset_n) span_load |-> span_mask != '0
      && span_mask[span_low] && span_mask[span_high] && (span_mask & ((8'd1 << span_low) - 8'd1)) == '0
      && (span_mask >> span_high) == 8'd1)
    else $error("fragment_tracker: span bounds disagree with the mask");
  assert property (@(posedge clk) disable iff (!reset_n) span_load && working_valid |-> span_tag != working_tag)
    else $error("fragment_tracker: span loaded for the tag in progress");

endmodule
