// Dispatches DONE tags a slot pair a cycle: reads the stores, checks STALE, fills the cache and wakes the sources.
module dispatcher
  import dumai_ats_pkg::*;
#(
  parameter int NUM_TAGS = 64
) (
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               reset_raw_n,
  input  logic                               scan_en,

  // TAG TABLE
  input  logic                               dispatch_valid,     // oldest DONE tag
  input  logic [TAG_BITS-1:0]                dispatch_tag,
  output logic                               dispatch_start,     // takes dispatch_tag, DONE to DISPATCH
  input  logic [NUM_TAGS-1:0]                tag_stale,
  input  logic [NUM_TAGS-1:0][PAIRS-1:0]     tag_pair_done,
  output logic                               pair_done_set,
  output logic [TAG_BITS-1:0]                pair_done_tag,
  output logic [1:0]                         pair_done_pair,
  output logic                               dispatch_abort,
  output logic [TAG_BITS-1:0]                abort_tag,
  output logic                               release_valid,
  output logic [TAG_BITS-1:0]                release_tag,

  // PAGE MAP FROM THE FRAGMENT TRACKER
  input  logic                               final_valid,
  input  logic [TAG_BITS-1:0]                final_tag,
  input  logic [PAGES-1:0][2:0]              final_entry,
  input  logic [PAGES-1:0]                   final_covered,
  input  logic [PAGES-1:0]                   final_mask,
  output logic [TAG_BITS-1:0]                map_read_tag,
  input  logic [PAGES-1:0][2:0]              map_read_entry,
  input  logic [PAGES-1:0]                   map_read_covered,
  input  logic [PAGES-1:0]                   map_read_mask,

  // STORE READS
  // One tag and slot pair for the three stores. Data comes back in the cycle after the read is presented.
  output logic [TAG_BITS-1:0]                read_tag,
  output logic                               ctx_read,
  input  logic [KEY_BITS-1:0]                ctx_read_key,       // context bits 77:0
  output logic                               fs_read_even,
  output logic                               fs_read_odd,
  output logic [1:0]                         fs_read_even_pair,
  output logic [1:0]                         fs_read_odd_pair,
  input  logic                               fs_read_lost,
  output logic                               read_priority,    // the read has lost in each of the last two cycles
  input  logic [63:0]                        fs_read_even_data,
  input  logic [63:0]                        fs_read_odd_data,
  output logic                               ws_read_even,
  output logic                               ws_read_odd,
  output logic [1:0]                         ws_read_pair,
  input  logic                               ws_read_lost,
  input  logic [63:0]                        ws_read_even_data,
  input  logic [63:0]                        ws_read_odd_data,

  // CACHE PORTS
  output logic [1:0]                         cache_fill_valid,
  output logic [255:0]                       cache_fill_data,
  output logic [1:0]                         cache_wake_valid,
  output logic [95:0]                        cache_wake_source,
  output logic [7:0]                         cache_wake_source_valid,
  output logic [1:0]                         cache_wake_error,

  // INVALIDATION RECONCILER
  output logic                               fill_drained,       // no fill in the output register

  // EVENTS
  output logic [1:0]                         count_fill,
  output logic [1:0]                         count_wake
);

  localparam int RECORD_BITS = WAITERS * WAITER_FIELD_BITS;

  typedef struct packed {
    logic [TAG_BITS-1:0]   tag;
    logic [PAGES-1:0][2:0] entry;
    logic [PAGES-1:0]      covered;
    logic [PAGES-1:0]      mask;
    logic [PAIRS-1:0]      pairs;     // slot pairs still to read
  } dispatch_t;

  function automatic logic [PAIRS-1:0] requested_pairs(input logic [PAGES-1:0] mask);
    logic [PAIRS-1:0] pairs;
    for (int j = 0; j < PAIRS; j++) begin
      pairs[j] = mask[2 * j] || mask[2 * j + 1];
    end
    return pairs;
  endfunction

  // ABORT
  // A STALE tag at the output stage drops every later pair of its own in the pipeline
  logic                  abort;
  logic [TAG_BITS-1:0]   output_tag;

  // TAG SOURCES
  // The head of the tag table's DONE order is issued straight from the tracker's final map when that map is the
  // head's and nothing else waits. Otherwise it waits in the upcoming register with its stored map, which is
  // complete one cycle after the final map.
  logic                  head_usable;
  logic                  head_final;

  dispatch_t             current;
  logic                  current_valid;
  dispatch_t             upcoming;
  logic                  upcoming_valid;
  dispatch_t             head_map;

  assign head_usable = dispatch_valid && !dispatch_start;
  assign head_final = final_valid && final_tag == dispatch_tag;
  assign map_read_tag = dispatch_tag;

  always_comb begin
    head_map.tag = dispatch_tag;
    if (head_final) begin
      head_map.entry = final_entry;
      head_map.covered = final_covered;
      head_map.mask = final_mask;
    end else begin
      head_map.entry = map_read_entry;
      head_map.covered = map_read_covered;
      head_map.mask = map_read_mask;
    end
    head_map.pairs = requested_pairs(head_map.mask);
  end

  // ISSUE
  logic                  stall;
  logic                  from_current;
  logic                  from_upcoming;
  logic                  from_head;
  logic                  current_abort;
  logic                  issue;
  dispatch_t             source;
  logic [PAIRS-1:0]      pair_select;
  logic [1:0]            pair;
  logic [PAIRS-1:0]      pairs_left;
  logic [1:0][2:0]       page_entry;
  logic [1:0]            page_requested;
  logic [1:0]            page_covered;
  logic [1:0]            page_read;
  logic [1:0]            page_odd;

  assign from_current = current_valid;
  assign from_upcoming = !current_valid && upcoming_valid;
  assign from_head = !current_valid && !upcoming_valid && head_usable && head_final;
  assign current_abort = abort && current.tag == output_tag;
  assign issue = !stall && (from_current ? !current_abort : (from_upcoming || from_head));

  // The head's map is taken from the tracker's final map unchecked, and head_final only decides the issue, which
  // keeps the tag compare off the address path
  always_comb begin
    if (from_current) begin
      source = current;
    end else if (from_upcoming) begin
      source = upcoming;
    end else begin
      source.tag = final_tag;
      source.entry = final_entry;
      source.covered = final_covered;
      source.mask = final_mask;
      source.pairs = requested_pairs(final_mask);
    end
  end

  always_comb begin
    pair_select = '0;
    for (int j = PAIRS - 1; j >= 0; j--) begin
      if (source.pairs[j]) begin
        pair_select = PAIRS'(1) << j;
      end
    end
    pair = {pair_select[3] || pair_select[2], pair_select[3] || pair_select[1]};
    pairs_left = source.pairs & ~pair_select;
    for (int side = 0; side < 2; side++) begin
      page_entry[side] = source.entry[2 * pair + side];
      page_requested[side] = source.mask[2 * pair + side];
      page_covered[side] = source.covered[2 * pair + side];
      page_read[side] = page_requested[side] && page_covered[side];
      page_odd[side] = page_entry[side][0];
    end
  end

  // The two pages of a pair sit in one entry or in two consecutive ones, which are in opposite banks
  logic                  even_read;
  logic                  odd_read;
  logic [1:0]            even_row;
  logic [1:0]            odd_row;

  always_comb begin
    even_read = (page_read[0] && !page_odd[0]) || (page_read[1] && !page_odd[1]);
    odd_read = (page_read[0] && page_odd[0]) || (page_read[1] && page_odd[1]);
    even_row = (page_read[0] && !page_odd[0]) ? page_entry[0][2:1] : page_entry[1][2:1];
    odd_row = (page_read[0] && page_odd[0]) ? page_entry[0][2:1] : page_entry[1][2:1];
  end

  // A head that is not issued at once waits in the upcoming register while another tag is read
  logic upcoming_take;

  assign upcoming_take = head_usable && !(issue && from_head) && (!upcoming_valid || (issue && from_upcoming));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current_valid <= 1'b0;
      upcoming_valid <= 1'b0;
      dispatch_start <= 1'b0;
    end else begin
      if (issue) begin
        current_valid <= pairs_left != '0;
      end else if (current_abort) begin
        current_valid <= 1'b0;
      end
      if (upcoming_take) begin
        upcoming_valid <= 1'b1;
      end else if (issue && from_upcoming) begin
        upcoming_valid <= 1'b0;
      end
      dispatch_start <= upcoming_take || (issue && from_head);
    end
  end

  // The current register loads in every cycle without a stall, since its content counts only while current_valid
  // is set, which keeps the issue decision off its enable
  always_ff @(posedge clk) begin
    if (!stall) begin
      current <= '{tag: source.tag, entry: source.entry, covered: source.covered, mask: source.mask,
                   pairs: pairs_left};
    end
    if (upcoming_take) begin
      upcoming <= head_map;
    end
  end

  // ADDRESS STAGE
  logic                  address_valid;
  logic [TAG_BITS-1:0]   address_tag;
  logic [1:0]            address_pair;
  logic                  address_first;
  logic                  address_last;
  logic [1:0]            address_requested;
  logic [1:0]            address_covered;
  logic [1:0]            address_odd;
  logic                  address_even_read;
  logic                  address_odd_read;
  logic [1:0]            address_even_row;
  logic [1:0]            address_odd_row;
  logic                  address_squash;

  assign stall = address_valid && (fs_read_lost || ws_read_lost);
  assign address_squash = abort && address_tag == output_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
    end else if (stall) begin
      address_valid <= !address_squash;
    end else begin
      address_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      address_tag <= source.tag;
      address_pair <= pair;
      address_first <= !from_current;
      address_last <= pairs_left == '0;
      address_requested <= page_requested;
      address_covered <= page_covered;
      address_odd <= page_odd;
      address_even_read <= even_read;
      address_odd_read <= odd_read;
      address_even_row <= even_row;
      address_odd_row <= odd_row;
    end
  end

  // A read that has lost in two consecutive cycles asks the stores for the grant, which it gets in the next cycle
  // in which the tracker writes a first pair or nothing
  logic [1:0]            lost_cycles;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lost_cycles <= 2'd0;
    end else if (stall && !address_squash) begin
      lost_cycles <= (lost_cycles == 2'd2) ? 2'd2 : lost_cycles + 2'd1;
    end else begin
      lost_cycles <= 2'd0;
    end
  end

  assign read_priority = address_valid && lost_cycles == 2'd2;

  assign read_tag = address_tag;
  assign ctx_read = address_valid && address_first;
  assign fs_read_even = address_valid && address_even_read;
  assign fs_read_odd = address_valid && address_odd_read;
  assign fs_read_even_pair = address_even_row;
  assign fs_read_odd_pair = address_odd_row;
  assign ws_read_even = address_valid && address_requested[0];
  assign ws_read_odd = address_valid && address_requested[1];
  assign ws_read_pair = address_pair;

  // ACCESS STAGE
  // The macros and the context are read at the edge that loads this stage and their data is valid in its cycle
  logic                  access_valid;
  logic [TAG_BITS-1:0]   access_tag;
  logic [1:0]            access_pair;
  logic                  access_first;
  logic                  access_last;
  logic [1:0]            access_requested;
  logic [1:0]            access_covered;
  logic [1:0]            access_odd;
  logic [NUM_TAGS-1:0]   access_select;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= address_valid && !stall && !address_squash;
    end
  end

  always_ff @(posedge clk) begin
    access_tag <= address_tag;
    access_pair <= address_pair;
    access_first <= address_first;
    access_last <= address_last;
    access_requested <= address_requested;
    access_covered <= address_covered;
    access_odd <= address_odd;
  end

  always_comb begin
    for (int t = 0; t < NUM_TAGS; t++) begin
      access_select[t] = access_tag == TAG_BITS'(t);
    end
  end

  // OUTPUT STAGE REGISTERS
  logic                               output_valid;
  logic [1:0]                         output_pair;
  logic                               output_last;
  logic [1:0]                         output_requested;
  logic [1:0]                         output_covered;
  logic [1:0]                         output_odd;
  logic [NUM_TAGS-1:0]                output_select;
  logic [1:0][63:0]                   output_fragment;
  logic [1:0][RECORD_BITS-1:0]        output_record;
  logic [KEY_BITS-1:0]                output_key;
  logic                               data_clock;
  logic                               key_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= access_valid && !(abort && access_tag == output_tag);
    end
  end

  always_ff @(posedge clk) begin
    output_tag <= access_tag;
    output_pair <= access_pair;
    output_last <= access_last;
    output_requested <= access_requested;
    output_covered <= access_covered;
    output_odd <= access_odd;
    output_select <= access_select;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    output_fragment <= {fs_read_odd_data, fs_read_even_data};
    output_record <= {ws_read_odd_data[RECORD_BITS-1:0], ws_read_even_data[RECORD_BITS-1:0]};
  end

  // The context is read with a tag's first pair and held for its later ones
  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (access_valid && access_first),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    output_key <= ctx_read_key;
  end

  // STALE CHECK
  // This is the last check before the port, so a fill that passes it reaches the cache ahead of any invalidation
  // that sets STALE later
  logic                  stale_hit;
  logic [PAIRS-1:0]      done_pairs;
  logic                  pair_already;
  logic                  pass;
  logic                  finish;

  always_comb begin
    stale_hit = |(output_select & tag_stale);
    done_pairs = '0;
    for (int t = 0; t < NUM_TAGS; t++) begin
      done_pairs = done_pairs | (output_select[t] ? tag_pair_done[t] : '0);
    end
  end

  assign pair_already = done_pairs[output_pair];
  assign abort = output_valid && stale_hit;
  assign pass = output_valid && !stale_hit && !pair_already;
  assign finish = output_valid && !stale_hit && output_last;

  // FILL FORMAT
  // An entry of 2^k pages gives the page of the key its low k bits, which are the bits where the address runs of
  // ones from bit 12 (with S set) and the zero that ends them. The masks are built for both banks and then
  // chosen, which keeps the bank choice off the mask tree.
  logic [1:0][PHYSICAL_BITS-1:0] bank_key_bits;
  logic [1:0]                    bank_failed;
  logic [1:0][63:0]              page_fragment;
  logic [1:0][PHYSICAL_BITS-1:0] page_key_bits;
  logic [1:0]                    page_failed;
  logic [1:0]                    fill;
  logic [1:0][PAGE_BITS-1:0]     page_number;
  logic [1:0][FILL_BITS-1:0]     fill_entry;

  function automatic logic [PHYSICAL_BITS-1:0] key_bits(input logic [63:0] fragment);
    logic [PHYSICAL_BITS-1:0] ones;
    ones[0] = 1'b1;
    for (int i = 1; i < PHYSICAL_BITS; i++) begin
      ones[i] = fragment[ENTRY_ADDRESS_LSB + i - 1];
    end
    for (int span = 1; span < PHYSICAL_BITS; span = 2 * span) begin
      for (int i = PHYSICAL_BITS - 1; i >= span; i--) begin
        ones[i] = ones[i] && ones[i - span];
      end
    end
    return fragment[ENTRY_S] ? ones : '0;
  endfunction

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_key_bits[bank] = key_bits(output_fragment[bank]);
      bank_failed[bank] = !(output_fragment[bank][ENTRY_R] || output_fragment[bank][ENTRY_W])
        || |output_fragment[bank][63:ENTRY_HIGH_LSB];
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      page_fragment[side] = output_fragment[output_odd[side]];
      page_key_bits[side] = bank_key_bits[output_odd[side]];
      page_failed[side] = !output_covered[side] || bank_failed[output_odd[side]];
      fill[side] = pass && output_requested[side] && !page_failed[side];
      page_number[side] = {output_key[CONTEXT_GROUP_LSB +: GROUP_BITS], output_pair, 1'(side)};
      fill_entry[side] = '0;
      fill_entry[side][FILL_PAGE_LSB +: PAGE_BITS] = page_number[side];
      fill_entry[side][FILL_PASID_LSB +: PASID_BITS] = output_key[CONTEXT_PASID_LSB +: PASID_BITS];
      fill_entry[side][FILL_FUNCTION_LSB +: FUNCTION_BITS] = output_key[CONTEXT_FUNCTION_LSB +: FUNCTION_BITS];
      fill_entry[side][FILL_PRIVILEGED] = output_key[CONTEXT_PRIVILEGED];
      fill_entry[side][FILL_PHYSICAL_LSB +: PHYSICAL_BITS] =
        (page_fragment[side][ENTRY_ADDRESS_LSB +: PHYSICAL_BITS] & ~page_key_bits[side])
        | (page_number[side][PHYSICAL_BITS-1:0] & page_key_bits[side]);
      fill_entry[side][FILL_R] = page_fragment[side][ENTRY_R];
      fill_entry[side][FILL_W] = page_fragment[side][ENTRY_W];
      fill_entry[side][FILL_EXECUTE] = page_fragment[side][ENTRY_EXECUTE];
      fill_entry[side][FILL_U] = page_fragment[side][ENTRY_U];
      fill_entry[side][FILL_N] = page_fragment[side][ENTRY_N];
      fill_entry[side][FILL_GLOBAL] = page_fragment[side][ENTRY_GLOBAL];
    end
  end

  // FILL PORT
  logic fill_even_clock;
  logic fill_odd_clock;

  always_ff @(posedge clk) begin
    if (!reset_n || !reset_raw_n) begin
      cache_fill_valid <= '0;
    end else begin
      cache_fill_valid <= fill;
    end
  end

  // Each entry register loads only with its own fill, so the data holds while its valid is low
  clock_gate u_fill_even_gate (
    .clk         (clk),
    .enable      (fill[0]),
    .test_enable (scan_en),
    .gated_clk   (fill_even_clock)
  );

  clock_gate u_fill_odd_gate (
    .clk         (clk),
    .enable      (fill[1]),
    .test_enable (scan_en),
    .gated_clk   (fill_odd_clock)
  );

  logic [FILL_BITS-1:0] fill_even_entry;
  logic [FILL_BITS-1:0] fill_odd_entry;

  always_ff @(posedge fill_even_clock) begin
    fill_even_entry <= fill_entry[0];
  end

  always_ff @(posedge fill_odd_clock) begin
    fill_odd_entry <= fill_entry[1];
  end

  assign cache_fill_data = {fill_odd_entry, fill_even_entry};

  assign fill_drained = cache_fill_valid == '0;
  assign count_fill = 2'(cache_fill_valid[0]) + 2'(cache_fill_valid[1]);

  // WAKE STAGE
  // The waiter records pass one more register than the fragments, so each wake leaves a cycle after its fill
  logic [1:0]                    wake_pending;
  logic [1:0]                    wake_failed;
  logic [1:0][RECORD_BITS-1:0]   wake_record;
  logic                          wake_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_pending <= '0;
    end else begin
      wake_pending <= {pass && output_requested[1], pass && output_requested[0]};
    end
  end

  clock_gate u_wake_gate (
    .clk         (clk),
    .enable      (output_valid),
    .test_enable (scan_en),
    .gated_clk   (wake_clock)
  );

  always_ff @(posedge wake_clock) begin
    wake_failed <= page_failed;
    wake_record <= output_record;
  end

  // WAKE PORT
  always_ff @(posedge clk) begin
    if (!reset_n || !reset_raw_n) begin
      cache_wake_valid <= '0;
      cache_wake_source_valid <= '0;
    end else begin
      cache_wake_valid <= wake_pending;
      for (int side = 0; side < 2; side++) begin
        for (int w = 0; w < WAITERS; w++) begin
          cache_wake_source_valid[WAITERS * side + w] <= wake_pending[side]
            && wake_record[side][WAITER_FIELD_BITS * w + SOURCE_BITS];
        end
      end
    end
  end

  // Each port's sources and error load only with its own wake, so they hold while its valid is low
  logic [1:0]                            source_clock;
  logic [1:0]                            wake_error;
  logic [1:0][WAITERS*SOURCE_BITS-1:0]   wake_source;

  for (genvar side = 0; side < 2; side++) begin : g_wake_port
    clock_gate u_source_gate (
      .clk         (clk),
      .enable      (wake_pending[side]),
      .test_enable (scan_en),
      .gated_clk   (source_clock[side])
    );

    always_ff @(posedge source_clock[side]) begin
      wake_error[side] <= wake_failed[side];
      for (int w = 0; w < WAITERS; w++) begin
        wake_source[side][SOURCE_BITS * w +: SOURCE_BITS] <= wake_record[side][WAITER_FIELD_BITS * w +: SOURCE_BITS];
      end
    end
  end

  assign cache_wake_error = wake_error;
  assign cache_wake_source = wake_source;

  assign count_wake = 2'(cache_wake_valid[0]) + 2'(cache_wake_valid[1]);

  // TAG TABLE EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_done_set <= 1'b0;
      dispatch_abort <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      pair_done_set <= pass;
      dispatch_abort <= abort;
      release_valid <= finish;
    end
  end

  always_ff @(posedge clk) begin
    pair_done_tag <= output_tag;
    pair_done_pair <= output_pair;
    abort_tag <= output_tag;
    release_tag <= output_tag;
  end

  // PROTOCOL CHECKS
  // A pair moves on only when both stores read it, so a fill never leaves with another pair's waiters
  assert property (@(posedge clk) disable iff (!reset_n)
      address_valid && (fs_read_lost || ws_read_lost) |=> !access_valid)
    else $error("dispatcher: a pair moved on after one of its reads was lost");
  assert property (@(posedge clk) disable iff (!reset_n) address_valid && (fs_read_lost || ws_read_lost)
      && lost_cycles == 2'd2 |=> !(address_valid && (fs_read_lost || ws_read_lost)) || address_squash)
    else $error("dispatcher: a read lost its banks in four consecutive cycles");
  assert property (@(posedge clk) disable iff (!reset_n) issue && page_read[0] && page_read[1]
      && page_odd[0] == page_odd[1] |-> page_entry[0] == page_entry[1])
    else $error("dispatcher: a pair needs two rows of one bank");
  assert property (@(posedge clk) disable iff (!reset_n) issue && !from_current |-> source.pairs != '0)
    else $error("dispatcher: tag without a requested page");

endmodule
