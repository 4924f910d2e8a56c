module withdrawn_probe (input logic clk); RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (.A_CLK(clk), .B_CLK(clk)); endmodule
