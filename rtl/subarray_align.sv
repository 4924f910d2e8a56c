module subarray_align
  import rx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 capture,
  input  logic                                 offset_load,
  input  logic [PARTITIONS-1:0][2:0]           offset,
  input  logic [PARTITIONS-1:0]                ps_valid,
  input  logic [PARTITIONS-1:0][2*PS_BITS-1:0] ps_data,
  output logic [PARTITIONS-1:0][2*PS_BITS-1:0] aligned
);

  localparam int DEPTH = 7;

  logic [PARTITIONS-1:0][2:0] select;
  logic                       select_clk;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition

    logic                             line_clk;
    logic [2*PS_BITS-1:0]             captured;
    logic [DEPTH-1:0][2*PS_BITS-1:0]  line;
    logic [DEPTH:0][2*PS_BITS-1:0]    taps;

    clock_gate u_line_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(test_enable),
      .gated_clk(line_clk)
    );

    // capture and delay line, one step a frame
    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
        line <= '0;
      end else begin
        captured <= ps_valid[p] ? ps_data[p] : '0;
        line[0] <= captured;
        for (int i = 1; i < DEPTH; i++) begin
          line[i] <= line[i-1];
        end
      end
    end

    assign taps = {line, captured};
    assign aligned[p] = taps[select[p]];

  end

  // offsets of the block that holds the frame being summed
  clock_gate u_select_gate (
    .clk(clk),
    .enable(offset_load),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= offset;
    end
  end

endmodule
