module fragment_bank (clk, read_enable, write_enable, address, write_data, read_data);
  input clk;
  input read_enable;
  input write_enable;
  input [7:0] address;
  input [63:0] write_data;
  output [63:0] read_data;
  wire enable;
  wire low_enable;
  wire high_enable;
  wire low_select;
  wire [63:0] low_data;
  wire [63:0] high_data;

  OR2x2_ASAP7_75t_L enable_or (.A(read_enable), .B(write_enable), .Y(enable));
  INVx1_ASAP7_75t_L select_inv (.A(address[7]), .Y(low_select));
  AND2x2_ASAP7_75t_L low_and (.A(enable), .B(low_select), .Y(low_enable));
  AND2x2_ASAP7_75t_L high_and (.A(enable), .B(address[7]), .Y(high_enable));
  fakeram7_128x64 FS0 (.clk(clk), .ce_in(low_enable), .we_in(write_enable), .addr_in(address[6:0]), .wd_in(write_data), .rd_out(low_data));
  fakeram7_128x64 FS2 (.clk(clk), .ce_in(high_enable), .we_in(write_enable), .addr_in(address[6:0]), .wd_in(write_data), .rd_out(high_data));
endmodule
