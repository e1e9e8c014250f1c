# A heavy load on the root net of reg_clk puts its registers well behind the core clock's
set_load 150 [get_nets clknet_0_reg_clk]
