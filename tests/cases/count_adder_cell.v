module count_step (clk, count_enable, count, carry_out);
  input clk;
  input count_enable;
  output [1:0] count;
  output carry_out;
  wire [1:0] next_count;
  wire carry;
  wire carry_n;

  FAx1_ASAP7_75t_R count_adder (.A(count[0]), .B(count_enable), .CI(1'b0), .CON(carry_n), .SN(next_count[0]));
  INVx1_ASAP7_75t_L carry_inv (.A(carry_n), .Y(carry));
  XOR2xp5_ASAP7_75t_L high_xor (.A(count[1]), .B(carry), .Y(next_count[1]));
  AND2x2_ASAP7_75t_L carry_and (.A(count[1]), .B(carry), .Y(carry_out));
  DFFHQNx1_ASAP7_75t_L count_reg_0 (.CLK(clk), .D(next_count[0]), .QN(count[0]));
  DFFHQNx1_ASAP7_75t_L count_reg_1 (.CLK(clk), .D(next_count[1]), .QN(count[1]));
endmodule
