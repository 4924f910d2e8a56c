module subarray_tb;

  import rx_pkg::*;
  import rx_stimulus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK = 4096;
  localparam int FRAME = 8;
  localparam int RING = 65536;
  localparam int MAX_BLOCKS = 72;
  localparam int FULL_WINDOW_BLOCK = 64;
  localparam int DEAD_FADED_BLOCK = 66;

  localparam int UPDATES_WORD = 8;
  localparam int LAST_WRITE_WORD = 9;
  localparam int STATUS_WORD = 10;
  localparam int WRITTEN_WORD = 11;
  localparam int DROPPED_WORD = 12;

  real core_period = 7.352;
  string test_name = "workload";

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic fe_valid;
  logic fe_first;
  logic [31:0] fe_data;
  logic ps_valid;
  logic [41:0] ps_data;
  logic pilot_chip;
  logic pilot_block_start;
  logic [2:0] pilot_beat;
  logic cfg_sel;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [rx_pkg::PART_CHAINS-1:0] scan_in;
  logic [rx_pkg::PART_CHAINS-1:0] scan_out;

  subarray dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_data(fe_data),
    .ps_valid(ps_valid),
    .ps_data(ps_data),
    .pilot_chip(pilot_chip),
    .pilot_block_start(pilot_block_start),
    .pilot_beat(pilot_beat),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  int error_count = 0;
  int slot = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR slot %0d: %s", slot, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s: expected %0d, seen %0d", what, expected, seen));
  endfunction

  function automatic int modulo(int a, int b);
    int r;
    r = a % b;
    if (r < 0)
      r += b;
    return r;
  endfunction

  function automatic int sign_extend8(logic [7:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int clamp8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // stream and block plan
  bit checks_armed = 1'b0;
  bit streaming = 1'b0;
  int origin = 0;
  int position = -1;
  int block_length [MAX_BLOCKS];
  int plan_start [MAX_BLOCKS];
  int plan_blocks = 0;
  int plan_next = 0;
  bit pilot_mode = 1'b1;
  int noise_amp = 10;
  int drop_percent = 0;
  bit wrong_first = 1'b0;
  bit chip_held = 1'b0;
  typedef enum {PILOT, FIRST_ELEMENT_SILENT, SILENT, FADED, FULL_SCALE} block_kind_t;
  block_kind_t block_kind [MAX_BLOCKS];
  int steer_i [16];
  int steer_q [16];
  logic [31:0] beat_record [RING];
  bit frame_chip [RING / FRAME];

  // partition model
  bit started = 1'b0;
  int start_frame = 0;
  int current_start = 0;
  int blocks_seen = 0;
  int block_frame [MAX_BLOCKS];
  bit writeback [MAX_BLOCKS];
  bit weight_known [MAX_BLOCKS];
  int weight_i [MAX_BLOCKS][16];
  int weight_q [MAX_BLOCKS][16];
  logic [9:0] lfsr = 10'h3FF;
  int written_m = 0;
  int dropped_m = 0;
  int updates_m = 0;
  int last_write_m = 0;
  int update_due = -1;
  bit fe_error_m = 1'b0;
  int partial_sums_checked = 0;

  // tracker model
  localparam int SLOTS = 64;
  localparam int START_VECTOR = 4096;
  int history_i [SLOTS][16];
  int history_q [SLOTS][16];
  int vector_i [16];
  int vector_q [16];
  int pass_weight_i [16];
  int pass_weight_q [16];
  int passes_m = 0;
  int skips_m = 0;
  int saturations_m = 0;

  function automatic void reset_partition_model();
    started = 1'b0;
    blocks_seen = 0;
    written_m = 0;
    dropped_m = 0;
    updates_m = 0;
    last_write_m = 0;
    update_due = -1;
    fe_error_m = 1'b0;
    passes_m = 0;
    skips_m = 0;
    restart_vector();
  endfunction

  // the start vector moves on by one element with every skipped update
  function automatic void restart_vector();
    for (int e = 0; e < 16; e++) begin
      vector_i[e] = (e == skips_m % 16) ? START_VECTOR : 0;
      vector_q[e] = 0;
    end
  endfunction

  function automatic longint ones_magnitude(longint value);
    return (value < 0) ? ~value : value;
  endfunction

  function automatic int top_position(longint merged);
    int position;
    position = -1;
    for (int i = 0; i < 63; i++)
      if (merged[i])
        position = i;
    return position;
  endfunction

  function automatic longint shift_right(longint value, int amount);
    if (amount >= 0)
      return value >>> amount;
    return value <<< -amount;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  // history word of the block that ends at this start, 20-bit sums scaled by 4
  function automatic void correlate_block(int first_frame, int frames, int slot);
    int sum_i [16];
    int sum_q [16];
    logic [31:0] word;
    int x_i;
    int x_q;
    int e;
    for (int k = 0; k < 16; k++) begin
      sum_i[k] = 0;
      sum_q[k] = 0;
    end
    for (int f = first_frame; f < first_frame + frames; f++) begin
      for (int b = 0; b < FRAME; b++) begin
        word = beat_record[modulo(FRAME * f + b, RING)];
        for (int l = 0; l < 2; l++) begin
          e = 2 * b + l;
          x_i = sign_extend8(word[16*l +: 8]);
          x_q = sign_extend8(word[16*l+8 +: 8]);
          sum_i[e] += frame_chip[modulo(f, RING / FRAME)] ? -x_i : x_i;
          sum_q[e] += frame_chip[modulo(f, RING / FRAME)] ? -x_q : x_q;
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      history_i[slot][k] = int'(signed'(16'(sum_i[k] >>> 2)));
      history_q[slot][k] = int'(signed'(16'(sum_q[k] >>> 2)));
    end
  endfunction

  // one power iteration over the window, newest slot first
  function automatic bit tracker_pass(int newest, int window);
    longint sum_i [16];
    longint sum_q [16];
    longint normal_i [16];
    longint normal_q [16];
    longint turned_i [16];
    longint turned_q [16];
    longint projection_i;
    longint projection_q;
    longint q_i;
    longint q_q;
    longint pilot_i;
    longint pilot_q;
    longint rotation_i;
    longint rotation_q;
    longint merged;
    int position;
    int slot;
    passes_m++;
    for (int e = 0; e < 16; e++) begin
      sum_i[e] = 0;
      sum_q[e] = 0;
    end

    // projection and accumulation
    for (int b = 0; b < window; b++) begin
      slot = modulo(newest - b, SLOTS);
      projection_i = 0;
      projection_q = 0;
      for (int e = 0; e < 16; e++) begin
        projection_i += longint'(history_i[slot][e]) * vector_i[e] + longint'(history_q[slot][e]) * vector_q[e];
        projection_q += longint'(history_i[slot][e]) * vector_q[e] - longint'(history_q[slot][e]) * vector_i[e];
      end
      q_i = saturate(projection_i >>> 18, 16);
      q_q = saturate(projection_q >>> 18, 16);
      if (q_i != projection_i >>> 18 || q_q != projection_q >>> 18)
        saturations_m++;
      for (int e = 0; e < 16; e++) begin
        sum_i[e] += history_i[slot][e] * q_i - history_q[slot][e] * q_q;
        sum_q[e] += history_i[slot][e] * q_q + history_q[slot][e] * q_i;
      end
    end

    // normalization
    merged = 0;
    for (int e = 0; e < 16; e++)
      merged |= ones_magnitude(sum_i[e]) | ones_magnitude(sum_q[e]);
    if (merged == 0)
      return 1'b0;
    position = top_position(merged);
    for (int e = 0; e < 16; e++) begin
      normal_i[e] = shift_right(sum_i[e], position - 13);
      normal_q[e] = shift_right(sum_q[e], position - 13);
    end

    // combined pilot of the newest block
    pilot_i = 0;
    pilot_q = 0;
    for (int e = 0; e < 16; e++) begin
      pilot_i += normal_i[e] * history_i[newest][e] + normal_q[e] * history_q[newest][e];
      pilot_q += normal_i[e] * history_q[newest][e] - normal_q[e] * history_i[newest][e];
    end
    merged = ones_magnitude(pilot_i) | ones_magnitude(pilot_q);
    if (merged == 0)
      return 1'b0;
    position = top_position(merged);
    rotation_i = shift_right(pilot_i, position - 13);
    rotation_q = shift_right(pilot_q, position - 13);

    // rotation, new vector and weights
    merged = 0;
    for (int e = 0; e < 16; e++) begin
      turned_i[e] = normal_i[e] * rotation_i - normal_q[e] * rotation_q;
      turned_q[e] = normal_i[e] * rotation_q + normal_q[e] * rotation_i;
      merged |= ones_magnitude(turned_i[e]) | ones_magnitude(turned_q[e]);
    end
    if (merged == 0)
      return 1'b0;
    position = top_position(merged);
    for (int e = 0; e < 16; e++) begin
      vector_i[e] = int'(shift_right(turned_i[e], position - 13));
      vector_q[e] = int'(shift_right(turned_q[e], position - 13));
      pass_weight_i[e] = int'(shift_right(turned_i[e], position - 6));
      pass_weight_q[e] = int'(saturate(-shift_right(turned_q[e], position - 6), 8));
    end
    return 1'b1;
  endfunction

  function automatic void start_block();
    bit written;
    bit updated;
    int index;
    int window;
    written = 1'b0;
    if (started && position - current_start == BLOCK) begin
      written = 1'b1;
      written_m++;
    end else if (started) begin
      dropped_m++;
    end else begin
      started = 1'b1;
      start_frame = position / FRAME;
    end
    index = blocks_seen;
    blocks_seen++;
    block_frame[index] = position / FRAME;

    // active weights, copied from the shadow after a complete write-back
    weight_known[index] = 1'b1;
    for (int e = 0; e < 16; e++) begin
      if (index == 0) begin
        weight_i[index][e] = (e == 0) ? 127 : 0;
        weight_q[index][e] = 0;
      end else if (!writeback[index - 1]) begin
        weight_i[index][e] = weight_i[index - 1][e];
        weight_q[index][e] = weight_q[index - 1][e];
      end else begin
        weight_i[index][e] = pass_weight_i[e];
        weight_q[index][e] = pass_weight_q[e];
      end
    end

    // history write and the pass of this block
    updated = 1'b0;
    if (written) begin
      correlate_block(current_start / FRAME, BLOCK / FRAME, modulo(written_m - 1, SLOTS));
      window = (written_m < SLOTS) ? written_m : SLOTS;
      updated = tracker_pass(modulo(written_m - 1, SLOTS), window);
      if (updated) begin
        update_due = position + 256 + 32 * window + 15;
      end else begin
        skips_m++;
        restart_vector();
      end
    end
    writeback[index] = updated;
    current_start = position;
  endfunction

  // partition trace, with a third epoch whose element 0 is dead from reset and whose block 7 fades
  localparam int TRACE_EPOCHS = PARTITION_EPOCHS + 1;
  localparam int DEAD_EPOCH = PARTITION_EPOCHS;
  localparam int DEAD_EPOCH_BLOCKS = 12;
  localparam int DEAD_EPOCH_FADED_BLOCK = 7;

  function automatic int trace_epoch_blocks(int epoch);
    return (epoch == DEAD_EPOCH) ? DEAD_EPOCH_BLOCKS : EPOCH_BLOCKS[epoch];
  endfunction

  function automatic int trace_block_start(int epoch, int block);
    if (epoch == DEAD_EPOCH)
      return BEATS * PARTITION_FIRST_FRAME + BLOCK_CYCLES * block;
    return partition_block_start(epoch, block);
  endfunction

  function automatic int trace_epoch_sums(int epoch);
    return (trace_block_start(epoch, trace_epoch_blocks(epoch) - 1) + PARTITION_TAIL) / BEATS - PARTITION_FIRST_FRAME;
  endfunction

  localparam int TRACE_BLOCKS = PARTITION_BLOCKS + DEAD_EPOCH_BLOCKS;
  localparam int TRACE_SUMS = PARTITION_SUMS + trace_epoch_sums(DEAD_EPOCH);

  bit tracing = 1'b0;
  int trace_epoch = 0;
  int trace_block = -1;
  int trace_sum_base = 0;
  int trace_sums_checked = 0;
  logic [9:0] trace_lfsr = 10'h3FF;
  logic [31:0] trace_noise [LANES];
  logic [31:0] trace_registers [TRACE_BLOCKS * PARTITION_REGISTERS + 1];
  logic [41:0] trace_sums [TRACE_SUMS + 1];

  function automatic void trace_beat(output logic valid, output logic [31:0] data, output logic chip,
                                     output bit block_start);
    int frame;
    int beat;
    bit faint;
    frame = position / FRAME;
    beat = position % FRAME;
    for (int l = 0; l < LANES; l++)
      trace_noise[l] = xorshift(trace_noise[l]);
    block_start = (trace_block + 1 < trace_epoch_blocks(trace_epoch) &&
                   position == trace_block_start(trace_epoch, trace_block + 1));
    if (block_start) begin
      trace_block++;
      trace_lfsr = 10'h3FF;
    end else if (beat == 0 && trace_block >= 0) begin
      trace_lfsr = {trace_lfsr[8:0], trace_lfsr[9] ^ trace_lfsr[6]};
    end
    chip = (trace_block >= 0) ? trace_lfsr[0] : 1'b0;
    faint = (trace_epoch != DEAD_EPOCH && trace_block >= 0 && trace_block < EPOCH_FAINT_BLOCKS[trace_epoch]);
    for (int l = 0; l < LANES; l++)
      data[16*l +: 16] = partition_sample(LANES * beat + l, frame, chip, faint, trace_noise[l]);
    if (trace_epoch == DEAD_EPOCH && beat == 0)
      data[15:0] = 16'h0;
    if (trace_epoch == DEAD_EPOCH && trace_block == DEAD_EPOCH_FADED_BLOCK)
      data = 32'h0;
    if (trace_block == 0)
      valid = 1'b0;
    else if (trace_block > 0)
      valid = (((trace_noise[0] >> 24) & 32'd31) != 0);
    else
      valid = 1'b1;
  endfunction

  function automatic void trace_observe();
    int relative;
    int index;
    if (!streaming)
      return;
    relative = slot - origin - 12;
    index = relative / FRAME - PARTITION_FIRST_FRAME;
    if (!(relative >= 0 && relative % FRAME == 0 && index >= 0)) begin
      if (ps_valid === 1'b1)
        fail("ps_valid outside its cycle");
      return;
    end
    if (index >= trace_epoch_sums(trace_epoch))
      return;
    if (ps_valid !== 1'b1) begin
      fail($sformatf("ps_valid missing for trace frame %0d of epoch %0d", index, trace_epoch));
      return;
    end
    trace_sums_checked++;
    index += trace_sum_base + 1;
    if (ps_data !== trace_sums[index])
      fail($sformatf("ps_data of trace frame %0d: expected 0x%011h, seen 0x%011h", index - 1, trace_sums[index],
                     ps_data));
  endfunction

  function automatic logic [31:0] beat_value(int beat);
    logic [31:0] word;
    int sample_i;
    int sample_q;
    int e;
    word = $urandom;
    if (!pilot_mode)
      return word;
    for (int l = 0; l < 2; l++) begin
      e = 2 * beat + l;
      sample_i = lfsr[0] ? -steer_i[e] : steer_i[e];
      sample_q = lfsr[0] ? -steer_q[e] : steer_q[e];
      sample_i += int'($urandom_range(2 * noise_amp, 0)) - noise_amp;
      sample_q += int'($urandom_range(2 * noise_amp, 0)) - noise_amp;
      word[16*l +: 8] = 8'(clamp8(sample_i));
      word[16*l+8 +: 8] = 8'(clamp8(sample_q));
    end
    return word;
  endfunction

  // cfg requests from the test, driven for one slot
  bit cfg_request = 1'b0;
  bit cfg_request_write;
  int cfg_request_word;
  logic [31:0] cfg_request_data;
  int cfg_slot = -10;

  function automatic void drive_inputs();
    int beat;
    logic valid;
    logic [31:0] data;
    logic chip;
    bit block_start;
    pilot_block_start <= 1'b0;
    pilot_chip <= 1'b0;
    pilot_beat <= 3'd0;
    valid = 1'b0;
    data = $urandom;
    fe_first <= 1'b0;
    if (streaming && tracing) begin
      position = slot - origin;
      beat = modulo(position, FRAME);
      trace_beat(valid, data, chip, block_start);
      fe_first <= (beat == 0);
      pilot_chip <= chip;
      pilot_block_start <= block_start;
      pilot_beat <= 3'(beat);
    end else if (streaming) begin
      position = slot - origin;
      beat = modulo(position, FRAME);
      block_start = (plan_next < plan_blocks && position == plan_start[plan_next]);
      if (block_start) begin
        if (plan_next + 1 < plan_blocks)
          plan_start[plan_next + 1] = position + block_length[plan_next];
        plan_next++;
        start_block();
      end
      if (beat == 0) begin
        if (block_start)
          lfsr = 10'h3FF;
        else if (started)
          lfsr = {lfsr[8:0], lfsr[9] ^ lfsr[6]};
        frame_chip[modulo(position / FRAME, RING / FRAME)] = started && !chip_held && lfsr[0];
      end
      if (started && update_due == position) begin
        updates_m++;
        last_write_m = position - current_start;
        update_due = -1;
      end
      valid = (int'($urandom_range(99, 0)) >= drop_percent);
      data = beat_value(beat);
      if (plan_next > 0) begin
        case (block_kind[plan_next - 1])
          FIRST_ELEMENT_SILENT: if (beat == 0) data[15:0] = 16'h0;
          SILENT: valid = 1'b0;
          FADED: data = 32'h0;
          FULL_SCALE: begin
            valid = 1'b1;
            data = 32'h8080_8080;
          end
          default: ;
        endcase
      end
      fe_first <= wrong_first ? (beat == 3) : (beat == 0);
      if (started && valid && (wrong_first ? (beat == 3) : (beat == 0)) != (beat == 0))
        fe_error_m = 1'b1;
      pilot_chip <= started && !chip_held && lfsr[0];
      pilot_block_start <= block_start;
      pilot_beat <= 3'(beat);
      beat_record[modulo(position, RING)] = valid ? data : 32'h0;
    end
    fe_valid <= valid;
    fe_data <= data;

    cfg_sel <= 1'b0;
    cfg_write <= 1'($urandom);
    cfg_addr <= 6'($urandom);
    cfg_wdata <= $urandom;
    if (cfg_request) begin
      cfg_sel <= 1'b1;
      cfg_write <= cfg_request_write;
      cfg_addr <= 6'(cfg_request_word);
      cfg_wdata <= cfg_request_data;
      cfg_slot = slot;
      cfg_request = 1'b0;
    end
  endfunction

  // partial sums: one a frame, five cycles after its last beat
  function automatic void observe_outputs();
    int relative;
    int frame;
    int index;
    longint sum_i;
    longint sum_q;
    logic [31:0] word;
    int x_i;
    int x_q;
    if (!checks_armed || !rst_n)
      return;
    if (tracing) begin
      trace_observe();
      return;
    end
    relative = slot - origin - 12;
    frame = relative / FRAME;
    if (!(streaming && started && relative >= 0 && relative % FRAME == 0 && frame >= start_frame)) begin
      if (ps_valid === 1'b1)
        fail("ps_valid outside its cycle");
      return;
    end
    if (ps_valid !== 1'b1) begin
      fail($sformatf("ps_valid missing for frame %0d", frame));
      return;
    end
    index = blocks_seen - 1;
    while (index > 0 && block_frame[index] > frame)
      index--;
    if (!weight_known[index])
      return;
    sum_i = 0;
    sum_q = 0;
    for (int e = 0; e < 16; e++) begin
      word = beat_record[modulo(FRAME * frame + e / 2, RING)];
      x_i = sign_extend8(word[16 * (e % 2) +: 8]);
      x_q = sign_extend8(word[16 * (e % 2) + 8 +: 8]);
      sum_i += longint'(x_i * weight_i[index][e] - x_q * weight_q[index][e]);
      sum_q += longint'(x_i * weight_q[index][e] + x_q * weight_i[index][e]);
    end
    partial_sums_checked++;
    if (ps_data[20:0] !== 21'(sum_i) || ps_data[41:21] !== 21'(sum_q))
      fail($sformatf("ps_data of frame %0d: expected I %0d Q %0d, seen I %0d Q %0d", frame, sum_i, sum_q,
                     int'(signed'(ps_data[20:0])), int'(signed'(ps_data[41:21]))));
  endfunction

  always @(posedge clk_core) begin
    observe_outputs();
    slot++;
    if (!rst_n)
      reset_partition_model();
    drive_inputs();
  end

  // cfg access, read data checked in the second and fifth cycle after cfg_sel
  task automatic cfg_access(input bit write, input int word, input logic [31:0] data, output logic [31:0] read_data);
    logic [31:0] early;
    @(negedge clk_core);
    cfg_request_write = write;
    cfg_request_word = word;
    cfg_request_data = data;
    cfg_request = 1'b1;
    @(negedge clk_core);
    while (slot < cfg_slot + 2)
      @(negedge clk_core);
    early = cfg_rdata;
    repeat (3) @(negedge clk_core);
    read_data = cfg_rdata;
    if (!write && early !== read_data && word != UPDATES_WORD && word != LAST_WRITE_WORD)
      fail($sformatf("cfg word %0d: 0x%08h in the second cycle, 0x%08h later", word, early, read_data));
  endtask

  task automatic cfg_read(input int word, output logic [31:0] data);
    cfg_access(1'b0, word, 32'h0, data);
  endtask

  task automatic cfg_write_word(input int word, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, word, data, unused);
  endtask

  task automatic expect_word(input int word, input logic [31:0] expected, input string what);
    logic [31:0] data;
    cfg_read(word, data);
    if (data !== expected)
      fail($sformatf("%s (word %0d): expected 0x%08h, seen 0x%08h", what, word, expected, data));
  endtask

  task automatic check_counters();
    expect_word(WRITTEN_WORD, 32'(written_m), "WRITTEN");
    expect_word(DROPPED_WORD, 32'(dropped_m), "DROPPED");
    expect_word(UPDATES_WORD, 32'(updates_m), "UPDATES");
    expect_word(LAST_WRITE_WORD, 32'(last_write_m), "LAST_WRITE");
    expect_word(STATUS_WORD, {30'h0, started, fe_error_m}, "STATUS");
  endtask

  task automatic check_weights();
    logic [31:0] data;
    int index;
    index = blocks_seen - 1;
    for (int k = 0; k < 8; k++) begin
      cfg_read(k, data);
      for (int h = 0; h < 2; h++) begin
        if (weight_known[index] && (weight_i[index][2*k+h] != sign_extend8(data[16*h +: 8]) ||
                                    weight_q[index][2*k+h] != sign_extend8(data[16*h+8 +: 8])))
          fail($sformatf("block %0d element %0d: weight 0x%04h, expected (%0d, %0d)", index, 2 * k + h,
                         data[16*h +: 16], weight_i[index][2*k+h], weight_q[index][2*k+h]));
        weight_i[index][2*k+h] = sign_extend8(data[16*h +: 8]);
        weight_q[index][2*k+h] = sign_extend8(data[16*h+8 +: 8]);
      end
    end
    if (blocks_seen - 1 != index)
      fail("weight read straddled a block start");
    weight_known[index] = 1'b1;
  endtask

  task automatic wait_block_phase(input int block, input int phase);
    @(negedge clk_core);
    while (!(plan_next > block && position >= plan_start[block] + phase))
      @(negedge clk_core);
  endtask

  task automatic check_direction();
    real dot_i;
    real dot_q;
    real weight_norm;
    real steer_norm;
    real match;
    int index;
    index = blocks_seen - 1;
    dot_i = 0.0;
    dot_q = 0.0;
    weight_norm = 0.0;
    steer_norm = 0.0;
    for (int e = 0; e < 16; e++) begin
      dot_i += weight_i[index][e] * steer_i[e] - weight_q[index][e] * steer_q[e];
      dot_q += weight_i[index][e] * steer_q[e] + weight_q[index][e] * steer_i[e];
      weight_norm += weight_i[index][e] * weight_i[index][e] + weight_q[index][e] * weight_q[index][e];
      steer_norm += steer_i[e] * steer_i[e] + steer_q[e] * steer_q[e];
    end
    match = $sqrt(dot_i * dot_i + dot_q * dot_q) / $sqrt(weight_norm * steer_norm + 1.0);
    $display("weights match conj(steering) %0.4f, angle %0.1f deg", match, $atan2(dot_q, dot_i) * 180.0 / 3.14159265);
    if (match < 0.98 || dot_i <= 0.0)
      fail($sformatf("weights do not match the pilot: %0.3f", match));
  endtask

  task automatic power_up();
    #(30.0);
    rst_n = 1'b0;
    #(60.0);
    checks_armed = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk_core);
  endtask

  task automatic start_stream(input int first_block_frame);
    @(negedge clk_core);
    origin = slot + 1;
    plan_start[0] = FRAME * first_block_frame;
    plan_next = 0;
    streaming = 1'b1;
  endtask

  task automatic run_plan();
    for (int b = 0; b < plan_blocks - 1; b++) begin
      wait_block_phase(b, 300);
      check_weights();
      wait_block_phase(b, 1000);
      check_counters();
      if (block_length[b] > 16384) begin
        wait_block_phase(b, block_length[b] - 200);
        check_counters();
      end
    end
  endtask

  task automatic plain_plan(input int blocks);
    plan_blocks = blocks;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      block_length[b] = BLOCK;
      block_kind[b] = PILOT;
    end
  endtask

  function automatic void set_steering(real amplitude, real phase_step);
    for (int e = 0; e < 16; e++) begin
      steer_i[e] = int'($floor(amplitude * $cos(phase_step * e) + 0.5));
      steer_q[e] = int'($floor(amplitude * $sin(phase_step * e) + 0.5));
    end
  endfunction

  // the window is full from block 64 on; power is taken over blocks 64 and 65
  task automatic test_workload();
    set_steering(70.0, 0.8);
    noise_amp = 50;
    plan_blocks = FULL_WINDOW_BLOCK + 4;
    for (int b = 0; b < plan_blocks; b++)
      block_length[b] = BLOCK;
    power_up();
    start_stream(3);
    fork
      run_plan();
      begin
        wait_block_phase(FULL_WINDOW_BLOCK, 0);
        $display("FIGURE full_window_from_ns %0.3f", $realtime);
        wait_block_phase(FULL_WINDOW_BLOCK + 2, 0);
        $display("FIGURE full_window_to_ns %0.3f", $realtime);
      end
    join
    expect_equal("blocks written at the end", written_m, FULL_WINDOW_BLOCK + 2);
    check_direction();
  endtask

  task automatic test_blocks();
    logic [31:0] data;
    set_steering(60.0, 1.7);
    noise_amp = 20;
    drop_percent = 3;
    plan_blocks = 8;
    for (int b = 0; b < MAX_BLOCKS; b++)
      block_length[b] = BLOCK;
    block_length[2] = BLOCK + 8;
    block_length[4] = BLOCK - 200;
    power_up();

    // registers at reset
    expect_word(0, 32'h7F, "WEIGHT0 at reset");
    for (int k = 1; k < 13; k++)
      expect_word(k, 32'h0, "word at reset");
    for (int k = 13; k < 64; k += 7)
      expect_word(k, 32'h0, "unused word");
    cfg_write_word(0, 32'h0);
    cfg_write_word(UPDATES_WORD, 32'hFFFF);
    cfg_write_word(STATUS_WORD, 32'h3);
    cfg_write_word(20, 32'hFFFF);
    expect_word(0, 32'h7F, "WEIGHT0 after write");
    expect_word(UPDATES_WORD, 32'h0, "UPDATES after write");
    expect_word(STATUS_WORD, 32'h0, "STATUS after write");
    expect_word(20, 32'h0, "unused word after write");

    // no fe_first check before the first block start
    wrong_first = 1'b1;
    start_stream(40);
    repeat (200) @(negedge clk_core);
    expect_word(STATUS_WORD, 32'h0, "STATUS before the first block start");
    wait_block_phase(0, 20);
    wrong_first = 1'b0;
    expect_word(STATUS_WORD, 32'h3, "STATUS after errors past the start");
    cfg_write_word(STATUS_WORD, 32'h1);
    fe_error_m = 1'b0;
    expect_word(STATUS_WORD, 32'h2, "STATUS after write 1 to clear");
    run_plan();

    // reset in mid-block
    @(negedge clk_core);
    rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    @(negedge clk_core);
    expect_word(0, 32'h7F, "WEIGHT0 after reset");
    expect_word(UPDATES_WORD, 32'h0, "UPDATES after reset");
    expect_word(WRITTEN_WORD, 32'h0, "WRITTEN after reset");
    expect_word(STATUS_WORD, 32'h0, "STATUS after reset");
    streaming = 1'b0;
    plan_blocks = 3;
    for (int b = 0; b < MAX_BLOCKS; b++)
      block_length[b] = BLOCK;
    start_stream(5);
    run_plan();
    cfg_read(WRITTEN_WORD, data);
    expect_equal("WRITTEN after the second start", data, 1);
  endtask

  // A block with element 0 silent empties y_0 after the newest slot in the next pass, a silent block
  // gives a zero combined pilot, and a block of 16,896 cycles holds the block phase at its end.
  task automatic test_tracker();
    set_steering(70.0, 0.8);
    noise_amp = 20;
    plain_plan(12);
    block_kind[3] = FIRST_ELEMENT_SILENT;
    block_kind[5] = SILENT;
    block_length[7] = 4 * BLOCK + 512;
    power_up();
    start_stream(3);
    run_plan();
    expect_equal("passes of the model", passes_m, 9);
    expect_equal("skipped updates of the model", skips_m, 1);
    check_direction();

    // Element 0 dies after convergence and the window fills with its silence. Block 66 then fades,
    // so the pass of block 67 is skipped, and every later pass must start from element 1.
    @(negedge clk_core);
    rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    streaming = 1'b0;
    plain_plan(MAX_BLOCKS);
    for (int b = 2; b < MAX_BLOCKS; b++)
      block_kind[b] = FIRST_ELEMENT_SILENT;
    block_kind[DEAD_FADED_BLOCK] = FADED;
    start_stream(3);
    run_plan();
    expect_equal("passes with element 0 dead", passes_m, MAX_BLOCKS - 2);
    expect_equal("skipped updates with element 0 dead", skips_m, 1);
    expect_equal("updates with element 0 dead", updates_m, MAX_BLOCKS - 4);
    steer_i[0] = 0;
    steer_q[0] = 0;
    check_direction();

    // nine blocks without a valid beat take the start vector past bit 3 of its element count
    @(negedge clk_core);
    rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    streaming = 1'b0;
    set_steering(70.0, 0.8);
    plain_plan(14);
    for (int b = 0; b < 9; b++)
      block_kind[b] = SILENT;
    start_stream(3);
    run_plan();
    expect_equal("skipped updates before the pilot", skips_m, 9);
    expect_equal("updates from the start vector on element 9", updates_m, 3);
    check_direction();
  endtask

  // Every sample at -128 with the chip held at +1 gives history words of -16384, so the second
  // pass projects exactly 2^33 and q saturates.
  task automatic test_saturate();
    chip_held = 1'b1;
    plain_plan(5);
    for (int b = 0; b < MAX_BLOCKS; b++)
      block_kind[b] = FULL_SCALE;
    power_up();
    start_stream(3);
    run_plan();
    if (saturations_m == 0)
      fail("no projection saturated");
  endtask

  task automatic test_trace();
    logic [31:0] data;
    int expected;
    int register_base;
    $readmemh("tests/cases/partition_registers.hex", trace_registers);
    $readmemh("tests/cases/partition_sums.hex", trace_sums);
    if (trace_registers[0] !== 32'(TRACE_BLOCKS * PARTITION_REGISTERS) || trace_sums[0] !== 42'(TRACE_SUMS))
      fail("trace files do not match the scenario");
    tracing = 1'b1;
    register_base = 0;
    for (int epoch = 0; epoch < TRACE_EPOCHS; epoch++) begin
      trace_epoch = epoch;
      trace_block = -1;
      for (int l = 0; l < LANES; l++)
        trace_noise[l] = PARTITION_SEEDS[l];
      power_up();
      start_stream(0);

      // registers of every block
      for (int b = 0; b < trace_epoch_blocks(epoch); b++) begin
        @(negedge clk_core);
        while (position < trace_block_start(epoch, b) + READ_PHASE)
          @(negedge clk_core);
        for (int k = 0; k < PARTITION_REGISTERS; k++) begin
          cfg_read(k, data);
          expected = register_base + b * PARTITION_REGISTERS + k + 1;
          if (data !== trace_registers[expected])
            fail($sformatf("trace epoch %0d block %0d word %0d: expected 0x%08h, seen 0x%08h", epoch, b, k,
                           trace_registers[expected], data));
        end
      end
      @(negedge clk_core);
      streaming = 1'b0;
      register_base += trace_epoch_blocks(epoch) * PARTITION_REGISTERS;
      trace_sum_base += trace_epoch_sums(epoch);
    end
    $display("%0d trace partial sums compared with the model", trace_sums_checked);
    if (trace_sums_checked < TRACE_SUMS - 400)
      fail("too few trace partial sums compared");
  endtask

  initial begin
    #(20_000_000.0);
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    fe_valid = 1'b0;
    fe_first = 1'b0;
    fe_data = '0;
    pilot_chip = 1'b0;
    pilot_block_start = 1'b0;
    pilot_beat = '0;
    cfg_sel = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": test_workload();
      "blocks": test_blocks();
      "trace": test_trace();
      "tracker": test_tracker();
      "saturate": test_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", slot);
    if (!tracing)
      $display("%0d partial sums compared with the model", partial_sums_checked);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
