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
    logic beat_selected;
    logic beat_clk;

    assign beat_selected = despread_beat == BEAT_BITS'(k);

    clock_gate u_gate (
      .clk(clk_core),
      .enable(beat_selected),
      .test_enable(test_enable),
      .gated_clk(beat_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int E = LANES * k + l;
      logic [19:0] add_i;
      logic [19:0] add_q;
      logic [19:0] element_i;
      logic [19:0] element_q;

      // the other beats' adders see zero, so their sums stay still at the
      // registers' inputs while the clock is stopped
      assign add_i = beat_selected ? 20'(signed'(despread_i[l])) : '0;
      assign add_q = beat_selected ? 20'(signed'(despread_q[l])) : '0;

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
  logic written_clk;
  logic dropped_clk;

  assign window_grown = (held_window == 7'(WINDOW_BLOCKS)) ? held_window : held_window + 7'd1;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      held_written <= 1'b0;
    end else if (block_written || block_dropped) begin
      held_written <= block_written;
    end
  end

  clock_gate u_written_gate (
    .clk(clk_core),
    .enable(block_written),
    .test_enable(test_enable),
    .gated_clk(written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_window <= '0;
      held_slot <= '0;
      written_count <= '0;
    end else begin
      held_window <= window_grown;
      held_slot <= written_count[5:0];
      written_count <= written_count + 16'd1;
    end
  end

  // The block start cycle shows the new state before the held registers load.
  assign history_written = block_written || (held_written && !block_dropped);
  assign window_blocks = block_written ? window_grown : held_window;
  assign newest_slot = block_written ? written_count[5:0] : held_slot;

  // dropped blocks
  clock_gate u_dropped_gate (
    .clk(clk_core),
    .enable(block_dropped),
    .test_enable(test_enable),
    .gated_clk(dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // history writes
  // Writes come only in a block's first frame, and the sums are selected only
  // then, so the select and the write registers' inputs stay still between
  // writes. The first frame alone holds the select, which keeps the block
  // state off the write data's path.
  logic write_load;
  logic write_clk;
  logic [BEAT_BITS-1:0] write_beat;

  assign write_load = history_written && first_frame;
  assign write_beat = first_frame ? despread_beat : '0;

  clock_gate u_write_gate (
    .clk(clk_core),
    .enable(write_load),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= {LANES{write_load}};
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_element <= '0;
      write_slot <= '0;
      write_data <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        write_element[l] <= 4'(LANES * write_beat + l);
        write_data[l] <= {sum_q[LANES * write_beat + l][17:2], sum_i[LANES * write_beat + l][17:2]};
      end
      write_slot <= newest_slot;
    end
  end

endmodule
