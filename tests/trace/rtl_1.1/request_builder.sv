// Gives each closed window a tag, writes its context and waiters, and sends its Translation Request.
module request_builder
  import dumai_ats_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                reset_n,
  input  logic                                                reset_raw_n,
  input  logic                                                scan_en,

  // CLOSED WINDOWS
  input  logic                                                closed_valid,
  output logic                                                closed_ready,
  input  logic [KEY_BITS-1:0]                                 closed_key,
  input  logic                                                closed_write,
  input  logic                                                closed_execute,
  input  logic [PAGES-1:0][WAITERS-1:0][WAITER_FIELD_BITS-1:0] closed_waiters,

  // CONFIGURATION
  input  logic [7:0]                                          bus_number,

  // TAG TABLE
  input  logic                                                free_valid,
  input  logic [TAG_BITS-1:0]                                 free_tag,
  output logic                                                alloc_valid,
  output logic [TAG_BITS-1:0]                                 alloc_tag,
  output logic                                                sent_valid,
  output logic [TAG_BITS-1:0]                                 sent_tag,
  input  logic                                                reissue_valid,
  input  logic [TAG_BITS-1:0]                                 reissue_tag,
  output logic                                                reissue_ready,

  // REQUEST CONTEXT
  output logic                                                ctx_write,
  output logic [TAG_BITS-1:0]                                 ctx_write_tag,
  output logic [CONTEXT_BITS-1:0]                             ctx_write_data,
  output logic                                                ctx_read_b,
  output logic [TAG_BITS-1:0]                                 ctx_read_b_tag,
  input  logic                                                ctx_grant_b,
  input  logic [CONTEXT_BITS-1:0]                             ctx_read_data,

  // WAITER STORE
  output logic                                                ws_write,
  output logic [TAG_BITS-1:0]                                 ws_write_tag,
  output logic [1:0]                                          ws_write_pair,
  output logic [63:0]                                         ws_write_even,
  output logic [63:0]                                         ws_write_odd,
  input  logic                                                ws_write_displaced,

  // RANGE COPY
  output logic                                                range_load,
  output logic [TAG_BITS-1:0]                                 range_tag,
  output logic [FUNCTION_BITS-1:0]                            range_function,
  output logic [PASID_BITS-1:0]                               range_pasid,
  output logic [GROUP_BITS-1:0]                               range_group,

  // SPAN
  output logic                                                span_load,
  output logic [TAG_BITS-1:0]                                 span_tag,
  output logic [2:0]                                          span_low,
  output logic [2:0]                                          span_high,
  output logic [PAGES-1:0]                                    span_mask,

  // TRANSLATION REQUEST PORT
  output logic                                                ctl_tr_valid,
  input  logic                                                ctl_tr_ready,
  output logic [127:0]                                        ctl_tr_header,
  output logic [31:0]                                         ctl_tr_ohc,

  // EVENTS
  output logic                                                count_request
);

  localparam int QUEUE_DEPTH = 4;
  localparam int RECORD_BITS = WAITERS * WAITER_FIELD_BITS;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    WAIT,
    SEND
  } build_state_t;

  function automatic logic [2:0] lowest_page(input logic [PAGES-1:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int page = PAGES - 1; page >= 0; page--) begin
      if (mask[page]) begin
        index = 3'(page);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] highest_page(input logic [PAGES-1:0] mask);
    logic [2:0] index;
    index = 3'd0;
    for (int page = 0; page < PAGES; page++) begin
      if (mask[page]) begin
        index = 3'(page);
      end
    end
    return index;
  endfunction

  // WINDOW QUEUE
  logic [QUEUE_DEPTH-1:0][KEY_BITS-1:0] queue_key;
  logic [QUEUE_DEPTH-1:0]               queue_write;
  logic [QUEUE_DEPTH-1:0]               queue_execute;
  logic [QUEUE_DEPTH-1:0][PAGES-1:0][RECORD_BITS-1:0] queue_records;
  logic [1:0]                           write_pointer;
  logic [1:0]                           read_pointer;
  logic [2:0]                           queue_count;
  logic [2:0]                           queue_count_next;
  logic                                 push;
  logic                                 pop;

  assign push = closed_valid && closed_ready;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic entry_clock;
    logic [KEY_BITS-1:0] stored_key;
    logic stored_write;
    logic stored_execute;
    logic [PAGES-1:0][RECORD_BITS-1:0] stored_records;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_key <= closed_key;
      stored_write <= closed_write;
      stored_execute <= closed_execute;
      stored_records <= closed_waiters;
    end

    assign queue_key[i] = stored_key;
    assign queue_write[i] = stored_write;
    assign queue_execute[i] = stored_execute;
    assign queue_records[i] = stored_records;
  end

  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      closed_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      queue_count <= queue_count_next;
      closed_ready <= (queue_count_next != 3'(QUEUE_DEPTH));
    end
  end

  // QUEUE HEAD
  logic [KEY_BITS-1:0]                  head_key;
  logic                                 head_write;
  logic                                 head_execute;
  logic [PAGES-1:0][RECORD_BITS-1:0]    head_records;
  logic [PAGES-1:0]                     head_mask;

  assign head_key = queue_key[read_pointer];
  assign head_write = queue_write[read_pointer];
  assign head_execute = queue_execute[read_pointer];
  assign head_records = queue_records[read_pointer];

  for (genvar page = 0; page < PAGES; page++) begin : gen_head_mask
    assign head_mask[page] = head_records[page][WAITER_FIELD_BITS-1];
  end

  // BUILD SEQUENCE
  // A reissue goes first, since its waiters are older than any window in the queue. The default branch is SEND.
  build_state_t                         state;
  logic [1:0]                           pair;
  logic                                 start_window;
  logic                                 start_reissue;
  logic                                 load_request;

  assign reissue_ready = (state == IDLE);
  assign start_reissue = (state == IDLE) && reissue_valid;
  assign start_window = (state == IDLE) && !reissue_valid && (queue_count != 3'd0) && free_valid;
  assign pop = (state == WRITE) && (pair == 2'd3) && !ws_write_displaced;
  assign load_request = (state == SEND) && !ctl_tr_valid && !ws_write_displaced;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      pair <= 2'd0;
    end else if (!ws_write_displaced) begin
      case (state)
        IDLE: begin
          if (start_reissue) begin
            state <= READ;
          end else if (start_window) begin
            state <= WRITE;
            pair <= 2'd1;
          end
        end
        WRITE: begin
          pair <= pair + 2'd1;
          if (pair == 2'd3) begin
            state <= SEND;
          end
        end
        READ: begin
          if (ctx_grant_b) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          state <= SEND;
        end
        default: begin
          if (load_request) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST REGISTER
  logic [TAG_BITS-1:0]                  request_tag;
  logic [KEY_BITS-1:0]                  request_key;
  logic [PAGES-1:0]                     request_mask;
  logic                                 request_write;
  logic                                 request_execute;

  always_ff @(posedge clk) begin
    if (start_reissue) begin
      request_tag <= reissue_tag;
    end else if (start_window) begin
      request_tag <= free_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (start_window) begin
      request_key <= head_key;
      request_mask <= head_mask;
      request_write <= head_write;
      request_execute <= head_execute;
    end else if (state == WAIT) begin
      request_key <= ctx_read_data[KEY_BITS-1:0];
      request_mask <= ctx_read_data[CONTEXT_MASK_LSB +: PAGES];
      request_write <= ctx_read_data[CONTEXT_WRITE];
      request_execute <= ctx_read_data[CONTEXT_EXECUTE];
    end
  end

  // ALLOCATION, CONTEXT AND RANGE
  // The three are written in the cycle after the tag is taken, all from the request register.
  logic                                 allocate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocate <= 1'b0;
    end else begin
      allocate <= start_window;
    end
  end

  assign alloc_valid = allocate;
  assign alloc_tag = request_tag;
  assign ctx_write = allocate;
  assign ctx_write_tag = request_tag;
  assign range_load = allocate;
  assign range_tag = request_tag;
  assign range_function = request_key[CONTEXT_FUNCTION_LSB +: FUNCTION_BITS];
  assign range_pasid = request_key[CONTEXT_PASID_LSB +: PASID_BITS];
  assign range_group = request_key[CONTEXT_GROUP_LSB +: GROUP_BITS];

  always_comb begin
    ctx_write_data = '0;
    ctx_write_data[KEY_BITS-1:0] = request_key;
    ctx_write_data[CONTEXT_MASK_LSB +: PAGES] = request_mask;
    ctx_write_data[CONTEXT_WRITE] = request_write;
    ctx_write_data[CONTEXT_EXECUTE] = request_execute;
  end

  assign ctx_read_b = (state == READ);
  assign ctx_read_b_tag = request_tag;

  // WAITER RECORDS
  // Pair 0 is written with the allocation and pairs 1 to 3 in the following cycles. A write that a dispatch read
  // displaced is presented again in the next cycle, and the build sequence waits that cycle with it.
  logic [1:0]                           record_pair;
  logic [RECORD_BITS-1:0]               record_even;
  logic [RECORD_BITS-1:0]               record_odd;

  assign record_pair = (state == WRITE) ? pair : 2'd0;
  assign record_even = head_records[{record_pair, 1'b0}];
  assign record_odd = head_records[{record_pair, 1'b1}];

  logic [RECORD_BITS-1:0]               ws_even_record;
  logic [RECORD_BITS-1:0]               ws_odd_record;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ws_write <= 1'b0;
    end else if (!ws_write_displaced) begin
      ws_write <= start_window || (state == WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (!ws_write_displaced) begin
      ws_write_pair <= record_pair;
      ws_even_record <= record_even;
      ws_odd_record <= record_odd;
    end
  end

  assign ws_write_tag = request_tag;
  assign ws_write_even = 64'(ws_even_record);
  assign ws_write_odd = 64'(ws_odd_record);

  // TRANSLATION REQUEST
  logic [2:0]                           low_page;
  logic [2:0]                           high_page;
  logic                                 request_clock;
  logic [3:0]                           tr_pages;
  logic [TAG_BITS-1:0]                  tr_tag;
  logic [FUNCTION_BITS-1:0]             tr_function;
  logic [7:0]                           tr_bus;
  logic                                 tr_no_write;
  logic [PAGE_BITS-1:0]                 tr_page;
  logic [PASID_BITS-1:0]                tr_pasid;
  logic                                 tr_privileged;
  logic                                 tr_execute;

  assign low_page = lowest_page(request_mask);
  assign high_page = highest_page(request_mask);

  clock_gate request_gate (
    .clk         (clk),
    .enable      (load_request),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    tr_pages <= 4'(high_page) - 4'(low_page) + 4'd1;
    tr_tag <= request_tag;
    tr_function <= request_key[CONTEXT_FUNCTION_LSB +: FUNCTION_BITS];
    tr_bus <= bus_number;
    tr_no_write <= !request_write;
    tr_page <= {request_key[CONTEXT_GROUP_LSB +: GROUP_BITS], low_page};
    tr_pasid <= request_key[CONTEXT_PASID_LSB +: PASID_BITS];
    tr_privileged <= request_key[CONTEXT_PRIVILEGED];
    tr_execute <= request_execute;
    span_high <= high_page;
    span_mask <= request_mask;
  end

  always_comb begin
    ctl_tr_header = '0;
    ctl_tr_header[TR_LENGTH_LSB +: 10] = {5'd0, tr_pages, 1'b0};
    ctl_tr_header[TR_AT_LSB +: 2] = TR_AT;
    ctl_tr_header[TR_FMT_LSB +: 3] = TR_FMT;
    ctl_tr_header[TR_TAG_LSB +: 8] = 8'(tr_tag);
    ctl_tr_header[TR_BYTE_ENABLE_LSB +: 8] = TR_BYTE_ENABLE;
    ctl_tr_header[TR_FUNCTION_LSB +: FUNCTION_BITS] = tr_function;
    ctl_tr_header[TR_BUS_LSB +: 8] = tr_bus;
    ctl_tr_header[TR_NO_WRITE] = tr_no_write;
    ctl_tr_header[TR_PAGE_LSB +: PAGE_BITS] = tr_page;
  end

  always_comb begin
    ctl_tr_ohc = '0;
    ctl_tr_ohc[OHC_PASID_LSB +: PASID_BITS] = tr_pasid;
    ctl_tr_ohc[OHC_PRIVILEGED] = tr_privileged;
    ctl_tr_ohc[OHC_EXECUTE] = tr_execute;
  end

  assign span_tag = tr_tag;
  assign span_low = tr_page[2:0];

  // REQUEST HANDSHAKE
  // The valid register must fall at the edge of the transfer, so it is the one register that takes the ready port
  // through a gate. The transfer is reported a cycle later from plain copies of both.
  logic                                 tr_valid_shown;
  logic                                 tr_ready_shown;
  logic [TAG_BITS-1:0]                  tr_tag_shown;

  always_ff @(posedge clk) begin
    if (!reset_n || !reset_raw_n) begin
      ctl_tr_valid <= 1'b0;
    end else if (load_request) begin
      ctl_tr_valid <= 1'b1;
    end else if (ctl_tr_ready) begin
      ctl_tr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      span_load <= 1'b0;
      tr_valid_shown <= 1'b0;
    end else begin
      span_load <= load_request;
      tr_valid_shown <= ctl_tr_valid;
    end
  end

  always_ff @(posedge clk) begin
    tr_ready_shown <= ctl_tr_ready;
    tr_tag_shown <= tr_tag;
  end

  assign sent_valid = tr_valid_shown && tr_ready_shown;
  assign sent_tag = tr_tag_shown;
  assign count_request = sent_valid;

endmodule
