module rx_core
  import rx_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_fabric,
  input  logic                rst_core_n,
  input  logic                rst_fabric_n,
  input  logic                fe0_valid,
  input  logic                fe1_valid,
  input  logic                fe2_valid,
  input  logic                fe3_valid,
  input  logic                fe0_first,
  input  logic                fe1_first,
  input  logic                fe2_first,
  input  logic                fe3_first,
  input  logic [FE_BITS-1:0]  fe0_data,
  input  logic [FE_BITS-1:0]  fe1_data,
  input  logic [FE_BITS-1:0]  fe2_data,
  input  logic [FE_BITS-1:0]  fe3_data,
  output logic                dm_valid,
  output logic [31:0]         dm_data,
  input  logic                dm_block_strobe,
  input  logic [11:0]         dm_code_phase,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          ahb_hburst,
  input  logic [3:0]          ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  output logic [31:0]         ahb_hrdata,
  input  logic                scan_en,
  input  logic                scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out
);

  // pipeline slots, counted from beat 0 of the frame after the summed one
  localparam int CAPTURE_BEAT = (BEATS + 4) % BEATS;
  localparam int SUM_BEAT = (BEATS + 5) % BEATS;
  localparam int OUTPUT_BEAT = (BEATS + 6) % BEATS;

  // the fabric side also synchronizes the released core reset as data
  /* verilator lint_off SYNCASYNCNET */
  logic                                  core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic                                  fabric_rst_n;
  logic [PARTITIONS-1:0]                 fe_valid;
  logic [PARTITIONS-1:0]                 fe_first;
  logic [PARTITIONS-1:0][FE_BITS-1:0]    fe_data;
  logic [PARTITIONS-1:0]                 ps_valid;
  logic [PARTITIONS-1:0][2*PS_BITS-1:0]  ps_data;
  logic [PARTITIONS-1:0][2*PS_BITS-1:0]  aligned;
  logic [PARTITIONS-1:0][BEAT_BITS-1:0]  pilot_beat;
  logic [PARTITIONS-1:0]                 pilot_block_start;
  logic [PARTITIONS-1:0]                 pilot_chip;
  logic [PARTITIONS-1:0]                 cfg_sel;
  logic                                  cfg_write;
  logic [5:0]                            cfg_addr;
  logic [31:0]                           cfg_wdata;
  logic [PARTITIONS-1:0][31:0]           cfg_rdata;
  logic                                  core_in_reset;
  logic                                  bridge_ready;
  logic                                  bridge_done;
  logic                                  bridge_error;
  logic                                  bridge_start;
  logic [9:0]                            bridge_address;
  logic                                  bridge_write;
  logic [31:0]                           bridge_write_data;
  logic                                  access;
  logic [9:0]                            access_address;
  logic                                  access_write;
  logic [31:0]                           access_write_data;
  logic                                  access_done;
  logic [31:0]                           access_read_data;
  logic [2:0]                            out_shift;
  logic [11:0]                           align_shadow;
  logic [11:0]                           align_next;
  logic [11:0]                           align_active;
  logic                                  locked;
  logic                                  running;
  logic [BEAT_BITS-1:0]                  beat;
  logic                                  running_next;
  logic [BEAT_BITS-1:0]                  beat_next;
  logic [PARTITIONS-1:0]                 block_start_next;
  logic [PARTITIONS-1:0][2:0]            offset;
  logic                                  move_scheduled;
  logic [15:0]                           moves;
  logic [12:0]                           last_diff;
  logic [15:0]                           blocks;
  logic                                  capture;
  logic                                  frame_sum;
  logic                                  output_slot;

  // resets
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .rst_out_n(fabric_rst_n)
  );

  // register access
  ahb_slave u_ahb_slave (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .core_in_reset(core_in_reset),
    .bridge_ready(bridge_ready),
    .bridge_done(bridge_done),
    .bridge_error(bridge_error),
    .bridge_start(bridge_start),
    .bridge_address(bridge_address),
    .bridge_write(bridge_write),
    .bridge_write_data(bridge_write_data)
  );

  cdc_bridge u_cdc_bridge (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(fabric_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .test_enable(scan_en),
    .fabric_start(bridge_start),
    .fabric_address(bridge_address),
    .fabric_write(bridge_write),
    .fabric_write_data(bridge_write_data),
    .fabric_ready(bridge_ready),
    .fabric_done(bridge_done),
    .fabric_error(bridge_error),
    .fabric_read_data(ahb_hrdata),
    .fabric_core_in_reset(core_in_reset),
    .core_access(access),
    .core_address(access_address),
    .core_write(access_write),
    .core_write_data(access_write_data),
    .core_done(access_done),
    .core_read_data(access_read_data)
  );

  core_regs u_core_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .access(access),
    .address(access_address),
    .write(access_write),
    .write_data(access_write_data),
    .done(access_done),
    .read_data(access_read_data),
    .out_shift(out_shift),
    .align_shadow(align_shadow),
    .align_next(align_next),
    .align_active(align_active),
    .locked(locked),
    .move_scheduled(move_scheduled),
    .moves(moves),
    .last_diff(last_diff),
    .blocks(blocks),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // frame timeline and pilot
  timebase u_timebase (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .fe_valid(fe0_valid),
    .fe_first(fe0_first),
    .dm_block_strobe(dm_block_strobe),
    .dm_code_phase(dm_code_phase),
    .align_shadow(align_shadow),
    .align_next(align_next),
    .locked(locked),
    .running(running),
    .beat(beat),
    .running_next(running_next),
    .beat_next(beat_next),
    .block_start_next(block_start_next),
    .offset(offset),
    .align_active(align_active),
    .move_scheduled(move_scheduled),
    .moves(moves),
    .last_diff(last_diff),
    .blocks(blocks)
  );

  pilot_codegen u_pilot_codegen (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .running_next(running_next),
    .beat_next(beat_next),
    .block_start_next(block_start_next),
    .pilot_beat(pilot_beat),
    .pilot_block_start(pilot_block_start),
    .pilot_chip(pilot_chip)
  );

  // partitions
  assign fe_valid = {fe3_valid, fe2_valid, fe1_valid, fe0_valid};
  assign fe_first = {fe3_first, fe2_first, fe1_first, fe0_first};
  assign fe_data = {fe3_data, fe2_data, fe1_data, fe0_data};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    subarray u_subarray (
      .clk_core(clk_core),
      .rst_n(core_rst_n),
      .fe_valid(fe_valid[p]),
      .fe_first(fe_first[p]),
      .fe_data(fe_data[p]),
      .ps_valid(ps_valid[p]),
      .ps_data(ps_data[p]),
      .pilot_chip(pilot_chip[p]),
      .pilot_block_start(pilot_block_start[p]),
      .pilot_beat(pilot_beat[p]),
      .cfg_sel(cfg_sel[p]),
      .cfg_write(cfg_write),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_rdata(cfg_rdata[p]),
      .scan_en(scan_en),
      .scan_mode(scan_mode),
      .scan_in(scan_in[PART_CHAINS*p +: PART_CHAINS]),
      .scan_out(scan_out[PART_CHAINS*p +: PART_CHAINS])
    );
  end

  // the top's own chains are stitched by scan insertion
  assign scan_out[TOP_CHAINS-1:PARTITIONS*PART_CHAINS] = '0;

  // alignment and final sum
  assign capture = locked && (beat == BEAT_BITS'(CAPTURE_BEAT));
  assign frame_sum = locked && (beat == BEAT_BITS'(SUM_BEAT));
  assign output_slot = running && (beat == BEAT_BITS'(OUTPUT_BEAT));

  subarray_align u_subarray_align (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .capture(capture),
    .offset_load(frame_sum),
    .offset(offset),
    .ps_valid(ps_valid),
    .ps_data(ps_data),
    .aligned(aligned)
  );

  final_sum u_final_sum (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .sum_load(frame_sum),
    .output_slot(output_slot),
    .out_shift(out_shift),
    .aligned(aligned),
    .dm_valid(dm_valid),
    .dm_data(dm_data)
  );

endmodule
