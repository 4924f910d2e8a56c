module rx_core_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUT_BITS = 208;

  `include "rx_core_capture.svh"

  // both clock ports run together, as in shift
  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [INPUT_BITS-1:0] data_inputs = '0;
  logic dm_valid;
  logic [31:0] dm_data;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  rx_core dut (
    .clk_core(clock),
    .clk_fabric(clock),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .fe0_valid(data_inputs[0]),
    .fe1_valid(data_inputs[1]),
    .fe2_valid(data_inputs[2]),
    .fe3_valid(data_inputs[3]),
    .fe0_first(data_inputs[4]),
    .fe1_first(data_inputs[5]),
    .fe2_first(data_inputs[6]),
    .fe3_first(data_inputs[7]),
    .fe0_data(data_inputs[39:8]),
    .fe1_data(data_inputs[71:40]),
    .fe2_data(data_inputs[103:72]),
    .fe3_data(data_inputs[135:104]),
    .dm_valid(dm_valid),
    .dm_data(dm_data),
    .dm_block_strobe(data_inputs[136]),
    .dm_code_phase(data_inputs[148:137]),
    .ahb_hsel(data_inputs[149]),
    .ahb_haddr(data_inputs[161:150]),
    .ahb_htrans(data_inputs[163:162]),
    .ahb_hwrite(data_inputs[164]),
    .ahb_hsize(data_inputs[167:165]),
    .ahb_hburst(data_inputs[170:168]),
    .ahb_hprot(data_inputs[174:171]),
    .ahb_hwdata(data_inputs[206:175]),
    .ahb_hready(data_inputs[207]),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "capture_sequence.svh"

endmodule
