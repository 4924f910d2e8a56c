// write port A, read port B; a read of the row written in the same cycle returns the old word
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  wire [31:0] rows [0:255];
  reg  [31:0] read_word;

  // rows as registers, so that synthesis keeps them as state
  genvar r;
  for (r = 0; r < 256; r = r + 1) begin : g_row
    reg [31:0] word;

    always @(posedge A_CLK)
      if (A_MEN && A_WEN && A_ADDR == r)
        word <= (word & ~A_BM) | (A_DIN & A_BM);

    assign rows[r] = word;
  end

  always @(posedge B_CLK)
    if (B_MEN && B_REN)
      read_word <= rows[B_ADDR];

  assign A_DOUT = 32'd0;
  assign B_DOUT = read_word;

endmodule
