module fragment_bank (clk, read_enable, write_enable, address, write_data, read_data);
  input clk;
  input read_enable;
  input write_enable;
  input [7:0] address;
  input [63:0] write_data;
  output [63:0] read_data;
  wire enable;

  OR2x2_ASAP7_75t_L enable_or (.A(read_enable), .B(write_enable), .Y(enable));
  fakeram_256x64 FS0 (.clk(clk), .ce_in(enable), .we_in(write_enable), .addr_in(address), .wd_in(write_data), .rd_out(read_data));
endmodule
