// Four-state reset from an unknown start: every valid and ready output known once its clock has seen reset.
`timescale 1ns/1ps
module reset_unknown_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int CORE_CONTROLS = 19;
  localparam int REGISTER_CONTROLS = 5;

  // PORTS
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         ctl_tr_valid;
  logic         ctl_tr_ready;
  logic [127:0] ctl_tr_header;
  logic [31:0]  ctl_tr_ohc;
  logic         ctl_cpl_valid = 1'b0;
  logic         ctl_cpl_ready;
  logic [127:0] ctl_cpl_header = '0;
  logic [255:0] ctl_cpl_data = '0;
  logic         ctl_cpl_last = 1'b0;
  logic         ctl_inv_valid = 1'b0;
  logic         ctl_inv_ready;
  logic [127:0] ctl_inv_header = '0;
  logic [63:0]  ctl_inv_data = '0;
  logic [31:0]  ctl_inv_ohc = '0;
  logic         ctl_ic_valid;
  logic         ctl_ic_ready;
  logic [127:0] ctl_ic_header;
  logic [1:0]   cache_miss_valid = '0;
  logic [1:0]   cache_miss_ready;
  logic [191:0] cache_miss_data = '0;
  logic [1:0]   cache_fill_valid;
  logic [255:0] cache_fill_data;
  logic [1:0]   cache_wake_valid;
  logic [95:0]  cache_wake_source;
  logic [7:0]   cache_wake_source_valid;
  logic [1:0]   cache_wake_error;
  logic         cache_inv_valid;
  logic         cache_inv_ready;
  logic [87:0]  cache_inv_data;
  logic [1:0]   cache_inv_slot;
  logic         cache_inv_done_valid = 1'b0;
  logic [1:0]   cache_inv_done_slot = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dumai_ats dut (.*);

  // CONTROL OUTPUTS
  // Valids and readies only. Fill and wake data, cache_wake_error, cache_inv_slot and the AXI responses are data
  // that the specification leaves uncleared while their valid is low.
  logic [CORE_CONTROLS-1:0]     core_controls;
  logic [REGISTER_CONTROLS-1:0] register_controls;

  assign core_controls = {ctl_tr_valid, ctl_cpl_ready, ctl_inv_ready, ctl_ic_valid, cache_miss_ready,
                          cache_fill_valid, cache_wake_valid, cache_wake_source_valid, cache_inv_valid};
  assign register_controls = {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid};

  // DATA OUTPUTS
  logic [887:0] data_outputs;

  assign data_outputs = {ctl_tr_header, ctl_tr_ohc, ctl_ic_header, cache_fill_data, cache_wake_source,
                         cache_wake_error, cache_inv_data, cache_inv_slot, axi_bresp, axi_rdata, axi_rresp};

  function automatic int unknown_bits(logic [887:0] value);
    int count;
    count = 0;
    foreach (value[index]) begin
      count += $isunknown(value[index]);
    end
    return count;
  endfunction

  // CHECKS
  int unknown_count = 0;
  int active_count = 0;
  int checked_count = 0;

  // A control output is judged on the falling edge once its clock has risen with its reset low. While the reset,
  // or its registered copy, is low it must be 0, and from then on never X or Z.
  task automatic judge(string name, logic [7:0] value, int width, bit in_reset, int cycle);
    string bit_name;
    for (int index = 0; index < width; index++) begin
      bit_name = (width == 1) ? name : $sformatf("%s[%0d]", name, index);
      checked_count++;
      if ($isunknown(value[index])) begin
        if (unknown_count < 20) begin
          $display("cycle %0d: %s is %b%s", cycle, bit_name, value[index], in_reset ? " in reset" : "");
        end
        unknown_count++;
      end else if (in_reset && value[index]) begin
        if (active_count < 20) begin
          $display("cycle %0d: %s is 1 in reset", cycle, bit_name);
        end
        active_count++;
      end
    end
  endtask

  task automatic judge_core(bit in_reset, int cycle);
    judge("ctl_tr_valid", ctl_tr_valid, 1, in_reset, cycle);
    judge("ctl_cpl_ready", ctl_cpl_ready, 1, in_reset, cycle);
    judge("ctl_inv_ready", ctl_inv_ready, 1, in_reset, cycle);
    judge("ctl_ic_valid", ctl_ic_valid, 1, in_reset, cycle);
    judge("cache_miss_ready", cache_miss_ready, 2, in_reset, cycle);
    judge("cache_fill_valid", cache_fill_valid, 2, in_reset, cycle);
    judge("cache_wake_valid", cache_wake_valid, 2, in_reset, cycle);
    judge("cache_wake_source_valid", cache_wake_source_valid, 8, in_reset, cycle);
    judge("cache_inv_valid", cache_inv_valid, 1, in_reset, cycle);
  endtask

  task automatic judge_register(bit in_reset, int cycle);
    judge("axi_awready", axi_awready, 1, in_reset, cycle);
    judge("axi_wready", axi_wready, 1, in_reset, cycle);
    judge("axi_bvalid", axi_bvalid, 1, in_reset, cycle);
    judge("axi_arready", axi_arready, 1, in_reset, cycle);
    judge("axi_rvalid", axi_rvalid, 1, in_reset, cycle);
  endtask

  // STIMULUS
  int  idle_cycles;
  bit  readies;
  real half_period;

  initial begin
    int  period_ps;
    int  core_edges;
    int  register_edges;
    int  core_reset_edges;
    int  register_reset_edges;
    bit  core_in_reset;
    bit  register_in_reset;

    idle_cycles = 64;
    readies = 1'b0;
    // The period comes from the design file through the script; a run without it stops
    if (!$value$plusargs("period_ps=%d", period_ps) || period_ps <= 0) begin
      $display("ERROR: no +period_ps");
      $finish;
    end
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("readies=%d", readies));
    half_period = period_ps / 2000.0;

    // Idle inputs, with every ready input at the level of the run
    ctl_tr_ready = readies;
    ctl_ic_ready = readies;
    cache_inv_ready = readies;
    axi_bready = readies;
    axi_rready = readies;

    // Both resets low from time 0, each for its minimum length, then released together on a falling edge.
    // reg_clk rises with every second rising edge of clk and falls with the others.
    core_edges = 0;
    register_edges = 0;
    core_reset_edges = 0;
    register_reset_edges = 0;
    while (core_edges < CORE_RESET_CYCLES + idle_cycles) begin
      #(half_period);
      clk = 1'b1;
      core_edges++;
      core_reset_edges += !rst_n;
      reg_clk = (core_edges % 2 == 0);
      if (reg_clk) begin
        register_edges++;
        register_reset_edges += !reg_rst_n;
      end
      #(half_period);
      clk = 1'b0;

      // The registered copy of each reset is still low in the first cycle after release
      core_in_reset = (core_edges <= CORE_RESET_CYCLES + 1);
      register_in_reset = (register_edges <= REGISTER_RESET_CYCLES + 1);
      $display("edge %0d rst_n %b reg_rst_n %b: core %b register %b", core_edges, rst_n, reg_rst_n, core_controls,
               register_controls);
      judge_core(core_in_reset, core_edges);
      if (register_edges > 0) begin
        judge_register(register_in_reset, core_edges);
      end

      if (core_edges == CORE_RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (register_edges == REGISTER_RESET_CYCLES) begin
        reg_rst_n = 1'b1;
      end
    end

    // RESULTS
    $display("core reset held %0d clk edges, register reset %0d reg_clk edges, %0d idle clk cycles, readies %0d",
             core_reset_edges, register_reset_edges, idle_cycles, readies);
    $display("%0d control samples: %0d unknown, %0d high in reset; %0d of %0d data output bits unknown at the end",
             checked_count, unknown_count, active_count, unknown_bits(data_outputs), $bits(data_outputs));
    if (core_reset_edges != CORE_RESET_CYCLES || register_reset_edges != REGISTER_RESET_CYCLES) begin
      $error("reset length off");
      $display("RESET UNKNOWN FAIL");
    end else if (unknown_count != 0 || active_count != 0) begin
      $error("control output unknown or active after reset");
      $display("RESET UNKNOWN FAIL");
    end else begin
      $display("RESET UNKNOWN PASS");
    end
    $finish;
  end

endmodule
