module subarray_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_BITS = 79;

  `include "subarray_capture.svh"

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [INPUT_BITS-1:0] data_inputs = '0;
  logic ps_valid;
  logic [41:0] ps_data;
  logic [31:0] cfg_rdata;

  subarray dut (
    .clk_core(clock),
    .rst_n(1'b1),
    .fe_valid(data_inputs[0]),
    .fe_first(data_inputs[1]),
    .fe_data(data_inputs[33:2]),
    .ps_valid(ps_valid),
    .ps_data(ps_data),
    .pilot_chip(data_inputs[34]),
    .pilot_block_start(data_inputs[35]),
    .pilot_beat(data_inputs[38:36]),
    .cfg_sel(data_inputs[39]),
    .cfg_write(data_inputs[40]),
    .cfg_addr(data_inputs[46:41]),
    .cfg_wdata(data_inputs[78:47]),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "capture_sequence.svh"

endmodule
