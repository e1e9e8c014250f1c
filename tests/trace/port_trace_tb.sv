module port_trace_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The whole testbench runs inside this top, which reads the block's ports by hierarchical reference. The port
  // list and port_changes() come from the top module's declaration, written into the run's folder by the check.
  dumai_ats_tb bench ();

  int trace_file = 0;
  bit first_sample = 1;

`include "port_trace_ports.svh"

  initial begin
    string name;
    if (!$value$plusargs("port_trace=%s", name))
      $fatal(1, "port trace: no +port_trace=FILE");
    trace_file = $fopen(name, "w");
    if (trace_file == 0)
      $fatal(1, "port trace: %s cannot be written", name);
  end

  // SAMPLES
  // Ports are sampled as each rising clk edge arrives, before the edge's register updates. The bench drives every
  // input with blocking assignments at the falling edge, and every output is a register that changes only in the
  // nonblocking update of a clk or reg_clk edge (reg_clk rises 0 to 60 ps after clk), so a sample races with
  // neither. The line carries the bench's cycle number, whose own update at this edge is also still to come.
  always @(posedge bench.clk)
    if (trace_file != 0) begin
      string changes;
      changes = port_changes(first_sample);
      first_sample = 0;
      if (changes != "")
        $fwrite(trace_file, "%0d%s\n", bench.cycle, changes);
    end

  // A trace without this line ended early
  final
    if (trace_file != 0) begin
      $fwrite(trace_file, "end %0d\n", bench.cycle);
      $fclose(trace_file);
    end

endmodule
