module pilot_correlator
  import rx_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic [LANES-1:0][8:0]       despread_i,
  input  logic [LANES-1:0][8:0]       despread_q,
  input  logic [BEAT_BITS-1:0]        despread_beat,
  input  logic                        first_frame,
  input  logic                        block_written,
  input  logic                        block_dropped,
  output logic                        history_written,
  output logic [6:0]                  window_blocks,
  output logic [5:0]                  newest_slot,
  output logic [15:0]                 written_count,
  output logic [15:0]                 dropped_count,
  output logic [LANES-1:0]            write_valid,
  output logic [LANES-1:0][3:0]       write_element,
  output logic [5:0]                  write_slot,
  output logic [LANES-1:0][31:0]      write_data
);

  logic [ELEMENTS-1:0][19:0] sum_i;
  logic [ELEMENTS-1:0][19:0] sum_q;

  // element sums
  for (genvar k = 0; k < BEATS; k++) begin : g_beat
    logic beat_clk;

    clock_gate u_gate (
      .clk(clk_core),
      .enable(despread_beat == BEAT_BITS'(k)),
      .test_enable(test_enable),
      .gated_clk(beat_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int E = LANES * k + l;
      logic [19:0] add_i;
      logic [19:0] add_q;
      logic [19:0] element_i;
      logic [19:0] element_q;

      assign add_i = 20'(signed'(despread_i[l]));
      assign add_q = 20'(signed'(despread_q[l]));

      // the first beat of a block replaces the sum, so a dropped block needs no clear
      always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
          element_i <= '0;
          element_q <= '0;
        end else if (first_frame) begin
          element_i <= add_i;
          element_q <= add_q;
        end else begin
          element_i <= element_i + add_i;
          element_q <= element_q + add_q;
        end
      end

      assign sum_i[E] = element_i;
      assign sum_q[E] = element_q;
    end
  end

  // block state, held through the block
  logic held_written;
  logic [6:0] held_window;
  logic [5:0] held_slot;
  logic [6:0] window_grown;

  assign window_grown = (held_window == 7'(WINDOW_BLOCKS)) ? held_window : held_window + 7'd1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held_written <= 1'b0;
      held_window <= '0;
      held_slot <= '0;
    end else begin
      if (block_written || block_dropped) begin
        held_written <= block_written;
      end
      if (block_written) begin
        held_window <= window_grown;
        held_slot <= written_count[5:0];
      end
    end
  end

  // The block start cycle shows the new state before the held registers load.
  assign history_written = block_written || (held_written && !block_dropped);
  assign window_blocks = block_written ? window_grown : held_window;
  assign newest_slot = block_written ? written_count[5:0] : held_slot;

  // block counts
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      written_count <= '0;
      dropped_count <= '0;
    end else begin
      if (block_written) begin
        written_count <= written_count + 16'd1;
      end
      if (block_dropped) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // history writes
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_element <= '0;
      write_slot <= '0;
      write_data <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        write_valid[l] <= history_written && first_frame;
        write_element[l] <= 4'(LANES * despread_beat + l);
        write_data[l] <= {sum_q[LANES * despread_beat + l][17:2], sum_i[LANES * despread_beat + l][17:2]};
      end
      write_slot <= newest_slot;
    end
  end

endmodule
