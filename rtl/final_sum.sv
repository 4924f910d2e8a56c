module final_sum
  import rx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 sum_load,
  input  logic                                 output_slot,
  input  logic [2:0]                           out_shift,
  input  logic [PARTITIONS-1:0][2*PS_BITS-1:0] aligned,
  output logic                                 dm_valid,
  output logic [31:0]                          dm_data
);

  localparam int PAIR_BITS = PS_BITS + 1;
  localparam int SUM_BITS = PS_BITS + 2;
  localparam int LOW_BITS = 12;

  logic                        started;
  logic                        output_load;
  logic                        sum_clk;
  logic                        output_clk;
  logic signed [PAIR_BITS-1:0] pair_i [2];
  logic signed [PAIR_BITS-1:0] pair_q [2];
  logic signed [SUM_BITS-1:0]  total_i;
  logic signed [SUM_BITS-1:0]  total_q;
  logic [15:0]                 scaled_i;
  logic [1:0][SUM_BITS-1:0]    extended_i;
  logic [1:0][SUM_BITS-1:0]    extended_q;
  logic [6:0]                  round_half;
  logic [LOW_BITS+1:0]         low_i;
  logic [LOW_BITS+1:0]         low_q;
  logic [2:0][SUM_BITS-LOW_BITS-1:0] high_i;
  logic [2:0][SUM_BITS-LOW_BITS-1:0] high_q;
  logic [15:0]                 scaled_q;
  logic [SUM_BITS-17:0]        overflow_mask;
  logic                        overflow_i;
  logic                        overflow_q;
  logic [15:0]                 sample_i;
  logic [15:0]                 sample_q;

  // first adder level
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_load),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i[0] <= '0;
      pair_i[1] <= '0;
      pair_q[0] <= '0;
      pair_q[1] <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        pair_i[k] <= PAIR_BITS'($signed(aligned[2*k][PS_BITS-1:0])) + PAIR_BITS'($signed(aligned[2*k+1][PS_BITS-1:0]));
        pair_q[k] <= PAIR_BITS'($signed(aligned[2*k][2*PS_BITS-1:PS_BITS])) + PAIR_BITS'($signed(aligned[2*k+1][2*PS_BITS-1:PS_BITS]));
      end
    end
  end

  // second adder level, round, scale and saturate
  // Half of the output LSB enters the low part as a third operand, so the
  // low part can carry 0, 1 or 2 into the upper bits and the carry select
  // holds three candidates. It is taken from out_shift in the same cycle as
  // the shift, so a CONTROL write never mixes two settings in one sample.
  always_comb begin
    round_half = '0;
    if (out_shift != 3'd0) begin
      round_half[out_shift - 3'd1] = 1'b1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_extend
    assign extended_i[k] = SUM_BITS'(pair_i[k]);
    assign extended_q[k] = SUM_BITS'(pair_q[k]);
  end

  assign low_i = (LOW_BITS+2)'(extended_i[0][LOW_BITS-1:0]) + (LOW_BITS+2)'(extended_i[1][LOW_BITS-1:0]) + (LOW_BITS+2)'(round_half);
  assign low_q = (LOW_BITS+2)'(extended_q[0][LOW_BITS-1:0]) + (LOW_BITS+2)'(extended_q[1][LOW_BITS-1:0]) + (LOW_BITS+2)'(round_half);

  for (genvar c = 0; c < 3; c++) begin : g_high
    assign high_i[c] = extended_i[0][SUM_BITS-1:LOW_BITS] + extended_i[1][SUM_BITS-1:LOW_BITS] + (SUM_BITS-LOW_BITS)'(c);
    assign high_q[c] = extended_q[0][SUM_BITS-1:LOW_BITS] + extended_q[1][SUM_BITS-1:LOW_BITS] + (SUM_BITS-LOW_BITS)'(c);
  end

  assign total_i = {high_i[low_i[LOW_BITS+1:LOW_BITS]], low_i[LOW_BITS-1:0]};
  assign total_q = {high_q[low_q[LOW_BITS+1:LOW_BITS]], low_q[LOW_BITS-1:0]};
  assign scaled_i = 16'(total_i >>> out_shift);
  assign scaled_q = 16'(total_q >>> out_shift);

  // The scaled sum fits in 16 bits when the total agrees with its sign from bit
  // 15 + out_shift up, so the overflow test runs beside the shift.
  always_comb begin
    for (int j = 0; j < SUM_BITS - 16; j++) begin
      overflow_mask[j] = j >= int'(out_shift);
    end
  end

  assign overflow_i = |((total_i[SUM_BITS-2:15] ^ {(SUM_BITS-16){total_i[SUM_BITS-1]}}) & overflow_mask);
  assign overflow_q = |((total_q[SUM_BITS-2:15] ^ {(SUM_BITS-16){total_q[SUM_BITS-1]}}) & overflow_mask);

  assign sample_i = overflow_i ? {total_i[SUM_BITS-1], {15{!total_i[SUM_BITS-1]}}} : scaled_i;
  assign sample_q = overflow_q ? {total_q[SUM_BITS-1], {15{!total_q[SUM_BITS-1]}}} : scaled_q;

  // the first slot after the timeline starts comes before frame 0 is summed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (output_slot) begin
      started <= 1'b1;
    end
  end

  assign output_load = output_slot && started;

  // dm output register at the east pins
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_data <= '0;
    end else begin
      dm_data <= {sample_q, sample_i};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= output_load;
    end
  end

endmodule
