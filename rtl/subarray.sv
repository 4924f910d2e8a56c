module subarray
  import rx_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   fe_valid,
  input  logic                   fe_first,
  input  logic [FE_BITS-1:0]     fe_data,
  output logic                   ps_valid,
  output logic [2*PS_BITS-1:0]   ps_data,
  input  logic                   pilot_chip,
  input  logic                   pilot_block_start,
  input  logic [BEAT_BITS-1:0]   pilot_beat,
  input  logic                   cfg_sel,
  input  logic                   cfg_write,
  input  logic [5:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  input  logic                   scan_en,
  // scan_mode and scan_in are used once scan insertion stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_CHAINS-1:0] scan_out
);

  if (16 % LANES != 0) begin : g_lanes_check
    $error("LANES must divide 16");
  end

  assign scan_out = '0;

  // input register
  logic [FE_BITS-1:0] sample_data;
  logic [BEAT_BITS-1:0] beat;
  logic chip;
  logic started;
  logic [13:0] block_phase;
  logic block_written;
  logic block_dropped;
  logic first_mismatch;

  lane_input u_lane_input (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_data(fe_data),
    .pilot_chip(pilot_chip),
    .pilot_block_start(pilot_block_start),
    .pilot_beat(pilot_beat),
    .sample_data(sample_data),
    .beat(beat),
    .chip(chip),
    .started(started),
    .block_phase(block_phase),
    .block_written(block_written),
    .block_dropped(block_dropped),
    .first_mismatch(first_mismatch)
  );

  // pilot path
  logic [LANES-1:0][8:0] despread_i;
  logic [LANES-1:0][8:0] despread_q;
  logic [BEAT_BITS-1:0] despread_beat;
  logic first_frame;

  despreader u_despreader (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .sample_data(sample_data),
    .beat(beat),
    .chip(chip),
    .block_phase(block_phase),
    .despread_i(despread_i),
    .despread_q(despread_q),
    .despread_beat(despread_beat),
    .first_frame(first_frame)
  );

  logic history_written;
  logic [6:0] window_blocks;
  logic [5:0] newest_slot;
  logic [15:0] written_count;
  logic [15:0] dropped_count;
  logic [LANES-1:0] write_valid;
  logic [LANES-1:0][3:0] write_element;
  logic [5:0] write_slot;
  logic [LANES-1:0][31:0] write_data;

  pilot_correlator u_pilot_correlator (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .despread_i(despread_i),
    .despread_q(despread_q),
    .despread_beat(despread_beat),
    .first_frame(first_frame),
    .block_written(block_written),
    .block_dropped(block_dropped),
    .history_written(history_written),
    .window_blocks(window_blocks),
    .newest_slot(newest_slot),
    .written_count(written_count),
    .dropped_count(dropped_count),
    .write_valid(write_valid),
    .write_element(write_element),
    .write_slot(write_slot),
    .write_data(write_data)
  );

  // history and tracker
  logic read_valid;
  logic [5:0] read_slot;
  logic [3:0] read_element;
  logic [31:0] read_data;

  history_memory u_history_memory (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .write_valid(write_valid),
    .write_element(write_element),
    .write_slot(write_slot),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_element(read_element),
    .read_data(read_data)
  );

  logic shadow_write;
  logic [3:0] shadow_element;
  logic [15:0] shadow_weight;
  logic update_done;
  logic [12:0] update_phase;

  eigen_tracker u_eigen_tracker (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .block_phase(block_phase),
    .history_written(history_written),
    .window_blocks(window_blocks),
    .newest_slot(newest_slot),
    .read_valid(read_valid),
    .read_slot(read_slot),
    .read_element(read_element),
    .read_data(read_data),
    .shadow_write(shadow_write),
    .shadow_element(shadow_element),
    .shadow_weight(shadow_weight),
    .update_done(update_done),
    .update_phase(update_phase)
  );

  // combining path
  logic [ELEMENTS-1:0][15:0] active_weights;

  combiner u_combiner (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .sample_data(sample_data),
    .beat(beat),
    .started(started),
    .pilot_block_start(pilot_block_start),
    .shadow_write(shadow_write),
    .shadow_element(shadow_element),
    .shadow_weight(shadow_weight),
    .update_done(update_done),
    .ps_valid(ps_valid),
    .ps_data(ps_data),
    .active_weights(active_weights)
  );

  // registers
  subarray_regs u_subarray_regs (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .active_weights(active_weights),
    .update_done(update_done),
    .update_phase(update_phase),
    .first_mismatch(first_mismatch),
    .started(started),
    .written_count(written_count),
    .dropped_count(dropped_count)
  );

endmodule
