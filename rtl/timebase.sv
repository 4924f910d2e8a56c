module timebase
  import rx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          fe_valid,
  input  logic                          fe_first,
  input  logic                          dm_block_strobe,
  input  logic [11:0]                   dm_code_phase,
  input  logic [11:0]                   align_shadow,
  input  logic [11:0]                   align_next,
  output logic                          locked,
  output logic                          running,
  output logic [BEAT_BITS-1:0]          beat,
  output logic                          running_next,
  output logic [BEAT_BITS-1:0]          beat_next,
  output logic [PARTITIONS-1:0]         block_start_next,
  output logic [PARTITIONS-1:0][2:0]    offset,
  output logic [11:0]                   align_active,
  output logic                          move_scheduled,
  output logic [15:0]                   moves,
  output logic [12:0]                   last_diff,
  output logic [15:0]                   blocks
);

  localparam logic [9:0] BLOCK_FRAMES = 10'(BLOCK_CYCLES / BEATS);

  logic               fe_valid_q;
  logic               fe_first_q;
  logic               strobe;
  logic [11:0]        code_phase;
  logic               lock_detect;
  logic [12:0]        phase;
  logic [12:0]        remaining;
  logic               start_next;
  logic               block_start;
  logic [1:0]         window_starts;
  logic               ignore;
  logic               evaluate;
  logic               outside_band;
  logic               move;
  logic [11:0]        diff;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]        rounding;
  logic [10:0]        move_frames_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]         frames_moved;
  logic [9:0]         move_frames;
  logic [9:0]         next_frames;
  logic [7:0]         start_delay;
  logic [11:0]        out_phase;
  logic               align_load;
  logic [11:0]        align_load_value;
  logic [PARTITIONS-1:0]      least;
  logic [PARTITIONS-1:0][2:0] next_offset;
  logic               align_clk;
  logic               diff_clk;

  // inputs at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_valid_q <= 1'b0;
      fe_first_q <= 1'b0;
      strobe <= 1'b0;
      code_phase <= '0;
    end else begin
      fe_valid_q <= fe_valid;
      fe_first_q <= fe_first;
      strobe <= dm_block_strobe;
      code_phase <= dm_code_phase;
    end
  end

  // reference timeline
  // the lock frame is handled as a block of one frame that ends at the first
  // processed frame, so partition starts come out of the same compare
  assign lock_detect = !locked && fe_valid_q && fe_first_q;
  assign start_next = locked && (remaining == 13'd1);
  assign next_frames = (window_starts == 2'd2) ? move_frames : BLOCK_FRAMES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      running <= 1'b0;
      phase <= '0;
      remaining <= '0;
      block_start <= 1'b0;
    end else begin
      block_start <= start_next;
      if (lock_detect) begin
        locked <= 1'b1;
        phase <= 13'd2;
        remaining <= 13'(BEATS - 2);
      end else if (start_next) begin
        running <= 1'b1;
        phase <= '0;
        remaining <= {next_frames, 3'b000};
      end else if (locked) begin
        phase <= phase + 13'd1;
        remaining <= remaining - 13'd1;
      end
    end
  end

  assign beat = phase[BEAT_BITS-1:0];
  assign beat_next = beat + 1'b1;
  assign running_next = running || start_next;

  // partition block starts, 8 * d_p cycles ahead of the reference
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      block_start_next[p] = locked && (remaining == {7'd0, offset[p], 3'b001});
    end
  end

  // alignment settings
  assign align_load = lock_detect || start_next;
  assign align_load_value = lock_detect ? align_shadow : align_next;

  // Every setting is compared with every other and each offset is the OR of its
  // differences to the least settings, to keep the register write off a chain of
  // minimum steps. Equal least settings give equal differences.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      least[p] = 1'b1;
      for (int q = 0; q < PARTITIONS; q++) begin
        if (align_load_value[3*q +: 3] < align_load_value[3*p +: 3]) begin
          least[p] = 1'b0;
        end
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      next_offset[p] = '0;
      for (int q = 0; q < PARTITIONS; q++) begin
        if (least[q]) begin
          next_offset[p] = next_offset[p] | (align_load_value[3*p +: 3] - align_load_value[3*q +: 3]);
        end
      end
    end
  end

  clock_gate u_align_gate (
    .clk(clk),
    .enable(align_load),
    .test_enable(test_enable),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_active <= '0;
      offset <= '0;
    end else begin
      align_active <= align_load_value;
      offset <= next_offset;
    end
  end

  // output timeline, one cycle later than the strobe at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      out_phase <= '0;
    end else begin
      start_delay <= {start_delay[6:0], block_start};
      if (start_delay[7]) begin
        out_phase <= '0;
      end else begin
        out_phase <= out_phase + 12'd1;
      end
    end
  end

  // strobe evaluation
  assign evaluate = locked && strobe && !ignore;
  assign diff = out_phase - code_phase;
  assign rounding = {diff[11], diff} + (diff[11] ? 13'd3 : 13'd4);
  assign frames_moved = rounding[12:3];

  // the band holds the residual of a move, 4 cycles, with one cycle of jitter
  assign outside_band = $signed(diff) > 12'sd6 || $signed(diff) < -12'sd6;
  assign move = evaluate && outside_band;

  // blocks shorter than 2400 cycles are lengthened instead
  always_comb begin
    if (!frames_moved[9] || $signed(frames_moved) >= -10'sd212) begin
      move_frames_next = {1'b0, BLOCK_FRAMES} + {frames_moved[9], frames_moved};
    end else begin
      move_frames_next = {BLOCK_FRAMES, 1'b0} + {frames_moved[9], frames_moved};
    end
  end

  clock_gate u_diff_gate (
    .clk(clk),
    .enable(evaluate),
    .test_enable(test_enable),
    .gated_clk(diff_clk)
  );

  always_ff @(posedge diff_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_diff <= '0;
      move_frames <= '0;
    end else begin
      last_diff <= {diff[11], diff};
      move_frames <= move_frames_next[9:0];
    end
  end

  // ignore window, counted in reference block starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_starts <= '0;
      ignore <= 1'b1;
    end else if (lock_detect) begin
      window_starts <= 2'd1;
      ignore <= 1'b1;
    end else if (move) begin
      window_starts <= (remaining == 13'd2) ? 2'd3 : 2'd2;
      ignore <= 1'b1;
    end else if (start_next && window_starts != 2'd0) begin
      window_starts <= window_starts - 2'd1;
    end else if (ignore && window_starts == 2'd0 && phase == 13'd8) begin
      ignore <= 1'b0;
    end
  end

  assign move_scheduled = window_starts[1];

  // counters
  logic blocks_clk;
  logic moves_clk;

  clock_gate u_blocks_gate (
    .clk(clk),
    .enable(start_next),
    .test_enable(test_enable),
    .gated_clk(blocks_clk)
  );

  clock_gate u_moves_gate (
    .clk(clk),
    .enable(start_next && window_starts == 2'd2),
    .test_enable(test_enable),
    .gated_clk(moves_clk)
  );

  always_ff @(posedge blocks_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks <= '0;
    end else begin
      blocks <= blocks + 16'd1;
    end
  end

  always_ff @(posedge moves_clk or negedge rst_n) begin
    if (!rst_n) begin
      moves <= '0;
    end else begin
      moves <= moves + 16'd1;
    end
  end

endmodule
