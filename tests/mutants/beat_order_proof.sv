// The top's timebase and pilot code generator with free inputs, checked
// against the pilot inputs that bank_write_proof and bank_read_proof assume
// for partition 2.
module beat_order_proof
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_valid,
  input  logic        fe_first,
  input  logic        dm_block_strobe,
  input  logic [11:0] dm_code_phase,
  input  logic [11:0] align_shadow,
  input  logic [11:0] align_next
);

  localparam int PARTITION = 2;

  logic                                 running_next;
  logic [BEAT_BITS-1:0]                 beat_next;
  logic [PARTITIONS-1:0]                block_start_next;
  logic [PARTITIONS-1:0][BEAT_BITS-1:0] beats;
  logic [PARTITIONS-1:0]                block_starts;
  logic [BEAT_BITS-1:0]                 pilot_beat;
  logic                                 pilot_block_start;

  timebase u_timebase (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .fe_valid(fe_valid),
    .fe_first(fe_first), .dm_block_strobe(dm_block_strobe),
    .dm_code_phase(dm_code_phase), .align_shadow(align_shadow),
    .align_next(align_next), .locked(), .running(), .beat(),
    .running_next(running_next), .beat_next(beat_next),
    .block_start_next(block_start_next), .offset(), .align_active(),
    .move_scheduled(), .moves(), .last_diff(), .blocks()
  );

  pilot_codegen u_pilot_codegen (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0),
    .running_next(running_next), .beat_next(beat_next),
    .block_start_next(block_start_next), .pilot_beat(beats),
    .pilot_block_start(block_starts), .pilot_chip()
  );

  assign pilot_beat = beats[PARTITION];
  assign pilot_block_start = block_starts[PARTITION];

  `include "beat_order.svh"

  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assert (beat_in_order);
    assert (start_on_frame);
    assert (start_spaced);
  end

endmodule
