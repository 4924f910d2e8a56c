module lane_input
  import rx_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 fe_valid,
  input  logic                 fe_first,
  input  logic [FE_BITS-1:0]   fe_data,
  input  logic                 pilot_chip,
  input  logic                 pilot_block_start,
  input  logic [BEAT_BITS-1:0] pilot_beat,
  output logic [FE_BITS-1:0]   sample_data,
  output logic [BEAT_BITS-1:0] beat,
  output logic                 chip,
  output logic                 started,
  output logic [13:0]          block_phase,
  output logic                 block_written,
  output logic                 block_dropped,
  output logic                 first_mismatch
);

  logic [FE_BITS-1:0] pin_data;
  logic beat_valid;
  logic beat_first;
  logic [FE_BITS/8-1:0] beat_accepted;
  logic at_block_end;

  // input register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      beat <= '0;
      chip <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_accepted <= '0;
      started <= 1'b0;
    end else begin
      pin_data <= fe_data;
      beat <= pilot_beat;
      chip <= pilot_chip;
      beat_valid <= fe_valid;
      beat_first <= fe_first;
      beat_accepted <= {(FE_BITS/8){fe_valid && (started || pilot_block_start)}};
      started <= started || pilot_block_start;
    end
  end

  // The data bits go straight from the pins into the register, and a beat that
  // is not accepted is zeroed behind it to keep the fe_valid fanout off the pin path.
  // The accept flag has one copy per byte to keep its fanout off the products.
  for (genvar b = 0; b < FE_BITS / 8; b++) begin : g_accept
    assign sample_data[8*b +: 8] = beat_accepted[b] ? pin_data[8*b +: 8] : '0;
  end

  // block phase
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      block_phase <= '0;
      at_block_end <= 1'b0;
    end else begin
      if (pilot_block_start) begin
        block_phase <= '0;
      end else if (block_phase != '1) begin
        block_phase <= block_phase + 14'd1;
      end
      at_block_end <= !pilot_block_start && block_phase == 14'(BLOCK_CYCLES - 2);
    end
  end

  // length check of the block that ends here
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      block_written <= 1'b0;
      block_dropped <= 1'b0;
    end else begin
      block_written <= pilot_block_start && started && at_block_end;
      block_dropped <= pilot_block_start && started && !at_block_end;
    end
  end

  // fe_first check
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first_mismatch <= 1'b0;
    end else begin
      first_mismatch <= started && beat_valid && (beat_first != (beat == '0));
    end
  end

endmodule
