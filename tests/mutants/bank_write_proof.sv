// Bank 3 of a partition's history takes writes on lane 1 only. The mutant
// drops the bank test from its write enable, so it also takes lane 1's bank 1
// words. Each such extra write must be followed in the next cycle by the row's
// own bank 3 word, so that the mutant's bank equals the design's again before
// any read can follow.
module bank_write_proof
  import rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fe_valid,
  input  logic                 fe_first,
  input  logic [FE_BITS-1:0]   fe_data,
  input  logic                 pilot_chip,
  input  logic                 pilot_block_start,
  input  logic [BEAT_BITS-1:0] pilot_beat
);

  logic [FE_BITS-1:0]          sample_data;
  logic [BEAT_BITS-1:0]        beat;
  logic                        chip;
  logic [13:0]                 block_phase;
  logic                        block_written;
  logic                        block_dropped;
  logic [LANES-1:0][8:0]       despread_i;
  logic [LANES-1:0][8:0]       despread_q;
  logic [BEAT_BITS-1:0]        despread_beat;
  logic                        first_frame;
  logic                        history_written;
  logic [6:0]                  window_blocks;
  logic [5:0]                  newest_slot;
  logic [LANES-1:0]            write_valid;
  logic [LANES-1:0][3:0]       write_element;
  logic [5:0]                  write_slot;
  logic [LANES-1:0][31:0]      write_data;

  lane_input u_lane_input (
    .clk_core(clk), .rst_n(rst_n), .fe_valid(fe_valid), .fe_first(fe_first),
    .fe_data(fe_data), .pilot_chip(pilot_chip),
    .pilot_block_start(pilot_block_start), .pilot_beat(pilot_beat),
    .sample_data(sample_data), .beat(beat), .chip(chip), .started(),
    .block_phase(block_phase), .block_written(block_written),
    .block_dropped(block_dropped), .first_mismatch()
  );

  despreader u_despreader (
    .clk_core(clk), .rst_n(rst_n), .sample_data(sample_data), .beat(beat),
    .chip(chip), .block_phase(block_phase), .despread_i(despread_i),
    .despread_q(despread_q), .despread_beat(despread_beat),
    .first_frame(first_frame)
  );

  pilot_correlator u_pilot_correlator (
    .clk_core(clk), .rst_n(rst_n), .test_enable(1'b0),
    .despread_i(despread_i), .despread_q(despread_q),
    .despread_beat(despread_beat), .first_frame(first_frame),
    .block_written(block_written), .block_dropped(block_dropped),
    .history_written(history_written), .window_blocks(window_blocks),
    .newest_slot(newest_slot), .written_count(), .dropped_count(),
    .write_valid(write_valid), .write_element(write_element),
    .write_slot(write_slot), .write_data(write_data)
  );

  history_memory u_history_memory (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .write_valid(write_valid),
    .write_element(write_element), .write_slot(write_slot),
    .write_data(write_data), .read_valid(1'b0), .read_element('0),
    .read_slot('0), .read_data()
  );

  `include "beat_order.svh"

  // a write that only the mutant's bank 3 takes, and the row it leaves there
  logic       extra_write;
  logic       last_extra_write;
  logic [7:0] last_extra_row;

  assign extra_write = u_history_memory.write_pending[1] && u_history_memory.write_bank[1] != 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_extra_write <= 1'b0;
      last_extra_row <= '0;
    end else begin
      last_extra_write <= extra_write;
      last_extra_row <= u_history_memory.write_row[1];
    end
  end

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assume (beat_in_order);
    assume (start_on_frame);
    assume (start_spaced);
    if (rst_n && last_extra_write) begin
      assert (u_history_memory.write_pending[1]);
      assert (u_history_memory.write_bank[1] == 2'd3);
      assert (u_history_memory.write_row[1] == last_extra_row);
    end
  end

endmodule
