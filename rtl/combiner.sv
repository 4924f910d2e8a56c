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

  // products
  logic [LANES-1:0][15:0] product_ii;
  logic [LANES-1:0][15:0] product_qq;
  logic [LANES-1:0][15:0] product_iq;
  logic [LANES-1:0][15:0] product_qi;
  logic [BEAT_BITS-1:0] product_beat;
  logic product_started;

  for (genvar l = 0; l < LANES; l++) begin : g_product
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;
    logic [15:0] weight;
    logic signed [7:0] weight_i;
    logic signed [7:0] weight_q;
    logic signed [15:0] next_ii;
    logic signed [15:0] next_qq;
    logic signed [15:0] next_iq;
    logic signed [15:0] next_qi;

    assign sample_i = sample_data[16*l +: 8];
    assign sample_q = sample_data[16*l+8 +: 8];
    assign weight = active_weights[LANES * beat + l];
    assign weight_i = weight[7:0];
    assign weight_q = weight[15:8];
    assign next_ii = sample_i * weight_i;
    assign next_qq = sample_q * weight_q;
    assign next_iq = sample_i * weight_q;
    assign next_qi = sample_q * weight_i;

    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        product_ii[l] <= '0;
        product_qq[l] <= '0;
        product_iq[l] <= '0;
        product_qi[l] <= '0;
      end else begin
        product_ii[l] <= next_ii;
        product_qq[l] <= next_qq;
        product_iq[l] <= next_iq;
        product_qi[l] <= next_qi;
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
      lane_sum_started <= 1'b0;
    end else begin
      lane_sum_i <= next_lane_sum_i;
      lane_sum_q <= next_lane_sum_q;
      lane_sum_beat <= product_beat;
      lane_sum_started <= product_started;
    end
  end

  // frame accumulator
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
      if (lane_sum_beat == '0) begin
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
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_data <= '0;
    end else begin
      ps_valid <= frame_started && frame_beat == BEAT_BITS'(BEATS - 1);
      if (frame_beat == BEAT_BITS'(BEATS - 1)) begin
        ps_data <= {frame_q, frame_i};
      end
    end
  end

endmodule
