module combiner
  import rx_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [FE_BITS-1:0]          sample_data,
  input  logic [BEAT_BITS-1:0]        beat,
  input  logic                        started,
  input  logic                        pilot_block_start,
  input  logic                        shadow_write,
  input  logic [3:0]                  shadow_element,
  input  logic [15:0]                 shadow_weight,
  input  logic                        update_done,
  output logic                        ps_valid,
  output logic [2*PS_BITS-1:0]        ps_data,
  output logic [ELEMENTS-1:0][15:0]   active_weights
);

  localparam logic [15:0] UNIT_WEIGHT = 16'd127;

  logic [ELEMENTS-1:0][15:0] shadow_weights;
  logic update_pending;
  logic copy_clk;

  // shadow weights
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_shadow
    logic shadow_clk;
    logic [15:0] weight;

    clock_gate u_gate (
      .clk(clk_core),
      .enable(shadow_write && shadow_element == 4'(e)),
      .test_enable(test_enable),
      .gated_clk(shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight <= (e == 0) ? UNIT_WEIGHT : '0;
      end else begin
        weight <= shadow_weight;
      end
    end

    assign shadow_weights[e] = weight;
  end

  // copy at block start
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (update_done) begin
      update_pending <= 1'b1;
    end else if (pilot_block_start) begin
      update_pending <= 1'b0;
    end
  end

  // The copy is enabled from the pin, so the beat that carries the block start
  // already meets the new weights in the product stage.
  clock_gate u_copy_gate (
    .clk(clk_core),
    .enable(pilot_block_start && update_pending),
    .test_enable(test_enable),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_weights <= '0;
      active_weights[0] <= UNIT_WEIGHT;
    end else begin
      active_weights <= shadow_weights;
    end
  end

  // weight preselect
  // The beat that the input register takes next is known here, 0 with a block
  // start and one more than the last beat otherwise. Each lane's weights are
  // taken for it a cycle early and kept as radix-4 digits, so the product stage
  // starts from registers and adds four partial products instead of eight.
  localparam int DIGITS = 4;

  logic [BEAT_BITS-1:0] following_beat;
  logic [LANES-1:0][1:0][DIGITS-1:0] digit_negative;
  logic [LANES-1:0][1:0][DIGITS-1:0] digit_one;
  logic [LANES-1:0][1:0][DIGITS-1:0] digit_two;

  assign following_beat = beat + 1'b1;

  for (genvar l = 0; l < LANES; l++) begin : g_select
    logic [1:0][15:0] candidate;
    logic [1:0][1:0][DIGITS-1:0] candidate_negative;
    logic [1:0][1:0][DIGITS-1:0] candidate_one;
    logic [1:0][1:0][DIGITS-1:0] candidate_two;

    assign candidate[0] = active_weights[LANES * following_beat + l];
    assign candidate[1] = update_pending ? shadow_weights[l] : active_weights[l];

    // recode both candidates
    for (genvar n = 0; n < 2; n++) begin : g_candidate
      for (genvar c = 0; c < 2; c++) begin : g_component
        logic [8:0] padded;

        assign padded = {candidate[n][8*c +: 8], 1'b0};

        for (genvar k = 0; k < DIGITS; k++) begin : g_digit
          logic [2:0] bits;

          assign bits = padded[2*k +: 3];
          assign candidate_negative[n][c][k] = bits[2];
          assign candidate_one[n][c][k] = bits[1] ^ bits[0];
          assign candidate_two[n][c][k] = (bits == 3'b100) || (bits == 3'b011);
        end
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        digit_negative[l] <= '0;
        digit_one[l] <= '0;
        digit_two[l] <= '0;
      end else if (pilot_block_start) begin
        digit_negative[l] <= candidate_negative[1];
        digit_one[l] <= candidate_one[1];
        digit_two[l] <= candidate_two[1];
      end else begin
        digit_negative[l] <= candidate_negative[0];
        digit_one[l] <= candidate_one[0];
        digit_two[l] <= candidate_two[0];
      end
    end
  end

  // products
  logic [LANES-1:0][15:0] product_ii;
  logic [LANES-1:0][15:0] product_qq;
  logic [LANES-1:0][15:0] product_iq;
  logic [LANES-1:0][15:0] product_qi;
  logic [BEAT_BITS-1:0] product_beat;
  logic product_started;

  for (genvar l = 0; l < LANES; l++) begin : g_product
    logic [3:0][15:0] next_product;

    // ii, qq, iq, qi
    for (genvar r = 0; r < 4; r++) begin : g_term
      localparam int SAMPLE_PART = (r == 0 || r == 2) ? 0 : 1;
      localparam int WEIGHT_PART = (r == 0 || r == 3) ? 0 : 1;

      logic [7:0] sample;

      assign sample = sample_data[16*l + 8*SAMPLE_PART +: 8];

      always_comb begin
        logic [8:0] magnitude;
        logic [8:0] partial;

        next_product[r] = '0;
        for (int k = 0; k < DIGITS; k++) begin
          magnitude = '0;
          if (digit_one[l][WEIGHT_PART][k]) begin
            magnitude = {sample[7], sample};
          end else if (digit_two[l][WEIGHT_PART][k]) begin
            magnitude = {sample, 1'b0};
          end
          partial = digit_negative[l][WEIGHT_PART][k] ? ~magnitude : magnitude;
          next_product[r] = next_product[r] + (16'(signed'(partial)) << (2*k)) + (16'(digit_negative[l][WEIGHT_PART][k]) << (2*k));
        end
      end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        product_ii[l] <= '0;
        product_qq[l] <= '0;
        product_iq[l] <= '0;
        product_qi[l] <= '0;
      end else begin
        product_ii[l] <= next_product[0];
        product_qq[l] <= next_product[1];
        product_iq[l] <= next_product[2];
        product_qi[l] <= next_product[3];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      product_beat <= '0;
      product_started <= 1'b0;
    end else begin
      product_beat <= beat;
      product_started <= started;
    end
  end

  // complex sum and lane sum
  logic [PS_BITS-1:0] lane_sum_i;
  logic [PS_BITS-1:0] lane_sum_q;
  logic [PS_BITS-1:0] next_lane_sum_i;
  logic [PS_BITS-1:0] next_lane_sum_q;
  logic [BEAT_BITS-1:0] lane_sum_beat;
  logic lane_sum_first;
  logic lane_sum_started;

  always_comb begin
    next_lane_sum_i = '0;
    next_lane_sum_q = '0;
    for (int l = 0; l < LANES; l++) begin
      next_lane_sum_i = next_lane_sum_i + PS_BITS'(signed'(product_ii[l])) - PS_BITS'(signed'(product_qq[l]));
      next_lane_sum_q = next_lane_sum_q + PS_BITS'(signed'(product_iq[l])) + PS_BITS'(signed'(product_qi[l]));
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum_i <= '0;
      lane_sum_q <= '0;
      lane_sum_beat <= '0;
      lane_sum_first <= 1'b1;
      lane_sum_started <= 1'b0;
    end else begin
      lane_sum_i <= next_lane_sum_i;
      lane_sum_q <= next_lane_sum_q;
      lane_sum_beat <= product_beat;
      lane_sum_first <= product_beat == '0;
      lane_sum_started <= product_started;
    end
  end

  // frame accumulator
  // The frame's first beat is decoded a stage early, which keeps the decode
  // and its fanout off the accumulator's carry chain.
  logic [PS_BITS-1:0] frame_i;
  logic [PS_BITS-1:0] frame_q;
  logic [BEAT_BITS-1:0] frame_beat;
  logic frame_started;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_i <= '0;
      frame_q <= '0;
      frame_beat <= '0;
      frame_started <= 1'b0;
    end else begin
      if (lane_sum_first) begin
        frame_i <= lane_sum_i;
        frame_q <= lane_sum_q;
      end else begin
        frame_i <= frame_i + lane_sum_i;
        frame_q <= frame_q + lane_sum_q;
      end
      frame_beat <= lane_sum_beat;
      frame_started <= lane_sum_started;
    end
  end

  // partial-sum register at the ps pins
  logic ps_clk;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
    end else begin
      ps_valid <= frame_started && frame_beat == BEAT_BITS'(BEATS - 1);
    end
  end

  clock_gate u_ps_gate (
    .clk(clk_core),
    .enable(frame_beat == BEAT_BITS'(BEATS - 1)),
    .test_enable(test_enable),
    .gated_clk(ps_clk)
  );

  always_ff @(posedge ps_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_data <= '0;
    end else begin
      ps_data <= {frame_q, frame_i};
    end
  end

endmodule
