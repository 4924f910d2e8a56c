module complex_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               operand_valid,
  input  logic signed [15:0] a_real,
  input  logic signed [15:0] a_imag,
  input  logic signed [15:0] b_real,
  input  logic signed [15:0] b_imag,
  input  logic               conjugate,
  input  logic               chain,
  input  logic signed [37:0] addend_real,
  input  logic signed [37:0] addend_imag,
  output logic               result_valid,
  output logic signed [37:0] result_real,
  output logic signed [37:0] result_imag
);

  logic               operand_loaded;
  logic               operand_clk;
  logic signed [15:0] operand_a_real;
  logic signed [15:0] operand_a_imag;
  logic [1:0][7:0]    operand_b_negative;
  logic [1:0][7:0]    operand_b_one;
  logic [1:0][7:0]    operand_b_two;
  logic               operand_conjugate;
  logic               operand_chain;

  logic               product_loaded;
  logic               product_clk;
  logic signed [31:0] product_real_real;
  logic signed [31:0] product_imag_imag;
  logic signed [31:0] product_real_imag;
  logic signed [31:0] product_imag_real;
  logic               product_conjugate;
  logic               product_chain;
  logic signed [37:0] product_addend_real;
  logic signed [37:0] product_addend_imag;

  logic               result_clk;
  logic signed [37:0] base_real;
  logic signed [37:0] base_imag;
  logic signed [37:0] term_real_real;
  logic signed [37:0] term_imag_imag;
  logic signed [37:0] term_real_imag;
  logic signed [37:0] term_imag_real;
  logic               subtract_imag_imag;
  logic               subtract_imag_real;
  logic signed [37:0] sum_real;
  logic signed [37:0] sum_imag;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_loaded <= 1'b0;
      product_loaded <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_loaded <= operand_valid;
      product_loaded <= operand_loaded;
      result_valid <= product_loaded;
    end
  end

  // radix-4 digits of b
  // b is kept as its digits, recoded ahead of the operand register, so the
  // product stage adds eight partial products instead of sixteen
  logic [1:0][7:0] next_b_negative;
  logic [1:0][7:0] next_b_one;
  logic [1:0][7:0] next_b_two;

  for (genvar c = 0; c < 2; c++) begin : g_recode
    logic [16:0] padded;

    assign padded = (c == 0) ? {b_real, 1'b0} : {b_imag, 1'b0};

    for (genvar k = 0; k < 8; k++) begin : g_digit
      logic [2:0] bits;

      assign bits = padded[2*k +: 3];
      assign next_b_negative[c][k] = bits[2];
      assign next_b_one[c][k] = bits[1] ^ bits[0];
      assign next_b_two[c][k] = (bits == 3'b100) || (bits == 3'b011);
    end
  end

  // operand registers
  clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a_real <= '0;
      operand_a_imag <= '0;
      operand_b_negative <= '0;
      operand_b_one <= '0;
      operand_b_two <= '0;
      operand_conjugate <= 1'b0;
      operand_chain <= 1'b0;
    end else begin
      operand_a_real <= a_real;
      operand_a_imag <= a_imag;
      operand_b_negative <= next_b_negative;
      operand_b_one <= next_b_one;
      operand_b_two <= next_b_two;
      operand_conjugate <= conjugate;
      operand_chain <= chain;
    end
  end

  // products of a by the digits of b
  // real by real, imag by imag, real by imag, imag by real
  logic [3:0][31:0] next_product;

  for (genvar r = 0; r < 4; r++) begin : g_product
    localparam int A_PART = (r == 0 || r == 2) ? 0 : 1;
    localparam int B_PART = (r == 0 || r == 3) ? 0 : 1;

    logic [15:0] multiplicand;

    assign multiplicand = (A_PART == 0) ? operand_a_real : operand_a_imag;

    always_comb begin
      logic [16:0] magnitude;
      logic [16:0] partial;

      next_product[r] = '0;
      for (int k = 0; k < 8; k++) begin
        magnitude = '0;
        if (operand_b_one[B_PART][k]) begin
          magnitude = {multiplicand[15], multiplicand};
        end else if (operand_b_two[B_PART][k]) begin
          magnitude = {multiplicand, 1'b0};
        end
        partial = operand_b_negative[B_PART][k] ? ~magnitude : magnitude;
        next_product[r] = next_product[r] + (32'(signed'(partial)) << (2*k)) + (32'(operand_b_negative[B_PART][k]) << (2*k));
      end
    end
  end

  // product registers
  // the addend is sampled here, one cycle after its operands, so that the
  // accumulator read for an element shares the product cycle
  clock_gate u_product_gate (
    .clk(clk),
    .enable(operand_loaded),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real_real <= '0;
      product_imag_imag <= '0;
      product_real_imag <= '0;
      product_imag_real <= '0;
      product_conjugate <= 1'b0;
      product_chain <= 1'b0;
      product_addend_real <= '0;
      product_addend_imag <= '0;
    end else begin
      product_real_real <= next_product[0];
      product_imag_imag <= next_product[1];
      product_real_imag <= next_product[2];
      product_imag_real <= next_product[3];
      product_conjugate <= operand_conjugate;
      product_chain <= operand_chain;
      product_addend_real <= addend_real;
      product_addend_imag <= addend_imag;
    end
  end

  // accumulate
  assign base_real = product_chain ? result_real : product_addend_real;
  assign base_imag = product_chain ? result_imag : product_addend_imag;

  assign term_real_real = 38'(product_real_real);
  assign term_imag_imag = 38'(product_imag_imag);
  assign term_real_imag = 38'(product_real_imag);
  assign term_imag_real = 38'(product_imag_real);

  // conj(a) * b flips the sign of both a_imag products
  assign subtract_imag_imag = !product_conjugate;
  assign subtract_imag_real = product_conjugate;

  assign sum_real = base_real + term_real_real + (term_imag_imag ^ {38{subtract_imag_imag}}) + 38'(subtract_imag_imag);
  assign sum_imag = base_imag + term_real_imag + (term_imag_real ^ {38{subtract_imag_real}}) + 38'(subtract_imag_real);

  clock_gate u_result_gate (
    .clk(clk),
    .enable(product_loaded),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_real <= '0;
      result_imag <= '0;
    end else begin
      result_real <= sum_real;
      result_imag <= sum_imag;
    end
  end

endmodule
