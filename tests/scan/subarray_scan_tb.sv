module subarray_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int CHAINS = 10;

  logic clk_core = 1'b0;
  logic ps_valid;
  logic [41:0] ps_data;
  logic [31:0] cfg_rdata;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;

  subarray dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .fe_valid(1'b0),
    .fe_first(1'b0),
    .fe_data(32'd0),
    .ps_valid(ps_valid),
    .ps_data(ps_data),
    .pilot_chip(1'b0),
    .pilot_block_start(1'b0),
    .pilot_beat(3'd0),
    .cfg_sel(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_checker #(
    .CHAINS(CHAINS)
  ) u_checker (
    .clk(clk_core),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk_core = ~clk_core;

endmodule
