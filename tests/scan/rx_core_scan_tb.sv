module rx_core_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int CHAINS = 46;

  // both clock ports shift at the same rate
  logic clk_shift = 1'b0;
  logic dm_valid;
  logic [31:0] dm_data;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic done;

  rx_core dut (
    .clk_core(clk_shift),
    .clk_fabric(clk_shift),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .fe0_valid(1'b0),
    .fe1_valid(1'b0),
    .fe2_valid(1'b0),
    .fe3_valid(1'b0),
    .fe0_first(1'b0),
    .fe1_first(1'b0),
    .fe2_first(1'b0),
    .fe3_first(1'b0),
    .fe0_data(32'd0),
    .fe1_data(32'd0),
    .fe2_data(32'd0),
    .fe3_data(32'd0),
    .dm_valid(dm_valid),
    .dm_data(dm_data),
    .dm_block_strobe(1'b0),
    .dm_code_phase(12'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_checker #(
    .CHAINS(CHAINS)
  ) u_checker (
    .clk(clk_shift),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk_shift = ~clk_shift;

endmodule
