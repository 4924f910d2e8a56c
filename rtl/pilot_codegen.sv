module pilot_codegen
  import rx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               running_next,
  input  logic [BEAT_BITS-1:0]               beat_next,
  input  logic [PARTITIONS-1:0]              block_start_next,
  output logic [PARTITIONS-1:0][BEAT_BITS-1:0] pilot_beat,
  output logic [PARTITIONS-1:0]              pilot_block_start,
  output logic [PARTITIONS-1:0]              pilot_chip
);

  // the code register is all zeros until the partition's first block start,
  // and zeros shift to zeros, so the chip stays 0 until then
  logic [PARTITIONS-1:0][9:0] code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_beat <= '0;
      pilot_block_start <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        pilot_beat[p] <= running_next ? beat_next : '0;
        pilot_block_start[p] <= block_start_next[p];
      end
    end
  end

  // one code step a frame
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_code
    logic code_clk;

    clock_gate u_code_gate (
      .clk(clk),
      .enable(block_start_next[p] || (running_next && beat_next == '0)),
      .test_enable(test_enable),
      .gated_clk(code_clk)
    );

    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        code[p] <= '0;
      end else if (block_start_next[p]) begin
        code[p] <= 10'h3ff;
      end else begin
        code[p] <= {code[p][8:0], code[p][9] ^ code[p][6]};
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      pilot_chip[p] = code[p][0];
    end
  end

endmodule
