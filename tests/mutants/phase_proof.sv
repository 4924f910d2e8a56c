// The input stage as designed and mutated, with the tracker as designed on
// the designed block phase. Outside the input stage the partition reads the
// phase only through the four tests below (the despreader's first frame, the
// tracker's pass start, write start and LAST_WRITE), so if these agree in
// every cycle the rest of the partition never sees the mutant.
module phase_proof
  import rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fe_valid,
  input  logic                 fe_first,
  input  logic [FE_BITS-1:0]   fe_data,
  input  logic                 pilot_chip,
  input  logic                 pilot_block_start,
  input  logic [BEAT_BITS-1:0] pilot_beat,
  input  logic                 history_written,
  input  logic [6:0]           window_blocks,
  input  logic [5:0]           newest_slot,
  input  logic [31:0]          read_data
);

  typedef struct packed {
    logic [FE_BITS-1:0]   sample_data;
    logic [BEAT_BITS-1:0] beat;
    logic                 chip;
    logic                 started;
    logic                 block_written;
    logic                 block_dropped;
    logic                 first_mismatch;
  } lane_t;

  lane_t       design_lane;
  lane_t       mutant_lane;
  logic [13:0] design_phase;
  logic [13:0] mutant_phase;

  lane_input u_design (
    .clk_core(clk), .rst_n(rst_n), .fe_valid(fe_valid), .fe_first(fe_first),
    .fe_data(fe_data), .pilot_chip(pilot_chip),
    .pilot_block_start(pilot_block_start), .pilot_beat(pilot_beat),
    .sample_data(design_lane.sample_data), .beat(design_lane.beat),
    .chip(design_lane.chip), .started(design_lane.started),
    .block_phase(design_phase), .block_written(design_lane.block_written),
    .block_dropped(design_lane.block_dropped),
    .first_mismatch(design_lane.first_mismatch)
  );

  lane_input_mutant u_mutant (
    .clk_core(clk), .rst_n(rst_n), .fe_valid(fe_valid), .fe_first(fe_first),
    .fe_data(fe_data), .pilot_chip(pilot_chip),
    .pilot_block_start(pilot_block_start), .pilot_beat(pilot_beat),
    .sample_data(mutant_lane.sample_data), .beat(mutant_lane.beat),
    .chip(mutant_lane.chip), .started(mutant_lane.started),
    .block_phase(mutant_phase), .block_written(mutant_lane.block_written),
    .block_dropped(mutant_lane.block_dropped),
    .first_mismatch(mutant_lane.first_mismatch)
  );

  // Window length, history state and read data are free, which covers
  // whatever the correlators and memories give.
  logic update_done;

  eigen_tracker u_tracker (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .block_phase(design_phase),
    .history_written(history_written), .window_blocks(window_blocks),
    .newest_slot(newest_slot), .read_valid(), .read_element(), .read_slot(),
    .read_data(read_data), .shadow_write(), .shadow_element(),
    .shadow_weight(), .update_done(update_done), .update_phase()
  );

  logic [13:0] write_start_phase;

  assign write_start_phase = 14'd255 + {2'd0, window_blocks, 5'd0};

  // in reset until the first clock edge, then any inputs
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assert (design_lane == mutant_lane);
    assert ((design_phase < 14'(BEATS)) == (mutant_phase < 14'(BEATS)));
    assert ((design_phase == 14'd64) == (mutant_phase == 14'd64));
    assert ((design_phase == write_start_phase) == (mutant_phase == write_start_phase));
    assert (!update_done || design_phase[12:0] == mutant_phase[12:0]);
  end

endmodule
