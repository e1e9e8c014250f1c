// Scan shift through every chain of the layout's netlist, with scan_en held high.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WALK = 32;
  localparam int RANDOM = 256;

  // PORTS
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         ctl_tr_valid;
  logic         ctl_tr_ready = 1'b0;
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
  logic         ctl_ic_ready = 1'b0;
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
  logic         cache_inv_ready = 1'b0;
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
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dumai_ats dut (.*);

  // CHAINS AND PATTERN
  int                length [CHAINS];
  int                longest;
  int                total;
  real               half_period;
  logic [CHAINS-1:0] history [];
  int                checked [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  logic              expected;
  int                flops_checked [CHAINS];
  int                flops_wrong [CHAINS];
  int                first_wrong [CHAINS];

  // FLOP ORDER
  // After the last edge, flop k of a chain holds the bit shifted in k cycles before, inverted k + 1 times
  function automatic void check_flop(int chain, int position, logic value);
    flops_checked[chain]++;
    if (value !== (history[total - 1 - position][chain] ^ !position[0])) begin
      if (flops_wrong[chain] == 0) begin
        first_wrong[chain] = position;
      end
      flops_wrong[chain]++;
    end
  endfunction

  // CLOCK GATES
  // With scan_en high every gate must follow its clock, so each gated clock is sampled in the middle of every
  // high and every low phase
  int gates_checked;
  int gates_wrong;

  function automatic void check_gate(logic level, int cycle, logic gated_clock, string name);
    gates_checked++;
    if (gated_clock !== level) begin
      if (gates_wrong < 10) begin
        $display("cycle %0d: clock gate %s gives %b with its clock at %b", cycle, name, gated_clock, level);
      end
      gates_wrong++;
    end
  endfunction

  // The generated include holds check_flops, with one call for every flop of the chain file in its order, and
  // check_gates, with one call for every clock gate of the netlist
  `include "netlist_probes.svh"

  // The stream starts with a flush of zeros as long as the longest chain, then a walking one and a walking zero
  // across the 16 inputs, then random bits until everything has left the longest chain
  function automatic logic [CHAINS-1:0] pattern(int cycle);
    int step;
    step = cycle - longest;
    if (step < 0) begin
      return '0;
    end
    if (step < WALK) begin
      return CHAINS'(1) << (step % CHAINS);
    end
    if (step < 2 * WALK) begin
      return ~(CHAINS'(1) << (step % CHAINS));
    end
    return CHAINS'($urandom);
  endfunction

  initial begin
    int period_ps;
    int seed;
    bit failed;

    // SETTINGS
    period_ps = 10000;
    seed = 1;
    void'($value$plusargs("period_ps=%d", period_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    half_period = period_ps / 2000.0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      if (length[chain] < 1) begin
        $error("chain %0d has no length", chain);
        $finish;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      flops_checked[chain] = 0;
      flops_wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    total = 2 * longest + 2 * WALK + RANDOM;
    history = new[total];
    for (int cycle = 0; cycle < total; cycle++) begin
      history[cycle] = pattern(cycle);
    end

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge. Each SDFH stage inverts, so a chain of L flops
    // gives back the bit of L cycles before, inverted when L is odd.
    gates_checked = 0;
    gates_wrong = 0;
    for (int cycle = 0; cycle < total; cycle++) begin
      scan_in = history[cycle];
      #(half_period / 2);
      check_gates(1'b0, cycle);
      #(half_period / 2);
      clk = 1'b1;
      reg_clk = 1'b1;
      #(half_period / 2);
      check_gates(1'b1, cycle);
      #(half_period / 2);
      clk = 1'b0;
      reg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = history[cycle - length[chain] + 1][chain] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    check_flops();

    // RESULTS
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d bits checked at scan_out, %0d mismatches (first at cycle %0d), %0d flops checked in order, %0d wrong (first at position %0d)",
               chain, length[chain], checked[chain], mismatches[chain], first_mismatch[chain], flops_checked[chain],
               flops_wrong[chain], first_wrong[chain]);
      failed |= (mismatches[chain] != 0) || (checked[chain] < total - longest);
      failed |= (flops_wrong[chain] != 0) || (flops_checked[chain] != length[chain]);
    end
    $display("clock gates: %0d samples over %0d cycles, %0d wrong", gates_checked, total, gates_wrong);
    failed |= (gates_wrong != 0);
    if (failed) begin
      $error("scan shift mismatch");
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS cycles %0d", total);
    end
    $finish;
  end

endmodule
