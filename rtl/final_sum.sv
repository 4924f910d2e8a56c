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
  localparam logic signed [SUM_BITS-1:0] LARGEST = 32767;
  localparam logic signed [SUM_BITS-1:0] SMALLEST = -32768;

  logic                        started;
  logic                        output_load;
  logic                        sum_clk;
  logic                        output_clk;
  logic signed [PAIR_BITS-1:0] pair_i [2];
  logic signed [PAIR_BITS-1:0] pair_q [2];
  logic signed [SUM_BITS-1:0]  total_i;
  logic signed [SUM_BITS-1:0]  total_q;
  logic signed [SUM_BITS-1:0]  scaled_i;
  logic signed [SUM_BITS-1:0]  scaled_q;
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

  // second adder level, scale and saturate
  assign total_i = SUM_BITS'(pair_i[0]) + SUM_BITS'(pair_i[1]);
  assign total_q = SUM_BITS'(pair_q[0]) + SUM_BITS'(pair_q[1]);
  assign scaled_i = total_i >>> out_shift;
  assign scaled_q = total_q >>> out_shift;

  always_comb begin
    sample_i = scaled_i[15:0];
    if (scaled_i > LARGEST) begin
      sample_i = 16'h7fff;
    end else if (scaled_i < SMALLEST) begin
      sample_i = 16'h8000;
    end
    sample_q = scaled_q[15:0];
    if (scaled_q > LARGEST) begin
      sample_q = 16'h7fff;
    end else if (scaled_q < SMALLEST) begin
      sample_q = 16'h8000;
    end
  end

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
