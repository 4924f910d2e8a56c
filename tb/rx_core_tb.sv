module rx_core_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK = 4096;
  localparam int FRAME = 8;
  localparam int RING = 65536;
  localparam int FRAME_RING = RING / FRAME;
  localparam int MAX_BLOCKS = 1024;
  localparam int FABRIC_PERIOD_NS = 10;
  localparam int MIN_RESET_NS = 40;
  localparam int STROBE_DEAD_BAND = 6;
  localparam logic [31:0] CORE_ID = 32'h5258_0102;
  localparam longint TOTAL_LIMIT = 4 * 522240;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] ALIGN_ADDR = 12'h008;
  localparam logic [11:0] ALIGN_ACTIVE_ADDR = 12'h00C;
  localparam logic [11:0] STATUS_ADDR = 12'h010;
  localparam logic [11:0] MOVES_ADDR = 12'h014;
  localparam logic [11:0] LAST_DIFF_ADDR = 12'h018;
  localparam logic [11:0] BLOCKS_ADDR = 12'h01C;

  localparam int UPDATES_WORD = 8;
  localparam int LAST_WRITE_WORD = 9;
  localparam int PART_STATUS_WORD = 10;
  localparam int WRITTEN_WORD = 11;
  localparam int DROPPED_WORD = 12;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_PILOT = 1;
  localparam int MODE_IMPULSE = 2;
  localparam int MODE_ZERO = 3;
  localparam int MODE_TOTALS = 4;

  localparam int PLAN_TIES = 0;
  localparam int PLAN_SWITCH = 1;

  real core_period = 7.352;
  string test_name = "workload";
  int blocks_arg = 0;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;

  logic fe_valid [4];
  logic fe_first [4];
  logic [31:0] fe_data [4];

  logic dm_valid;
  logic [31:0] dm_data;
  logic dm_block_strobe;
  logic [11:0] dm_code_phase;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en;
  logic scan_mode;
  logic [rx_pkg::TOP_CHAINS-1:0] scan_in;
  logic [rx_pkg::TOP_CHAINS-1:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  rx_core dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .fe0_valid(fe_valid[0]),
    .fe1_valid(fe_valid[1]),
    .fe2_valid(fe_valid[2]),
    .fe3_valid(fe_valid[3]),
    .fe0_first(fe_first[0]),
    .fe1_first(fe_first[1]),
    .fe2_first(fe_first[2]),
    .fe3_first(fe_first[3]),
    .fe0_data(fe_data[0]),
    .fe1_data(fe_data[1]),
    .fe2_data(fe_data[2]),
    .fe3_data(fe_data[3]),
    .dm_valid(dm_valid),
    .dm_data(dm_data),
    .dm_block_strobe(dm_block_strobe),
    .dm_code_phase(dm_code_phase),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  real fabric_offset_ns = 1.3;

  initial begin
    #(fabric_offset_ns);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // error reporting
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR slot %0d t=%0t: %s", slot, $time, message);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s: expected %0d (0x%0h), seen %0d (0x%0h)", what, expected, expected, seen, seen));
  endfunction

  // core slot counter and model state
  int slot = 0;
  bit checks_armed = 1'b0;
  bit core_in_reset = 1'b1;
  int release_slot = -1000;

  bit locked_m = 1'b0;
  int lock_slot = 0;
  int position_m = -100;
  int stream_origin = 0;

  bit stream_on [4];
  bit valid_low [4];
  int stream_shift [4];
  int pause_slot [4];
  int drop_slot [4];
  int early_from [4];
  int early_to [4];
  bit wrong_first [4];
  int mode [4];
  int steer_i [4][16];
  int steer_q [4][16];
  int noise_amp = 0;
  bit odd_block_turn = 1'b0;
  bit silent_first_element = 1'b0;
  int impulse_frame [4][8];
  int impulse_i [4];
  int impulse_q [4];
  bit random_other_elements = 1'b0;
  bit random_inputs = 1'b0;
  int totals_plan = PLAN_TIES;

  // steered frames: all samples of a frame chosen for an exact combined total
  int probe_first_frame = -1;
  int probe_count = 0;
  longint probe_target [16];
  int probe_part [16];
  logic [31:0] steered_word [4][8];
  int steered_frame = -1;

  logic [31:0] beat_record [4][RING];
  bit chip_ring [4][FRAME_RING];

  // reference timeline
  int ref_start [MAX_BLOCKS];
  int ref_length [MAX_BLOCKS];
  int ref_offset [MAX_BLOCKS][4];
  int ref_current = -1;
  int pending_move_block = -1;
  int pending_move_length = 0;
  int ignore_until = -1000000;
  int moves_m = 0;
  int blocks_m = 0;
  int last_diff_m = 0;
  bit move_scheduled_m = 1'b0;
  int strobes_evaluated = 0;

  logic [15:0] align_shadow_m = 16'h0;
  logic [15:0] align_active_m = 16'h0;
  int offset_m [4];
  int out_shift_m = 6;
  int shift_held = 6;
  int control_change_slot = -1;
  int control_change_value = 0;
  realtime core_edge_time = 0.0;

  // partitions
  bit part_started [4];
  int part_start_position [4];
  int part_blocks [4];
  int part_start_frame [4][MAX_BLOCKS];
  bit part_writeback [4][MAX_BLOCKS];
  int weight_i [4][MAX_BLOCKS][16];
  int weight_q [4][MAX_BLOCKS][16];
  logic [9:0] lfsr [4];
  int written_m [4];
  int dropped_m [4];
  int updates_m [4];
  int last_write_m [4];
  int update_due [4];
  bit fe_error_m [4];
  bit pass_m [4];

  // tracker model
  int history_i [4][64][16];
  int history_q [4][64][16];
  int vector_i [4][16];
  int vector_q [4][16];
  int shadow_i [4][16];
  int shadow_q [4][16];
  int skips_m [4];

  // strobe requests
  bit strobe_request = 1'b0;
  int demod_origin = 0;
  int strobe_jitter = 0;

  // dm records
  int dm_count = 0;
  logic [31:0] dm_record [FRAME_RING];
  int dm_record_shift [FRAME_RING];
  bit dm_record_check [FRAME_RING];
  bit dm_check_enable = 1'b1;
  int worst_latency = 0;
  int first_dm_slot = -1;
  int last_dm_slot = -1;
  int dm_total = 0;
  logic [31:0] last_dm_data = '0;
  int frames_checked = 0;

  // rounding classes checked: ties by out_shift and sign, round-ups at the saturation ends
  int tie_count [8][2];
  int edge_count [8][2];

  function automatic int floor_div(int a, int b);
    if (a >= 0)
      return a / b;
    return -((-a + b - 1) / b);
  endfunction

  function automatic int modulo(int a, int b);
    int r;
    r = a % b;
    if (r < 0)
      r += b;
    return r;
  endfunction

  function automatic int wrap_phase(int value);
    return modulo(value + 2048, 4096) - 2048;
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

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic longint half_step(int shift);
    return (shift > 0) ? longint'(1) <<< (shift - 1) : longint'(0);
  endfunction

  function automatic int scale_sum(longint total, int shift);
    return sat16((total + half_step(shift)) >>> shift);
  endfunction

  function automatic void count_rounding(longint total, int shift);
    longint half;
    half = half_step(shift);
    if (shift == 0)
      return;
    if ((total & (2 * half - 1)) == half)
      tie_count[shift][total < 0]++;
    if ((total >>> shift) <= 32767 && ((total + half) >>> shift) > 32767)
      edge_count[shift][0]++;
    if ((total >>> shift) < -32768 && ((total + half) >>> shift) >= -32768)
      edge_count[shift][1]++;
  endfunction

  function automatic int field(logic [15:0] align, int p);
    return int'(align[4*p +: 3]);
  endfunction

  function automatic void take_offsets(logic [15:0] align);
    int smallest;
    smallest = 7;
    for (int p = 0; p < 4; p++)
      if (field(align, p) < smallest)
        smallest = field(align, p);
    for (int p = 0; p < 4; p++)
      offset_m[p] = field(align, p) - smallest;
  endfunction

  function automatic void reset_model();
    locked_m = 1'b0;
    position_m = -100;
    ref_current = -1;
    pending_move_block = -1;
    ignore_until = -1000000;
    moves_m = 0;
    blocks_m = 0;
    last_diff_m = 0;
    move_scheduled_m = 1'b0;
    align_shadow_m = 16'h0;
    align_active_m = 16'h0;
    out_shift_m = 6;
    shift_held = 6;
    control_change_slot = -1;
    dm_count = 0;
    dm_total = 0;
    first_dm_slot = -1;
    for (int p = 0; p < 4; p++) begin
      offset_m[p] = 0;
      part_started[p] = 1'b0;
      part_blocks[p] = 0;
      written_m[p] = 0;
      dropped_m[p] = 0;
      updates_m[p] = 0;
      last_write_m[p] = 0;
      update_due[p] = -1;
      fe_error_m[p] = 1'b0;
      pass_m[p] = 1'b0;
      skips_m[p] = 0;
      restart_vector(p);
    end
  endfunction

  // the start vector moves on by one element with every skipped update
  function automatic void restart_vector(int p);
    for (int e = 0; e < 16; e++) begin
      vector_i[p][e] = (e == skips_m[p] % 16) ? 4096 : 0;
      vector_q[p][e] = 0;
    end
  endfunction

  function automatic logic [9:0] lfsr_next(logic [9:0] s);
    return {s[8:0], s[9] ^ s[6]};
  endfunction

  // tracker arithmetic
  function automatic longint shift_by(longint value, int amount);
    if (amount >= 0)
      return value >>> amount;
    return value <<< -amount;
  endfunction

  function automatic int top_bit(longint merged);
    for (int b = 62; b >= 0; b--)
      if (merged[b])
        return b;
    return -1;
  endfunction

  function automatic longint ones(longint value);
    return (value >= 0) ? value : ~value;
  endfunction

  // pilot correlation of the partition block that ends at the given frame, into a history slot
  function automatic void correlate_block(int p, int first_frame, int end_frame, int slot);
    logic [31:0] word;
    int sum_i;
    int sum_q;
    int x_i;
    int x_q;
    bit chip;
    for (int e = 0; e < 16; e++) begin
      sum_i = 0;
      sum_q = 0;
      for (int f = first_frame; f < end_frame; f++) begin
        word = beat_record[p][modulo(FRAME * f + e / 2, RING)];
        x_i = sign_extend8(word[16 * (e % 2) +: 8]);
        x_q = sign_extend8(word[16 * (e % 2) + 8 +: 8]);
        chip = chip_ring[p][modulo(f, FRAME_RING)];
        sum_i += chip ? -x_i : x_i;
        sum_q += chip ? -x_q : x_q;
      end
      history_i[p][slot][e] = sum_i >>> 2;
      history_q[p][slot][e] = sum_q >>> 2;
    end
  endfunction

  // one power iteration over the window, by the specification's steps; 0 when the update is skipped
  function automatic bit tracker_pass(int p, int slots, int newest);
    longint y_i [16];
    longint y_q [16];
    longint normal_i [16];
    longint normal_q [16];
    longint turned_i [16];
    longint turned_q [16];
    longint s_i;
    longint s_q;
    longint z_i;
    longint z_q;
    longint rotation_i;
    longint rotation_q;
    longint merged;
    longint h_i;
    longint h_q;
    int q_i;
    int q_q;
    int position;

    // projection and accumulation
    for (int e = 0; e < 16; e++) begin
      y_i[e] = 0;
      y_q[e] = 0;
    end
    for (int b = 0; b < slots; b++) begin
      s_i = 0;
      s_q = 0;
      for (int e = 0; e < 16; e++) begin
        h_i = history_i[p][b][e];
        h_q = history_q[p][b][e];
        s_i += h_i * vector_i[p][e] + h_q * vector_q[p][e];
        s_q += h_i * vector_q[p][e] - h_q * vector_i[p][e];
      end
      q_i = sat16(s_i >>> 18);
      q_q = sat16(s_q >>> 18);
      for (int e = 0; e < 16; e++) begin
        h_i = history_i[p][b][e];
        h_q = history_q[p][b][e];
        y_i[e] += h_i * q_i - h_q * q_q;
        y_q[e] += h_i * q_q + h_q * q_i;
      end
    end

    // normalization
    merged = 0;
    for (int e = 0; e < 16; e++)
      merged |= ones(y_i[e]) | ones(y_q[e]);
    position = top_bit(merged);
    if (position < 0)
      return 1'b0;
    for (int e = 0; e < 16; e++) begin
      normal_i[e] = shift_by(y_i[e], position - 13);
      normal_q[e] = shift_by(y_q[e], position - 13);
    end

    // combined pilot of the newest block
    z_i = 0;
    z_q = 0;
    for (int e = 0; e < 16; e++) begin
      h_i = history_i[p][newest][e];
      h_q = history_q[p][newest][e];
      z_i += normal_i[e] * h_i + normal_q[e] * h_q;
      z_q += normal_i[e] * h_q - normal_q[e] * h_i;
    end
    position = top_bit(ones(z_i) | ones(z_q));
    if (position < 0)
      return 1'b0;
    rotation_i = shift_by(z_i, position - 13);
    rotation_q = shift_by(z_q, position - 13);

    // rotation, new vector and weights
    merged = 0;
    for (int e = 0; e < 16; e++) begin
      turned_i[e] = normal_i[e] * rotation_i - normal_q[e] * rotation_q;
      turned_q[e] = normal_i[e] * rotation_q + normal_q[e] * rotation_i;
      merged |= ones(turned_i[e]) | ones(turned_q[e]);
    end
    position = top_bit(merged);
    if (position < 0)
      return 1'b0;
    for (int e = 0; e < 16; e++) begin
      vector_i[p][e] = int'(shift_by(turned_i[e], position - 13));
      vector_q[p][e] = int'(shift_by(turned_q[e], position - 13));
      shadow_i[p][e] = int'(shift_by(turned_i[e], position - 6));
      shadow_q[p][e] = clamp8(int'(-shift_by(turned_q[e], position - 6)));
    end
    return 1'b1;
  endfunction

  function automatic void start_partition_block(int p, int position);
    int index;
    int slot;
    bit update;
    update = 1'b0;
    index = part_blocks[p];

    // weights in force for this block
    if (index == 0) begin
      for (int e = 0; e < 16; e++) begin
        weight_i[p][index][e] = (e == 0) ? 127 : 0;
        weight_q[p][index][e] = 0;
      end
    end else if (!part_writeback[p][index - 1]) begin
      for (int e = 0; e < 16; e++) begin
        weight_i[p][index][e] = weight_i[p][index - 1][e];
        weight_q[p][index][e] = weight_q[p][index - 1][e];
      end
    end else begin
      for (int e = 0; e < 16; e++) begin
        weight_i[p][index][e] = shadow_i[p][e];
        weight_q[p][index][e] = shadow_q[p][e];
      end
    end

    // history write and the pass of this block
    if (part_started[p]) begin
      if (position - part_start_position[p] == BLOCK) begin
        slot = written_m[p] % 64;
        correlate_block(p, part_start_position[p] / FRAME, position / FRAME, slot);
        written_m[p]++;
        pass_m[p] = 1'b1;
        update = tracker_pass(p, (written_m[p] < 64) ? written_m[p] : 64, slot);
        if (!update) begin
          skips_m[p]++;
          restart_vector(p);
        end
      end else begin
        dropped_m[p]++;
        pass_m[p] = 1'b0;
      end
    end else begin
      part_started[p] = 1'b1;
      pass_m[p] = 1'b0;
    end
    part_start_position[p] = position;
    part_blocks[p]++;
    part_start_frame[p][index] = position / FRAME;
    part_writeback[p][index] = update;
    if (update)
      update_due[p] = position + 256 + 32 * ((written_m[p] < 64) ? written_m[p] : 64) + 15;
  endfunction

  function automatic void open_reference_block(int position);
    ref_current++;
    ref_start[ref_current] = position;
    ref_length[ref_current] = BLOCK;
    if (pending_move_block == ref_current) begin
      ref_length[ref_current] = pending_move_length;
      moves_m++;
      move_scheduled_m = 1'b0;
      pending_move_block = -1;
    end
    blocks_m++;
    align_active_m = align_shadow_m;
    take_offsets(align_active_m);
    for (int p = 0; p < 4; p++)
      ref_offset[ref_current][p] = offset_m[p];
  endfunction

  // advance the model to the new slot
  function automatic void advance_model();
    int next_start;
    if (!locked_m)
      return;
    position_m = slot - (lock_slot + FRAME);
    if (position_m < 0)
      return;

    if (position_m == 0) begin
      for (int p = 0; p < 4; p++)
        if (offset_m[p] == 0)
          start_partition_block(p, 0);
      open_reference_block(0);
    end else begin
      next_start = ref_start[ref_current] + ref_length[ref_current];
      for (int p = 0; p < 4; p++)
        if (position_m == next_start - FRAME * offset_m[p])
          start_partition_block(p, position_m);
      if (position_m == next_start)
        open_reference_block(position_m);
    end

    for (int p = 0; p < 4; p++) begin
      if (update_due[p] == position_m) begin
        updates_m[p]++;
        last_write_m[p] = position_m - part_start_position[p];
        update_due[p] = -1;
      end
      if (position_m % FRAME == 0) begin
        if (part_started[p] && position_m == part_start_position[p])
          lfsr[p] = 10'h3FF;
        else if (part_started[p])
          lfsr[p] = lfsr_next(lfsr[p]);
        chip_ring[p][modulo(position_m / FRAME, FRAME_RING)] = part_started[p] ? lfsr[p][0] : 1'b0;
      end
    end
  endfunction

  // strobe evaluation by the specification's rules
  function automatic void evaluate_strobe(int code);
    int out_position;
    int block;
    int out_phase;
    int diff;
    int steps;
    int target;
    int target_start;
    int length;
    if (!locked_m || position_m < 8 || position_m < ignore_until)
      return;
    out_position = position_m - 8;
    block = ref_current;
    if (out_position < ref_start[block])
      block--;
    out_phase = out_position - ref_start[block];
    diff = wrap_phase(out_phase - code);
    last_diff_m = diff;
    strobes_evaluated++;
    if (absolute(diff) <= STROBE_DEAD_BAND)
      return;
    if (diff >= 0)
      steps = (diff + 4) / 8;
    else
      steps = -((-diff + 4) / 8);
    target = ref_current + 1;
    target_start = ref_start[ref_current] + ref_length[ref_current];
    if (target_start < position_m + 4) begin
      target = ref_current + 2;
      target_start += BLOCK;
    end
    if (steps > 0 || BLOCK + 8 * steps >= 2400)
      length = BLOCK + 8 * steps;
    else
      length = 2 * BLOCK + 8 * steps;
    pending_move_block = target;
    pending_move_length = length;
    move_scheduled_m = 1'b1;
    ignore_until = target_start + length + 8;
  endfunction

  function automatic int demod_code();
    return modulo(position_m - 8 - demod_origin + strobe_jitter, BLOCK);
  endfunction

  // element 0 sums of a frame, split over the partitions: on the reset weights the total is 127 times the sum
  function automatic int planned_sum(int frame, int part);
    int index;
    int magnitude;
    if (totals_plan == PLAN_SWITCH) begin
      // the total's low 7 bits stay at 64 or above, so a frame rounded with 64 and shifted by 7 differs from
      // one rounded with 0
      if (part == 0)
        return 1 + modulo(frame * 37, 64);
      return -64 - modulo(frame * 23, 64);
    end
    if (modulo(frame, 4) == 3)
      return modulo(frame * 7919 + part * 104729, 401) - 200;
    index = modulo(frame + 13 * part, 28);
    magnitude = ((index % 2 == 0) ? 1 : 3) << (index / 4);
    return ((index / 2) % 2 == 0) ? magnitude : -magnitude;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int share(int sum, int p);
    int part;
    part = floor_div(sum, 4);
    return (p < sum - 4 * part) ? part + 1 : part;
  endfunction

  // all samples of a frame so that the combined I (part 0) or Q (part 1) is exactly the probe's target
  function automatic void steer_frame(int frame);
    int coefficient [128];
    int value [128];
    int order [128];
    int part;
    int index;
    int held;
    int step;
    int other;
    int j;
    int k;
    longint target;
    longint most;
    longint least;
    longint rest;
    longint left;
    bit found;
    steered_frame = frame;
    part = probe_part[frame - probe_first_frame];
    target = probe_target[frame - probe_first_frame];
    for (int p = 0; p < 4; p++) begin
      index = part_blocks[p] - 1;
      for (int e = 0; e < 16; e++) begin
        coefficient[32 * p + 2 * e] = (part == 0) ? weight_i[p][index][e] : weight_q[p][index][e];
        coefficient[32 * p + 2 * e + 1] = (part == 0) ? -weight_q[p][index][e] : weight_i[p][index][e];
      end
    end
    most = 0;
    least = 0;
    for (j = 0; j < 128; j++) begin
      most += (coefficient[j] > 0) ? 127 * coefficient[j] : -128 * coefficient[j];
      least += (coefficient[j] > 0) ? -128 * coefficient[j] : 127 * coefficient[j];
      order[j] = j;
      value[j] = 0;
    end

    // largest coefficients first
    for (j = 1; j < 128; j++) begin
      held = order[j];
      k = j;
      while (k > 0 && absolute(coefficient[order[k - 1]]) < absolute(coefficient[held])) begin
        order[k] = order[k - 1];
        k--;
      end
      order[k] = held;
    end
    if (frame == probe_first_frame)
      $display("steered %s totals reach %0d to %0d", (part == 0) ? "I" : "Q", least, most);
    rest = target;
    if (target <= most && target >= least) begin
      for (k = 0; k < 128; k++) begin
        j = order[k];
        if (coefficient[j] == 0)
          continue;
        step = int'(rest / coefficient[j]);
        value[j] = (step > 127) ? 127 : (step < -128) ? -128 : step;
        rest -= longint'(coefficient[j]) * value[j];
      end
    end

    // the remainder is below the smallest coefficients, which take it in pairs
    found = (rest == 0);
    for (int a = 127; a >= 0 && !found && target <= most && target >= least; a--) begin
      for (int b = 127; b >= 0 && !found; b--) begin
        if (a == b || coefficient[order[a]] == 0 || coefficient[order[b]] == 0)
          continue;
        for (step = -255; step <= 255 && !found; step++) begin
          if (value[order[a]] + step > 127 || value[order[a]] + step < -128)
            continue;
          left = rest - longint'(coefficient[order[a]]) * step;
          if (left % coefficient[order[b]] != 0)
            continue;
          other = int'(left / coefficient[order[b]]);
          if (value[order[b]] + other > 127 || value[order[b]] + other < -128)
            continue;
          value[order[a]] += step;
          value[order[b]] += other;
          rest = 0;
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      fail($sformatf("bench: no samples give a total of %0d in frame %0d (reach %0d to %0d)", target, frame, least,
                     most));
      for (j = 0; j < 128; j++)
        value[j] = 0;
    end

    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 8; b++)
        for (int l = 0; l < 2; l++) begin
          steered_word[p][b][16 * l +: 8] = 8'(value[32 * p + 2 * (2 * b + l)]);
          steered_word[p][b][16 * l + 8 +: 8] = 8'(value[32 * p + 2 * (2 * b + l) + 1]);
        end
  endfunction

  // stimulus for one beat of partition p at source slot s
  function automatic logic [31:0] beat_value(int p, int s);
    int rel;
    int frame;
    int beat;
    logic [31:0] word;
    bit chip;
    int sample_i;
    int sample_q;
    int turned;
    int e;
    word = $urandom;
    if (!locked_m)
      return (mode[p] == MODE_ZERO) ? 32'h0 : word;
    rel = s - (lock_slot + FRAME);
    frame = floor_div(rel, FRAME);
    beat = modulo(rel, FRAME);
    if (mode[p] == MODE_RANDOM)
      return word;
    if (mode[p] == MODE_ZERO)
      return 32'h0;
    if (frame >= probe_first_frame && frame < probe_first_frame + probe_count) begin
      if (frame != steered_frame)
        steer_frame(frame);
      return steered_word[p][beat];
    end
    if (mode[p] == MODE_TOTALS) begin
      if (beat == 0) begin
        word[7:0] = 8'(share(planned_sum(frame, 0), p));
        word[15:8] = 8'(share(planned_sum(frame, 1), p));
      end
      return word;
    end
    if (mode[p] == MODE_IMPULSE) begin
      if (random_other_elements)
        word = $urandom;
      else
        word = 32'h0;
      if (beat == 0) begin
        word[15:0] = 16'h0;
        for (int k = 0; k < 8; k++)
          if (impulse_frame[p][k] == frame) begin
            word[7:0] = impulse_i[p][7:0];
            word[15:8] = impulse_q[p][7:0];
          end
      end
      return word;
    end
    chip = (frame >= 0) ? chip_ring[p][modulo(frame, FRAME_RING)] : 1'b0;
    for (int l = 0; l < 2; l++) begin
      e = 2 * beat + l;
      sample_i = chip ? -steer_i[p][e] : steer_i[p][e];
      sample_q = chip ? -steer_q[p][e] : steer_q[p][e];
      if (odd_block_turn && modulo(floor_div(frame, BLOCK / FRAME), 2) == 1) begin
        turned = sample_i;
        sample_i = -sample_q;
        sample_q = turned;
      end
      if (noise_amp > 0) begin
        sample_i += int'($urandom_range(2 * noise_amp, 0)) - noise_amp;
        sample_q += int'($urandom_range(2 * noise_amp, 0)) - noise_amp;
      end
      word[16*l +: 8] = 8'(clamp8(sample_i));
      word[16*l+8 +: 8] = 8'(clamp8(sample_q));
    end
    if (silent_first_element && beat == 0)
      word[15:0] = 16'h0;
    return word;
  endfunction

  // drive the inputs of the new slot
  function automatic void drive_inputs();
    int source;
    int beat;
    int top_beat;
    logic valid;
    logic first;
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      valid = 1'b0;
      first = 1'b0;
      data = $urandom;
      if (random_inputs) begin
        valid = 1'($urandom);
        first = 1'($urandom);
      end else if (stream_on[p] && slot == pause_slot[p]) begin
        stream_shift[p]++;
      end else if (stream_on[p]) begin
        source = slot - stream_shift[p];
        beat = modulo(source - stream_origin, FRAME);
        valid = slot != drop_slot[p];
        if (valid_low[p] && locked_m && position_m >= 0)
          valid = 1'b0;
        first = (beat == 0);
        if (slot >= early_from[p] && slot <= early_to[p])
          first = (beat == FRAME - 2);
        if (wrong_first[p])
          first = (beat != 0);
        data = beat_value(p, source);
      end

      // lock on the first fe0_first after release
      if (p == 0 && !locked_m && !core_in_reset && (scan_mode || slot >= release_slot + 4) && valid && first) begin
        locked_m = 1'b1;
        lock_slot = slot;
        align_active_m = align_shadow_m;
        take_offsets(align_active_m);
        position_m = -FRAME;
      end

      if (locked_m && position_m >= 0)
        beat_record[p][modulo(position_m, RING)] = valid ? data : 32'h0;

      if (locked_m && part_started[p] && valid) begin
        top_beat = modulo(slot - lock_slot, FRAME);
        if (first != (top_beat == 0))
          fe_error_m[p] = 1'b1;
      end

      fe_valid[p] <= valid;
      fe_first[p] <= first;
      fe_data[p] <= data;
    end

    if (strobe_request && locked_m) begin
      strobe_request = 1'b0;
      dm_block_strobe <= 1'b1;
      dm_code_phase <= 12'(demod_code());
      evaluate_strobe(demod_code());
    end else if (random_inputs || core_in_reset) begin
      dm_block_strobe <= 1'($urandom);
      dm_code_phase <= 12'($urandom);
    end else begin
      dm_block_strobe <= 1'b0;
      dm_code_phase <= 12'($urandom);
    end
  endfunction

  // observe the outputs of the slot that ends
  function automatic void observe_outputs();
    int frame;
    int due;
    if (!checks_armed)
      return;
    if (core_in_reset || !locked_m || !rst_core_n) begin
      if (dm_valid === 1'b1)
        fail("dm_valid while the core is in reset or unlocked");
      last_dm_data = dm_data;
      return;
    end
    due = lock_slot + FRAME + 7 + 8 + FRAME * dm_count;
    if (dm_valid === 1'b1) begin
      frame = dm_count;
      if (slot - (lock_slot + FRAME + FRAME * frame + 7) > worst_latency)
        worst_latency = slot - (lock_slot + FRAME + FRAME * frame + 7);
      if (slot != due)
        fail($sformatf("dm_valid of frame %0d at slot %0d, expected %0d (latency %0d)", frame, slot, due,
                       slot - (lock_slot + FRAME + FRAME * frame + 7)));
      dm_record[modulo(frame, FRAME_RING)] = dm_data;
      dm_record_shift[modulo(frame, FRAME_RING)] = shift_held;
      dm_record_check[modulo(frame, FRAME_RING)] = dm_check_enable;
      dm_count++;
      dm_total++;
      if (first_dm_slot < 0)
        first_dm_slot = slot;
      last_dm_slot = slot;
    end else begin
      if (slot == due)
        fail($sformatf("dm_valid missing for frame %0d at slot %0d", dm_count, slot));
      if (slot > due)
        dm_count++;
      if (dm_data !== last_dm_data)
        fail("dm_data changed without dm_valid");
    end
    last_dm_data = dm_data;
  endfunction

  // dm_data loads with the out_shift of the slot before
  always @(posedge clk_core) begin
    observe_outputs();
    shift_held = out_shift_m;
    slot++;
    core_edge_time = $realtime;
    if (slot == control_change_slot)
      out_shift_m = control_change_value;
    if (!rst_core_n) begin
      if (!core_in_reset)
        reset_model();
      core_in_reset = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_slot = slot;
      reset_model();

      // with the synchronizers bypassed the edge that ends the reset already samples the stream
      if (scan_mode && fe_valid[0] && fe_first[0]) begin
        locked_m = 1'b1;
        lock_slot = slot - 1;
        align_active_m = align_shadow_m;
        take_offsets(align_active_m);
      end
    end
    advance_model();
    drive_inputs();
  end

  // ahb protocol monitor: an error response takes two cycles
  logic previous_hresp = 1'b0;
  logic previous_hreadyout = 1'b1;

  always @(posedge clk_fabric) begin
    if (checks_armed && rst_fabric_n) begin
      if (ahb_hresp && ahb_hreadyout && !(previous_hresp && !previous_hreadyout))
        fail("one-cycle ERROR response");
    end
    previous_hresp = ahb_hresp;
    previous_hreadyout = ahb_hreadyout;
  end

  // ahb master
  bit fabric_cut = 1'b0;
  int ahb_start_slot = 0;
  int ahb_end_slot = 0;
  realtime ahb_end_time = 0;

  always @(negedge rst_fabric_n) begin
    fabric_cut = 1'b1;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  end

  // one process performs every transfer, which keeps the bench small after elaboration
  bit ahb_request = 1'b0;
  bit ahb_request_now = 1'b0;
  bit ahb_request_write;
  logic [11:0] ahb_request_address;
  logic [31:0] ahb_request_data;
  logic [2:0] ahb_request_size;
  logic [31:0] ahb_reply_data;
  bit ahb_reply_error;
  bit ahb_reply_aborted;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error,
                            output bit aborted);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_data = write_data;
    ahb_request_size = size;
    ahb_request = 1'b1;
    wait (!ahb_request);
    read_data = ahb_reply_data;
    error = ahb_reply_error;
    aborted = ahb_reply_aborted;
  endtask

  initial begin
    forever begin
      wait (ahb_request);
      if (!ahb_request_now) begin
        @(posedge clk_fabric);
        #(1.0);
      end
      ahb_access_now(ahb_request_write, ahb_request_address, ahb_request_data, ahb_request_size, ahb_reply_data,
                     ahb_reply_error, ahb_reply_aborted);
      ahb_request_now = 1'b0;
      ahb_request = 1'b0;
    end
  end

  // drives the address phase at once, so it must not be called on a fabric edge
  task automatic ahb_access_now(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                input logic [2:0] size, output logic [31:0] read_data, output bit error,
                                output bit aborted);
    int waits;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    fabric_cut = 1'b0;
    waits = 0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_start_slot = slot;
    @(posedge clk_fabric);
    while (!ahb_hreadyout && !fabric_cut && waits < 2000) begin
      waits++;
      @(posedge clk_fabric);
    end
    #(1.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (!ahb_hreadyout && !fabric_cut && waits < 2000);
    ahb_end_slot = slot;
    ahb_end_time = $realtime;
    if (fabric_cut || !rst_fabric_n) begin
      aborted = 1'b1;
      return;
    end
    if (waits >= 2000) begin
      fail($sformatf("AHB transfer to 0x%03h never completed", address));
      aborted = 1'b1;
      return;
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of 0x%03h: ERROR response", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_access(1'b1, address, data, 3'd2, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("write of 0x%03h: ERROR response", address));
  endtask

  task automatic check_read_body(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h): expected 0x%08h, seen 0x%08h", what, address, expected, data));
  endtask

  function automatic logic [11:0] part_address(int p, int word);
    return 12'(256 * (p + 1) + 4 * word);
  endfunction

  task automatic write_align(input logic [15:0] value);
    ahb_write(ALIGN_ADDR, {16'h0, value});
    align_shadow_m = value;
  endtask

  task automatic write_out_shift(input int value);
    dm_check_enable = 1'b0;
    ahb_write(CONTROL_ADDR, 32'(value));
    out_shift_m = value;
    wait_slots(30);
    dm_check_enable = 1'b1;
  endtask

  // CONTROL written so that out_shift first holds the new value in the given beat. The request rises on the
  // fabric edge that ends the first data phase cycle, passes two core flops, the access takes the next core
  // cycle and out_shift loads on the edge after, the fourth core edge after the request. A start whose request
  // falls within 0.3 ns of a core edge is skipped, since the synchronizer could take either edge.
  task automatic write_control_in_beat(input int beat, input int value);
    realtime request_time;
    realtime edge_after;
    int edges;
    int change_slot;
    int change_position;
    int tries;
    repeat (8) @(posedge clk_fabric);
    tries = 0;
    do begin
      @(posedge clk_fabric);
      request_time = $realtime + 2 * FABRIC_PERIOD_NS;
      #(1.0);
      edges = int'($floor((request_time - core_edge_time) / core_period)) + 1;
      edge_after = core_edge_time + edges * core_period;
      change_slot = slot + edges + 3;
      change_position = change_slot - (lock_slot + FRAME);
      tries++;
    end while ((modulo(change_position, FRAME) != beat || edge_after - request_time < 0.3
                || request_time - (edge_after - core_period) < 0.3) && tries < 64);
    if (tries >= 64) begin
      fail($sformatf("bench: no CONTROL write start found for beat %0d", beat));
      return;
    end
    control_change_value = value;
    control_change_slot = change_slot;
    ahb_request_now = 1'b1;
    ahb_write(CONTROL_ADDR, 32'(value));
    $display("CONTROL %0d in beat %0d: out_shift changes at position %0d, frame %0d is the first with it", value,
             beat, change_position, floor_div(change_position - 7, FRAME));
  endtask

  task automatic check_tie_classes();
    for (int s = 1; s < 8; s++) begin
      $display("out_shift %0d: %0d positive and %0d negative ties checked", s, tie_count[s][0], tie_count[s][1]);
      if (tie_count[s][0] == 0 || tie_count[s][1] == 0)
        fail($sformatf("out_shift %0d: a sign of tie was never checked", s));
    end
  endtask

  // A round-up reaches saturation only where 32767.5 * 2^s lies within the largest total, and reaches back
  // from it at the negative end only where 32768 * 2^s + 1 does.
  task automatic check_edge_classes();
    for (int s = 1; s < 8; s++) begin
      $display("out_shift %0d: %0d totals rounded up into saturation, %0d rounded up out of it", s,
               edge_count[s][0], edge_count[s][1]);
      if (edge_count[s][0] == 0 && (longint'(32768) <<< s) - half_step(s) <= TOTAL_LIMIT)
        fail($sformatf("out_shift %0d: no total rounded up into saturation", s));
      if (edge_count[s][1] == 0 && (longint'(32768) <<< s) + 1 <= TOTAL_LIMIT)
        fail($sformatf("out_shift %0d: no total rounded up out of saturation", s));
    end
  endtask

  // waits in the core domain, read at the falling edge
  task automatic wait_slots(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_position(input int position);
    @(negedge clk_core);
    while (!(locked_m && position_m >= position))
      @(negedge clk_core);
  endtask

  task automatic wait_phase(input int block, input int phase);
    @(negedge clk_core);
    while (!(locked_m && ref_current >= block))
      @(negedge clk_core);
    wait_position(ref_start[block] + phase);
  endtask

  task automatic wait_lock();
    int limit;
    limit = 0;
    @(negedge clk_core);
    while (!(locked_m && position_m >= 0) && limit < 100000) begin
      limit++;
      @(negedge clk_core);
    end
    if (limit >= 100000)
      fail("the bench never saw the lock");
  endtask

  // resets
  task automatic apply_core_reset(input real length_ns);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic apply_fabric_reset(input real length_ns);
    rst_fabric_n = 1'b0;
    #(length_ns);
    rst_fabric_n = 1'b1;
  endtask

  task automatic apply_both_resets(input real length_ns);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
  endtask

  // core reset in a running stream, released so that no fe0_first falls inside the synchronizer
  task automatic core_reset_in_stream(input real length_ns);
    int cycles;
    int target_beat;
    cycles = int'($ceil(length_ns / core_period));
    target_beat = modulo(3 - cycles, FRAME);
    @(negedge clk_core);
    while (modulo(slot - stream_origin, FRAME) != target_beat)
      @(negedge clk_core);
    apply_core_reset(length_ns);
  endtask

  task automatic start_stream();
    @(negedge clk_core);
    stream_origin = slot + 1;
    for (int p = 0; p < 4; p++) begin
      stream_on[p] = 1'b1;
      stream_shift[p] = 0;
    end
  endtask

  // model of the combined output
  function automatic void partial_sum(int p, int frame, output longint sum_i, output longint sum_q);
    int index;
    logic [31:0] word;
    int x_i;
    int x_q;
    int w_i;
    int w_q;
    sum_i = 0;
    sum_q = 0;
    if (frame < 0 || !part_started[p] || part_blocks[p] == 0 || frame < part_start_frame[p][0])
      return;
    index = part_blocks[p] - 1;
    while (index > 0 && part_start_frame[p][index] > frame)
      index--;
    for (int e = 0; e < 16; e++) begin
      word = beat_record[p][modulo(FRAME * frame + e / 2, RING)];
      x_i = sign_extend8(word[16 * (e % 2) +: 8]);
      x_q = sign_extend8(word[16 * (e % 2) + 8 +: 8]);
      w_i = weight_i[p][index][e];
      w_q = weight_q[p][index][e];
      sum_i += longint'(x_i * w_i - x_q * w_q);
      sum_q += longint'(x_i * w_q + x_q * w_i);
    end
  endfunction

  function automatic int reference_block_of(int position);
    int block;
    block = ref_current;
    while (block > 0 && ref_start[block] > position)
      block--;
    return block;
  endfunction

  function automatic void check_frames_body(int first_frame, int last_frame);
    longint total_i;
    longint total_q;
    longint sum_i;
    longint sum_q;
    int block;
    int shift;
    int expected_i;
    int expected_q;
    logic [31:0] seen;
    for (int f = first_frame; f <= last_frame; f++) begin
      if (f < 0 || f >= dm_count || !dm_record_check[modulo(f, FRAME_RING)])
        continue;
      block = reference_block_of(FRAME * f);
      total_i = 0;
      total_q = 0;
      for (int p = 0; p < 4; p++) begin
        partial_sum(p, f - ref_offset[block][p], sum_i, sum_q);
        total_i += sum_i;
        total_q += sum_q;
      end
      shift = dm_record_shift[modulo(f, FRAME_RING)];
      expected_i = scale_sum(total_i, shift);
      expected_q = scale_sum(total_q, shift);
      count_rounding(total_i, shift);
      count_rounding(total_q, shift);
      seen = dm_record[modulo(f, FRAME_RING)];
      frames_checked++;
      if (seen[15:0] !== 16'(expected_i) || seen[31:16] !== 16'(expected_q))
        fail($sformatf("dm_data of frame %0d: expected I %0d Q %0d, seen I %0d Q %0d", f, expected_i, expected_q,
                       int'(signed'(seen[15:0])), int'(signed'(seen[31:16]))));
    end
  endfunction

  // weights and counters through the register port
  task automatic read_weights(input int p, output int w_i [16], output int w_q [16]);
    logic [31:0] data;
    for (int k = 0; k < 8; k++) begin
      ahb_read(part_address(p, k), data);
      w_i[2*k] = sign_extend8(data[7:0]);
      w_q[2*k] = sign_extend8(data[15:8]);
      w_i[2*k+1] = sign_extend8(data[23:16]);
      w_q[2*k+1] = sign_extend8(data[31:24]);
    end
  endtask

  task automatic check_weights_body();
    int w_i [16];
    int w_q [16];
    int index;
    for (int p = 0; p < 4; p++) begin
      if (!part_started[p])
        continue;
      index = part_blocks[p] - 1;
      read_weights(p, w_i, w_q);
      if (part_blocks[p] - 1 != index) begin
        fail("weight read straddled a partition block start");
        continue;
      end
      for (int e = 0; e < 16; e++)
        if (weight_i[p][index][e] != w_i[e] || weight_q[p][index][e] != w_q[e])
          fail($sformatf("partition %0d block %0d element %0d: weight (%0d, %0d), expected (%0d, %0d)", p, index, e,
                         w_i[e], w_q[e], weight_i[p][index][e], weight_q[p][index][e]));
    end
  endtask

  task automatic check_partition_counters(input int p);
    logic [31:0] data;
    ahb_read(part_address(p, WRITTEN_WORD), data);
    expect_equal($sformatf("partition %0d WRITTEN", p), data, written_m[p]);
    ahb_read(part_address(p, DROPPED_WORD), data);
    expect_equal($sformatf("partition %0d DROPPED", p), data, dropped_m[p]);
    ahb_read(part_address(p, UPDATES_WORD), data);
    expect_equal($sformatf("partition %0d UPDATES", p), data, updates_m[p]);
    ahb_read(part_address(p, LAST_WRITE_WORD), data);
    expect_equal($sformatf("partition %0d LAST_WRITE", p), data, last_write_m[p]);
  endtask

  task automatic check_top_counters();
    logic [31:0] data;
    ahb_read(MOVES_ADDR, data);
    expect_equal("MOVES", data, moves_m);
    ahb_read(BLOCKS_ADDR, data);
    expect_equal("BLOCKS", data, blocks_m);
    ahb_read(ALIGN_ACTIVE_ADDR, data);
    expect_equal("ALIGN_ACTIVE", data, align_active_m);
    ahb_read(STATUS_ADDR, data);
    expect_equal("STATUS locked", data[0], 1);
  endtask

  task automatic check_last_diff();
    logic [31:0] data;
    ahb_read(LAST_DIFF_ADDR, data);
    expect_equal("LAST_DIFF", int'(signed'(data[12:0])), last_diff_m);
    expect_equal("LAST_DIFF upper bits", data[31:13], 0);
  endtask

  task automatic check_fe_errors_body();
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      ahb_read(part_address(p, PART_STATUS_WORD), data);
      expect_equal($sformatf("partition %0d STATUS fe_first_error", p), data[0], fe_error_m[p]);
      expect_equal($sformatf("partition %0d STATUS started", p), data[1], part_started[p]);
    end
  endtask

  task automatic clear_fe_error(input int p);
    ahb_write(part_address(p, PART_STATUS_WORD), 32'h1);
    fe_error_m[p] = 1'b0;
  endtask

  // steering and stimulus set-up
  function automatic void set_steering(input int p, input real amplitude, input real phase_step, input real phase_offset,
                              input real taper);
    real angle;
    real magnitude;
    for (int e = 0; e < 16; e++) begin
      angle = phase_offset + phase_step * e;
      magnitude = amplitude * (1.0 + taper * e);
      steer_i[p][e] = int'($floor(magnitude * $cos(angle) + 0.5));
      steer_q[p][e] = int'($floor(magnitude * $sin(angle) + 0.5));
    end
  endfunction

  // direction check of the read weights against conj(steering)
  task automatic check_direction_body(input int p, input real minimum, input string what);
    int w_i [16];
    int w_q [16];
    real dot_i;
    real dot_q;
    real weight_norm;
    real steer_norm;
    real match;
    real angle;
    longint pilot_i;
    longint pilot_q;
    read_weights(p, w_i, w_q);
    dot_i = 0.0;
    dot_q = 0.0;
    weight_norm = 0.0;
    steer_norm = 0.0;
    for (int e = 0; e < 16; e++) begin
      dot_i += w_i[e] * steer_i[p][e] - w_q[e] * steer_q[p][e];
      dot_q += w_i[e] * steer_q[p][e] + w_q[e] * steer_i[p][e];
      weight_norm += w_i[e] * w_i[e] + w_q[e] * w_q[e];
      steer_norm += steer_i[p][e] * steer_i[p][e] + steer_q[p][e] * steer_q[p][e];
    end
    match = (weight_norm > 0.0) ? $sqrt(dot_i * dot_i + dot_q * dot_q) / $sqrt(weight_norm * steer_norm) : 0.0;
    angle = $atan2(dot_q, dot_i) * 180.0 / 3.14159265;
    $display("partition %0d %s: match %0.4f, combined pilot angle %0.1f deg, w0 (%0d, %0d)", p, what, match, angle,
             w_i[0], w_q[0]);
    if (match < minimum)
      fail($sformatf("partition %0d %s: weights match conj(steering) only %0.3f", p, what, match));
    if (angle > 10.0 || angle < -10.0)
      fail($sformatf("partition %0d %s: combined pilot not real positive (%0.1f deg)", p, what, angle));
  endtask

  // coherence of the four partial sums over a range of frames
  task automatic check_coherence_body(input int first_frame, input int last_frame, input real minimum_ratio);
    longint sum_i;
    longint sum_q;
    longint total_i;
    longint total_q;
    real magnitude_sum;
    real combined;
    real ratio;
    int block;
    int counted;
    ratio = 0.0;
    counted = 0;
    for (int f = first_frame; f <= last_frame; f++) begin
      block = reference_block_of(FRAME * f);
      total_i = 0;
      total_q = 0;
      magnitude_sum = 0.0;
      for (int p = 0; p < 4; p++) begin
        partial_sum(p, f - ref_offset[block][p], sum_i, sum_q);
        total_i += sum_i;
        total_q += sum_q;
        magnitude_sum += $sqrt(real'(sum_i) * real'(sum_i) + real'(sum_q) * real'(sum_q));
      end
      combined = $sqrt(real'(total_i) * real'(total_i) + real'(total_q) * real'(total_q));
      if (magnitude_sum > 0.0) begin
        ratio += 4.0 * combined / magnitude_sum;
        counted++;
      end
    end
    if (counted == 0) begin
      fail("coherence: no frame with a combined sample");
      return;
    end
    ratio = ratio / counted;
    $display("combined amplitude %0.3f times the mean partition over %0d frames", ratio, counted);
    if (ratio < minimum_ratio)
      fail($sformatf("partial sums do not add coherently: ratio %0.3f", ratio));
  endtask


  // checks run in one process, so that each call site stays small
  localparam int CHECK_FRAMES = 0;
  localparam int CHECK_WEIGHTS = 1;
  localparam int FE_ERRORS = 2;
  localparam int READ = 3;
  localparam int DIRECTION = 4;
  localparam int COHERENCE = 5;
  localparam int SETTLE = 6;

  bit check_request = 1'b0;
  int check_kind;
  int check_first;
  int check_last;
  logic [31:0] check_expected;
  real check_minimum;
  string check_text;

  task automatic run_check(input int kind, input int first, input int last, input logic [31:0] expected,
                           input real minimum, input string text);
    wait (!check_request);
    check_kind = kind;
    check_first = first;
    check_last = last;
    check_expected = expected;
    check_minimum = minimum;
    check_text = text;
    check_request = 1'b1;
    wait (!check_request);
  endtask

  initial begin
    forever begin
      wait (check_request);
      case (check_kind)
        CHECK_FRAMES: check_frames_body(check_first, check_last);
        CHECK_WEIGHTS: check_weights_body();
        FE_ERRORS: check_fe_errors_body();
        READ: check_read_body(12'(check_first), check_expected, check_text);
        DIRECTION: check_direction_body(check_first, check_minimum, check_text);
        COHERENCE: check_coherence_body(check_first, check_last, check_minimum);
        SETTLE: settle_core_registers_body();
        default: fail("unknown check");
      endcase
      check_request = 1'b0;
    end
  end

  task automatic check_frames(input int first_frame, input int last_frame);
    run_check(CHECK_FRAMES, first_frame, last_frame, 32'h0, 0.0, "");
  endtask

  task automatic check_weights();
    run_check(CHECK_WEIGHTS, 0, 0, 32'h0, 0.0, "");
  endtask

  task automatic check_fe_errors();
    run_check(FE_ERRORS, 0, 0, 32'h0, 0.0, "");
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    run_check(READ, int'(address), 0, expected, 0.0, what);
  endtask

  task automatic check_direction(input int p, input real minimum, input string what);
    run_check(DIRECTION, p, 0, 32'h0, minimum, what);
  endtask

  task automatic check_coherence(input int first_frame, input int last_frame, input real minimum_ratio);
    run_check(COHERENCE, first_frame, last_frame, 32'h0, minimum_ratio, "");
  endtask

  task automatic settle_core_registers();
    run_check(SETTLE, 0, 0, 32'h0, 0.0, "");
  endtask

  // one block of steady traffic
  int frames_done = 0;

  task automatic steady_block_body(input int block, input bit strobe, input int strobe_phase);
    int counter_phase;
    int most_written;
    wait_phase(block, 300);
    check_weights();
    if (strobe) begin
      wait_phase(block, strobe_phase);
      strobe_request = 1'b1;
      wait_slots(2);
    end
    most_written = 0;
    for (int p = 0; p < 4; p++)
      if (written_m[p] > most_written)
        most_written = written_m[p];
    counter_phase = 256 + 32 * ((most_written < 64) ? most_written : 64) + 15 + 24;
    if (counter_phase < strobe_phase + 40)
      counter_phase = strobe_phase + 40;
    wait_phase(block, counter_phase);
    for (int p = 0; p < 4; p++)
      check_partition_counters(p);
    check_top_counters();
    check_last_diff();
    check_frames(frames_done, dm_count - 1);
    frames_done = dm_count;
  endtask

  bit block_request = 1'b0;
  int block_request_index;
  bit block_request_strobe;
  int block_request_phase;

  task automatic steady_block(input int block, input bit strobe, input int strobe_phase);
    block_request_index = block;
    block_request_strobe = strobe;
    block_request_phase = strobe_phase;
    block_request = 1'b1;
    wait (!block_request);
  endtask

  initial begin
    forever begin
      wait (block_request);
      steady_block_body(block_request_index, block_request_strobe, block_request_phase);
      block_request = 1'b0;
    end
  end

  // the resets start high so that they fall once: flops on gated clocks only see the falling edge
  task automatic power_up();
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    #(40.0);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(100.0);
    checks_armed = 1'b1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    repeat (10) @(posedge clk_fabric);
  endtask

  task automatic stop_stream();
    @(negedge clk_core);
    for (int p = 0; p < 4; p++)
      stream_on[p] = 1'b0;
  endtask

  task automatic new_epoch();
    frames_done = 0;
  endtask

  function automatic void pilot_all(input real amplitude, input real phase_step, input int noise);
    for (int p = 0; p < 4; p++) begin
      mode[p] = MODE_PILOT;
      set_steering(p, amplitude, phase_step, 0.4 * p, 0.0);
    end
    noise_amp = noise;
  endfunction

  function automatic void random_all();
    for (int p = 0; p < 4; p++)
      mode[p] = MODE_RANDOM;
  endfunction

  task automatic report_figures();
    real msps;
    msps = 0.0;
    if (dm_total > 1 && last_dm_slot > first_dm_slot)
      msps = real'(dm_total - 1) * 1000.0 / (real'(last_dm_slot - first_dm_slot) * core_period);
    $display("FIGURE combined_msps %0.3f", msps);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (msps < 17.0 * 7.352 / core_period - 0.01)
      fail($sformatf("combined rate %0.3f Msps below one sample per frame", msps));
    if (worst_latency != 8)
      fail($sformatf("worst latency %0d cycles, the specification gives 8", worst_latency));
  endtask

  // sustained streaming on all four ports with weight updates
  task automatic test_workload();
    int blocks;
    blocks = (blocks_arg > 0) ? blocks_arg : 5;
    pilot_all(50.0, 0.7, 60);
    power_up();
    start_stream();
    wait_lock();
    for (int b = 0; b < blocks; b++)
      steady_block(b, 1'b1, 1200);
    wait_phase(blocks, 300);
    check_weights();
    check_frames(frames_done, dm_count - 1);
    for (int p = 0; p < 4; p++)
      check_direction(p, 0.95, "workload");
    report_figures();
  endtask

  // latency and alignment with impulses, reset weights
  task automatic test_latency();
    logic [15:0] settings [4];
    int true_frames [8];
    settings[0] = 16'h0000;
    settings[1] = 16'h4321;
    settings[2] = 16'h7777;
    settings[3] = 16'h5232;
    true_frames = '{20, 45, 300, 511, 600, 700, 900, 1000};
    power_up();
    for (int s = 0; s < 4; s++) begin
      stop_stream();
      apply_core_reset(100.0);
      repeat (6) @(posedge clk_fabric);
      write_align(settings[s]);
      take_offsets(settings[s]);
      for (int p = 0; p < 4; p++) begin
        mode[p] = MODE_IMPULSE;
        impulse_i[p] = 10 << p;
        impulse_q[p] = (p % 2 == 0) ? -(3 + 4 * p) : (3 + 4 * p);
        for (int k = 0; k < 8; k++)
          impulse_frame[p][k] = true_frames[k] + p * (k % 2) - offset_m[p];
      end
      random_other_elements = 1'b1;
      new_epoch();
      start_stream();
      wait_lock();
      wait_position(FRAME * 1030);
      check_frames(0, 1023);
      check_read(ALIGN_ACTIVE_ADDR, {16'h0, settings[s]}, "ALIGN_ACTIVE");
      $display("settings %04h: worst latency %0d cycles, %0d frames checked", settings[s], worst_latency,
               frames_checked);
    end
    report_figures();
  endtask

  // each reset alone and together, in traffic and at minimum length
  task automatic first_access_after(input bit write, input logic [11:0] address, input logic [31:0] value,
                                    output bit error, output logic [31:0] data);
    bit aborted;
    // the fabric reset ends when its synchronizer releases, two edges after the port
    repeat (2) @(posedge clk_fabric);
    #(0.1);
    ahb_request_now = 1'b1;
    ahb_access(write, address, value, 3'd2, data, error, aborted);
    if (aborted)
      fail("first access after reset aborted");
  endtask

  task automatic settle_core_registers_body();
    logic [31:0] data;
    bit error;
    bit aborted;
    int tries;
    tries = 0;
    do begin
      repeat (3) @(posedge clk_fabric);
      ahb_access(1'b0, ID_ADDR, 32'h0, 3'd2, data, error, aborted);
      tries++;
    end while (error && tries < 20);
    if (error)
      fail("ERROR responses go on after the core reset ended");
    else if (data !== CORE_ID)
      fail($sformatf("ID after reset: 0x%08h", data));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit aborted;
    random_all();
    power_up();
    start_stream();
    wait_lock();
    write_out_shift(5);
    wait_position(FRAME * 200);
    check_frames(0, dm_count - 1);

    // core reset alone in traffic
    fork
      core_reset_in_stream(300.0);
      begin
        #(100.0);
        @(posedge clk_fabric);
        ahb_access(1'b1, CONTROL_ADDR, 32'h3, 3'd2, data, error, aborted);
        if (!error)
          fail("write while the core is in reset: OKAY, expected ERROR");
        ahb_access(1'b0, ID_ADDR, 32'h0, 3'd2, data, error, aborted);
        if (!error)
          fail("read while the core is in reset: OKAY, expected ERROR");
      end
    join
    first_access_after(1'b0, CONTROL_ADDR, 32'h0, error, data);
    if (!error && data !== 32'h6)
      fail($sformatf("first read after the core reset: OKAY with 0x%08h, expected 6 or ERROR", data));
    settle_core_registers();
    new_epoch();
    wait_lock();
    check_read(CONTROL_ADDR, 32'h6, "CONTROL after core reset");
    check_read(ALIGN_ADDR, 32'h0, "ALIGN after core reset");
    check_read(MOVES_ADDR, 32'h0, "MOVES after core reset");
    check_read(LAST_DIFF_ADDR, 32'h0, "LAST_DIFF after core reset");
    wait_position(FRAME * 300);
    check_frames(0, dm_count - 1);
    for (int p = 0; p < 4; p++)
      check_partition_counters(p);

    // fabric reset alone in traffic, cutting a write
    write_out_shift(5);
    dm_check_enable = 1'b0;
    fork
      begin
        @(posedge clk_fabric);
        ahb_access(1'b1, CONTROL_ADDR, 32'h4, 3'd2, data, error, aborted);
      end
      begin
        @(posedge clk_fabric);
        #(12.0);
        apply_fabric_reset(300.0);
      end
    join
    first_access_after(1'b1, CONTROL_ADDR, 32'h3, error, data);
    ahb_read(CONTROL_ADDR, data);
    if (!error && data !== 32'h3)
      fail($sformatf("first write after the fabric reset: OKAY but CONTROL reads %0d", data));
    if (error && data !== 32'h4 && data !== 32'h5)
      fail($sformatf("CONTROL after a cut write: %0d, expected 5 or 4", data));
    out_shift_m = int'(data[2:0]);
    wait_slots(20);
    dm_check_enable = 1'b1;
    wait_position(FRAME * 900);
    check_frames(0, dm_count - 1);

    // minimum length, core alone
    write_out_shift(2);
    core_reset_in_stream(real'(MIN_RESET_NS));
    first_access_after(1'b0, CONTROL_ADDR, 32'h0, error, data);
    if (!error && data !== 32'h6)
      fail($sformatf("first read after a minimum core reset: 0x%08h", data));
    settle_core_registers();
    check_read(CONTROL_ADDR, 32'h6, "CONTROL after a minimum core reset");
    new_epoch();
    wait_lock();
    wait_position(FRAME * 200);
    check_frames(0, dm_count - 1);

    // minimum length, fabric alone
    write_out_shift(2);
    @(posedge clk_fabric);
    #(3.0);
    apply_fabric_reset(real'(MIN_RESET_NS));
    first_access_after(1'b0, CONTROL_ADDR, 32'h0, error, data);
    if (!error && data !== 32'h2)
      fail($sformatf("first read after a minimum fabric reset: 0x%08h, expected 2", data));
    check_read(CONTROL_ADDR, 32'h2, "CONTROL kept through a fabric reset");
    wait_position(FRAME * 500);
    check_frames(0, dm_count - 1);

    // minimum length, both together
    begin
      int cycles;
      cycles = int'($ceil(real'(MIN_RESET_NS) / core_period));
      @(negedge clk_core);
      while (modulo(slot - stream_origin, FRAME) != modulo(3 - cycles, FRAME))
        @(negedge clk_core);
      apply_both_resets(real'(MIN_RESET_NS));
    end
    first_access_after(1'b0, ID_ADDR, 32'h0, error, data);
    if (!error && data !== CORE_ID)
      fail($sformatf("first read after both resets: 0x%08h", data));
    #(100.0);
    check_read(ID_ADDR, CORE_ID, "first transfer after both resets");
    check_read(CONTROL_ADDR, 32'h6, "CONTROL after both resets");
    new_epoch();
    wait_lock();
    wait_position(FRAME * 200);
    check_frames(0, dm_count - 1);
    check_fe_errors();

    // read data cleared by a fabric reset, and a write in the cycle of the second edge ignored
    check_read(ID_ADDR, CORE_ID, "ID before a fabric reset");
    @(posedge clk_fabric);
    #(3.0);
    rst_fabric_n = 1'b0;
    #(1.0);
    if (ahb_hrdata !== 32'h0)
      fail($sformatf("ahb_hrdata in a fabric reset: 0x%08h", ahb_hrdata));
    #(real'(MIN_RESET_NS) - 1.0);
    rst_fabric_n = 1'b1;
    @(posedge clk_fabric);
    #(1.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = CONTROL_ADDR;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge clk_fabric);
    #(1.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    repeat (6) begin
      if (ahb_hrdata !== 32'h0)
        fail($sformatf("ahb_hrdata after a fabric reset, before any transfer: 0x%08h", ahb_hrdata));
      @(posedge clk_fabric);
      #(1.0);
    end
    check_read(CONTROL_ADDR, 32'h6, "CONTROL after a write in the second cycle of the release");

    // alignment line cleared by a core reset, with offsets in force from the relock
    stop_stream();
    core_reset_in_stream(real'(MIN_RESET_NS));
    settle_core_registers();
    new_epoch();
    write_align(16'h0700);
    start_stream();
    wait_lock();
    wait_position(FRAME * 100);
    check_frames(0, dm_count - 1);

    // scan mode: a fabric reset ends as its port rises, so a write in the first fabric cycle counts
    scan_mode = 1'b1;
    @(posedge clk_fabric);
    #(3.0);
    apply_fabric_reset(real'(MIN_RESET_NS));
    #(0.5);
    ahb_request_now = 1'b1;
    ahb_access(1'b1, CONTROL_ADDR, 32'h3, 3'd2, data, error, aborted);
    if (error || aborted)
      fail("scan mode: write in the first fabric cycle after a fabric reset refused");
    check_read(CONTROL_ADDR, 32'h3, "CONTROL written in the first fabric cycle after a fabric reset in scan mode");

    // scan mode: a core reset ends as its port rises, so the lock takes the fe0_first of that edge
    @(negedge clk_core);
    while (modulo(slot - stream_origin, FRAME) != 0)
      @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (FRAME) @(negedge clk_core);
    #(0.5);
    rst_core_n = 1'b1;
    settle_core_registers();
    new_epoch();
    wait_lock();
    expect_equal("scan mode: lock cycle after the core reset", lock_slot, release_slot - 1);
    wait_position(FRAME * 100);
    check_frames(0, dm_count - 1);
    scan_mode = 1'b0;
  endtask

  // resets of either domain in every core cycle of a transfer
  task automatic test_reset_transfer();
    logic [31:0] data;
    logic [31:0] align_value;
    logic [31:0] expected_align;
    bit error;
    bit aborted;
    int span;
    real offsets [4];
    real assert_time;
    offsets = '{0.25, 1.9, 3.7, 5.5};
    power_up();

    // length of a transfer in core cycles
    @(posedge clk_fabric);
    ahb_access(1'b1, CONTROL_ADDR, 32'h1, 3'd2, data, error, aborted);
    span = ahb_end_slot - ahb_start_slot + 2;
    $display("a write takes %0d core cycles", span - 2);
    ahb_write(CONTROL_ADDR, 32'h6);

    // core reset
    for (int o = 0; o < 4; o++) begin
      for (int j = 0; j <= span; j++) begin
        for (int kind = 0; kind < 2; kind++) begin
          @(posedge clk_fabric);
          fork
            ahb_access(kind == 0, (kind == 0) ? CONTROL_ADDR : ID_ADDR, 32'(1 + (j % 5)), 3'd2, data, error,
                       aborted);
            begin
              @(posedge clk_fabric);
              #(1.0 + offsets[o] + j * core_period);
              assert_time = $realtime;
              apply_core_reset(real'(MIN_RESET_NS));
            end
          join
          if (aborted)
            fail("transfer aborted without a fabric reset");
          if (!error && ahb_end_time > assert_time + 50.0)
            fail($sformatf("offset %0.1f cycle %0d: OKAY %0.1f ns after the core reset", offsets[o], j,
                           ahb_end_time - assert_time));
          if (kind == 1 && !error && data !== CORE_ID)
            fail($sformatf("offset %0.1f cycle %0d: read of ID OKAY with 0x%08h, %0.1f ns after the core reset",
                           offsets[o], j, data, ahb_end_time - assert_time));
          settle_core_registers();
          wait_slots(4);
          check_read(CONTROL_ADDR, 32'h6, $sformatf("CONTROL after core reset at cycle %0d", j));
          check_read(ALIGN_ADDR, 32'h0, $sformatf("ALIGN after core reset at cycle %0d", j));
        end
      end
    end

    // core reset falling one to two fabric cycles before the address phase, so that the fabric half
    // sees it in the data phase
    for (int step = 0; step < 12; step++) begin
      @(posedge clk_fabric);
      fork
        ahb_access(1'b1, CONTROL_ADDR, 32'h2, 3'd2, data, error, aborted);
        begin
          #(0.5 + step * 1.25);
          apply_core_reset(real'(MIN_RESET_NS));
        end
      join
      if (aborted || !error)
        fail($sformatf("write after a core reset %0.2f ns before its address phase: no ERROR response",
                       19.5 - step * 1.25));
      settle_core_registers();
      wait_slots(4);
      check_read(CONTROL_ADDR, 32'h6, "CONTROL after a core reset before the write");
    end

    // fabric reset
    expected_align = 32'h0;
    for (int o = 0; o < 4; o++) begin
      for (int j = 0; j <= span; j++) begin
        align_value = 32'(((o * 40 + j * 3 + 1) * 32'h1357) & 32'h7777);
        @(posedge clk_fabric);
        fork
          ahb_access(1'b1, ALIGN_ADDR, align_value, 3'd2, data, error, aborted);
          begin
            @(posedge clk_fabric);
            #(1.0 + offsets[o] + j * core_period);
            apply_fabric_reset(real'(MIN_RESET_NS));
          end
        join
        repeat (3) @(posedge clk_fabric);
        ahb_read(ALIGN_ADDR, data);
        if (data !== expected_align && data !== align_value)
          fail($sformatf("offset %0.1f cycle %0d: ALIGN 0x%04h, expected old 0x%04h or new 0x%04h", offsets[o], j,
                         data, expected_align, align_value));
        check_read(CONTROL_ADDR, 32'h6, "CONTROL untouched by a cut ALIGN write");
        expected_align = data;
        align_value = ~align_value & 32'h7777;
        ahb_write(ALIGN_ADDR, align_value);
        check_read(ALIGN_ADDR, align_value, "ALIGN written after a fabric reset");
        expected_align = align_value;
      end
    end
  endtask

  // random start state
  task automatic test_random_start();
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    random_inputs = 1'b1;
    for (int p = 0; p < 4; p++)
      mode[p] = MODE_RANDOM;
    repeat (40) begin
      @(posedge clk_fabric);
      #(1.0);
      ahb_hsel = 1'($urandom);
      ahb_htrans = 2'($urandom);
      ahb_haddr = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
      ahb_hwdata = $urandom;
    end
    @(negedge clk_core);
    #(1.3);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    checks_armed = 1'b1;
    random_inputs = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    #(real'(MIN_RESET_NS));
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    #(100.0);
    check_read(ID_ADDR, CORE_ID, "ID");
    check_read(CONTROL_ADDR, 32'h6, "CONTROL");
    check_read(ALIGN_ADDR, 32'h0, "ALIGN");
    check_read(ALIGN_ACTIVE_ADDR, 32'h0, "ALIGN_ACTIVE");
    check_read(STATUS_ADDR, 32'h0, "STATUS");
    check_read(MOVES_ADDR, 32'h0, "MOVES");
    check_read(LAST_DIFF_ADDR, 32'h0, "LAST_DIFF");
    check_read(BLOCKS_ADDR, 32'h0, "BLOCKS");
    for (int p = 0; p < 4; p++) begin
      check_read(part_address(p, 0), 32'h7F, "WEIGHT0");
      for (int k = 1; k < 13; k++)
        check_read(part_address(p, k), 32'h0, $sformatf("partition %0d word %0d", p, k));
    end
    random_all();
    start_stream();
    wait_lock();
    wait_position(FRAME * 1030);
    check_frames(0, 1023);
    check_fe_errors();
    report_figures();
  endtask

  // one timeline for all partitions
  task automatic timeline_events();
    int base;
    base = lock_slot + FRAME;
    early_from[1] = base + FRAME * 900;
    early_to[1] = base + FRAME * 904 - 1;
    drop_slot[1] = base + FRAME * 950;
    pause_slot[1] = base + FRAME * 1000 + 3;
    wait_position(FRAME * 906);
    check_fe_errors();
    clear_fe_error(1);
    check_fe_errors();
    wait_position(FRAME * 960);
    check_fe_errors();
    wait_position(FRAME * 1026);
    check_frames(0, 1023);
    check_fe_errors();
    early_from[1] = -1;
    early_to[1] = -1;
    drop_slot[1] = -1;
    pause_slot[1] = -1;
  endtask

  task automatic test_timeline();
    random_all();
    power_up();
    start_stream();
    wait_lock();
    timeline_events();
    fork
      core_reset_in_stream(200.0);
      begin
        wait (!rst_core_n);
        stream_shift[1] = 0;
      end
    join
    settle_core_registers();
    new_epoch();
    wait_lock();
    timeline_events();
  endtask

  // strobes within one frame never move a block
  task automatic test_strobes();
    int blocks;
    blocks = (blocks_arg > 0) ? blocks_arg : 70;
    pilot_all(60.0, 1.1, 20);
    power_up();
    start_stream();
    wait_lock();
    for (int b = 0; b < blocks; b++) begin
      strobe_jitter = b % 2;
      steady_block(b, 1'b1, 1000);
    end
    for (int p = 0; p < 4; p++) begin
      expect_equal($sformatf("partition %0d blocks written", p), written_m[p], blocks - 1);
      expect_equal($sformatf("partition %0d updates", p), updates_m[p], blocks - 1);
    end
    expect_equal("moves", moves_m, 0);

    // An error of 27 cycles read as 28 is moved by 4 frames. The residual of -5 cycles then reads
    // -4, -5 and -6 in turn and must never move the blocks back.
    demod_origin = 27;
    for (int b = blocks; b < blocks + 12; b++) begin
      strobe_jitter = modulo(b - blocks, 3) - 1;
      steady_block(b, 1'b1, 1000);
      expect_single_move(blocks, b, (b < blocks + 2) ? 28 : -5 - strobe_jitter);
    end
  endtask

  // A constant error strobed in every block from the first one on is moved once, on the next
  // reference block, which alone is dropped. The counts of the first block are the base.
  int base_moves = 0;
  int base_written [4];
  int base_dropped [4];

  task automatic expect_single_move(input int first, input int block, input int expected_diff);
    int since;
    since = block - first;
    if (since == 0) begin
      base_moves = moves_m;
      for (int p = 0; p < 4; p++) begin
        base_written[p] = written_m[p];
        base_dropped[p] = dropped_m[p];
      end
    end
    expect_equal($sformatf("MOVES %0d blocks after the first strobe of a constant error", since), moves_m,
                 base_moves + ((since > 0) ? 1 : 0));
    expect_equal($sformatf("LAST_DIFF %0d blocks after the first strobe of a constant error", since), last_diff_m,
                 expected_diff);
    for (int p = 0; p < 4; p++) begin
      expect_equal($sformatf("partition %0d WRITTEN %0d blocks after the first strobe", p, since), written_m[p],
                   base_written[p] + since - ((since > 1) ? 1 : 0));
      expect_equal($sformatf("partition %0d DROPPED %0d blocks after the first strobe", p, since), dropped_m[p],
                   base_dropped[p] + ((since > 1) ? 1 : 0));
    end
  endtask

  // moves of the block timeline and alignment changes
  task automatic move_and_settle(input int block, input int origin);
    demod_origin = origin;
    steady_block(block, 1'b1, 1000);
    steady_block(block + 1, 1'b0, 1000);
    steady_block(block + 2, 1'b1, 1000);
  endtask

  task automatic test_moves();
    logic [31:0] data;
    int moves_before;
    int residual;
    int block;
    int write_start;
    pilot_all(60.0, 0.5, 10);
    power_up();
    start_stream();
    wait_lock();
    steady_block(0, 1'b1, 1000);
    steady_block(1, 1'b1, 1000);

    // one move of 25 frames
    demod_origin = -200;
    wait_phase(2, 300);
    check_weights();
    wait_phase(2, 1000);
    strobe_request = 1'b1;
    wait_slots(3);
    ahb_read(STATUS_ADDR, data);
    expect_equal("STATUS move scheduled", data[1], 1);
    steady_block(3, 1'b0, 1000);
    steady_block(4, 1'b1, 1000);
    expect_equal("moves after 25 frames", moves_m, 1);
    expect_equal("length of the moved block", ref_length[3], BLOCK - 200);
    block = 5;

    // one frame and one cycle: corrected to one cycle
    move_and_settle(block, -209);
    expect_equal("residual after one frame and one cycle", last_diff_m, -1);
    block += 3;

    // two strobes one block apart for one error
    moves_before = moves_m;
    demod_origin = -249;
    steady_block(block, 1'b1, 1000);
    steady_block(block + 1, 1'b1, 1000);
    steady_block(block + 2, 1'b1, 1000);
    expect_equal("moves for one error strobed twice", moves_m, moves_before + 1);
    block += 3;

    // 200 frames back: shortened, 250 frames back: lengthened, 400 frames forward
    move_and_settle(block, demod_origin - 1600);
    block += 3;
    move_and_settle(block, demod_origin - 2000);
    block += 3;
    move_and_settle(block, demod_origin + 3200);
    block += 3;

    // alignment change landing at phase 4080
    wait_phase(block, 300);
    check_weights();
    write_start = 4080 - (ahb_end_slot - ahb_start_slot) - 8;
    wait_phase(block, write_start);
    write_align(16'h0300);
    if (ahb_end_slot >= lock_slot + FRAME + ref_start[block] + ref_length[block])
      fail("bench: ALIGN write did not complete before the block start");
    $display("ALIGN write ended at block phase %0d", ahb_end_slot - (lock_slot + FRAME + ref_start[block]));
    steady_block(block + 1, 1'b0, 1000);
    steady_block(block + 2, 1'b0, 1000);
    steady_block(block + 3, 1'b0, 1000);
    block += 4;

    // alignment change at phase 3
    wait_phase(block, 3);
    write_align(16'h0000);
    check_read(ALIGN_ACTIVE_ADDR, 32'h0300, "ALIGN_ACTIVE in the block of the write");
    steady_block(block, 1'b0, 1000);
    steady_block(block + 1, 1'b0, 1000);
    steady_block(block + 2, 1'b1, 1000);
    steady_block(block + 3, 1'b1, 1000);
    block += 4;

    // one frame early, strobed five to two cycles before a reference block start
    residual = last_diff_m;
    for (int lead = 5; lead >= 2; lead--) begin
      demod_origin -= FRAME;
      wait_phase(block, 300);
      check_weights();
      wait_phase(block, ref_length[block] - lead - 1);
      strobe_request = 1'b1;
      wait_slots(2);
      steady_block(block + 1, 1'b0, 1000);
      steady_block(block + 2, 1'b0, 1000);
      block += 3;
    end
    steady_block(block, 1'b1, 1000);
    expect_equal("residual after the strobes before a block start", last_diff_m, residual);

    // After a core reset a constant error of -20 cycles is moved by -3 frames, and the residual of
    // +4 cycles must stay.
    stop_stream();
    apply_core_reset(100.0);
    settle_core_registers();
    demod_origin = -20;
    new_epoch();
    start_stream();
    wait_lock();
    for (int b = 0; b < 12; b++) begin
      steady_block(b, 1'b1, 1000);
      expect_single_move(0, b, (b < 2) ? -20 : 4);
    end
    expect_equal("length of the block moved by -3 frames", ref_length[1], BLOCK - 24);

    // edges of the dead band: an error of 7 cycles either way is moved, one of 6 is not
    moves_before = moves_m;
    move_and_settle(12, demod_origin + 7 - last_diff_m);
    expect_equal("residual after an error of 7 cycles", last_diff_m, -1);
    move_and_settle(15, demod_origin - 7 - last_diff_m);
    expect_equal("residual after an error of -7 cycles", last_diff_m, 1);
    demod_origin += 6 - last_diff_m;
    steady_block(18, 1'b1, 1000);
    steady_block(19, 1'b1, 1000);
    expect_equal("LAST_DIFF of an error of 6 cycles", last_diff_m, 6);
    expect_equal("moves for errors of 7, -7 and 6 cycles", moves_m, moves_before + 2);
  endtask

  // beam forming from the pilot
  task automatic converge_and_check(input int blocks, input string what);
    for (int b = 0; b < blocks; b++)
      steady_block(b, 1'b1, 1000);
    for (int p = 0; p < 4; p++)
      check_direction(p, 0.98, what);
    check_coherence(frames_done - 400, frames_done - 1, 3.9);
  endtask

  task automatic test_beam();
    int blocks;
    blocks = (blocks_arg > 0) ? blocks_arg : 4;

    // opposite carrier phase on partitions 1 and 3
    pilot_all(70.0, 0.9, 8);
    for (int p = 0; p < 4; p++)
      set_steering(p, 70.0, 0.9, (p % 2 == 1) ? 3.14159265 : 0.0, 0.0);
    power_up();
    start_stream();
    wait_lock();
    converge_and_check(blocks, "opposite carrier phase");

    // element phases 0, 90, 180 and 270 degrees exactly
    stop_stream();
    apply_core_reset(100.0);
    settle_core_registers();
    for (int p = 0; p < 4; p++)
      set_steering(p, 60.0, 3.14159265 / 2.0, 0.0, 0.0);
    noise_amp = 0;
    new_epoch();
    start_stream();
    wait_lock();
    converge_and_check(blocks, "quadrature phases");

    // A beam near 45 degrees on every element gives both weight parts nearly full size, so the combined sum
    // reaches the saturation ends at out_shift 1 to 5. Each probe frame is steered to one total at an end, or
    // to a tie at 24000.5 of either sign, which saturates if the overflow test looks one bit too low.
    stop_stream();
    apply_core_reset(100.0);
    settle_core_registers();
    for (int p = 0; p < 4; p++)
      set_steering(p, 60.0, 3.14159265 / 2.0 + 0.02, 3.14159265 / 4.0 + 0.05 * p, 0.01);
    noise_amp = 4;
    new_epoch();
    start_stream();
    wait_lock();
    for (int b = 0; b < 3; b++)
      steady_block(b, 1'b1, 1000);
    wait_phase(3, 300);
    frames_done = dm_count;
    for (int s = 1; s < 6; s++) begin
      write_out_shift(s);
      for (int part = 0; part < 2; part++) begin
        probe_target[8 * part] = (longint'(32768) <<< s) - half_step(s) - 1;
        probe_target[8 * part + 1] = (longint'(32768) <<< s) - half_step(s);
        probe_target[8 * part + 2] = (longint'(32768) <<< s) - 1;
        probe_target[8 * part + 3] = -(longint'(32768) <<< s) - 1;
        probe_target[8 * part + 4] = -(longint'(32768) <<< s) - half_step(s);
        probe_target[8 * part + 5] = -(longint'(32768) <<< s) - half_step(s) - 1;
        probe_target[8 * part + 6] = (longint'(24000) <<< s) + half_step(s);
        probe_target[8 * part + 7] = -(longint'(24000) <<< s) - half_step(s);
        for (int k = 0; k < 8; k++)
          probe_part[8 * part + k] = part;
      end
      probe_count = 16;
      probe_first_frame = floor_div(position_m, FRAME) + 2;
      wait_position(FRAME * (probe_first_frame + probe_count + 2));
      probe_count = 0;
    end
    wait_slots(FRAME * 4);
    check_frames(frames_done, dm_count - 1);
    check_edge_classes();

    // Element 0 of every partition is silent, so the first pass from element 0 is skipped and every
    // later pass must update from the start vector on element 1. The steering of element 0 is set to
    // 0 so that the direction check covers the other 15.
    stop_stream();
    apply_core_reset(100.0);
    settle_core_registers();
    for (int p = 0; p < 4; p++) begin
      set_steering(p, 40.0, 1.2, 0.7 * p, 0.0);
      steer_i[p][0] = 0;
      steer_q[p][0] = 0;
    end
    noise_amp = 3;
    silent_first_element = 1'b1;
    new_epoch();
    start_stream();
    wait_lock();
    for (int b = 0; b < blocks + 1; b++) begin
      steady_block(b, 1'b1, 1000);
      for (int p = 0; p < 4; p++)
        expect_equal($sformatf("partition %0d updates with element 0 silent, block %0d", p, b), updates_m[p],
                     (b > 1) ? b - 1 : 0);
    end
    for (int p = 0; p < 4; p++)
      check_direction(p, 0.98, "element 0 silent");
    check_coherence(frames_done - 400, frames_done - 1, 3.9);
    silent_first_element = 1'b0;
  endtask

  // long idle input, then the pilot
  task automatic test_beam_idle();
    int idle_blocks;
    int blocks;
    idle_blocks = (blocks_arg > 0) ? blocks_arg : 70;
    pilot_all(70.0, 1.3, 8);
    for (int p = 0; p < 4; p++)
      valid_low[p] = 1'b1;
    power_up();
    start_stream();
    wait_lock();
    for (int b = 0; b < idle_blocks; b++)
      steady_block(b, 1'b1, 1000);
    wait_phase(idle_blocks, 1500);
    for (int p = 0; p < 4; p++) begin
      expect_equal($sformatf("partition %0d updates after idle blocks", p), updates_m[p], 0);
      valid_low[p] = 1'b0;
    end
    blocks = idle_blocks + 4;
    for (int b = idle_blocks + 1; b < blocks; b++)
      steady_block(b, 1'b1, 1000);
    for (int p = 0; p < 4; p++)
      check_direction(p, 0.98, "after idle blocks");
  endtask

  // tracker against its model at full scale, and a pass whose newest block is empty
  task automatic test_tracker();
    int blocks;
    int empty_block;
    blocks = (blocks_arg > 0) ? blocks_arg : 16;

    // Every sample is (+-127, +-127) and the carrier turns a quarter in odd blocks. The older
    // blocks then project onto v almost purely imaginary and near 2^15, the widest coefficients
    // that the accumulation can take.
    pilot_all(179.6, 3.14159265 / 2.0, 1);
    for (int p = 0; p < 4; p++)
      set_steering(p, 179.6, 3.14159265 / 2.0, 3.14159265 / 4.0, 0.0);
    odd_block_turn = 1'b1;
    power_up();

    // no stream for longer than the partitions' block phase can count
    wait_slots(16500);
    start_stream();
    wait_lock();
    for (int b = 0; b < blocks; b++)
      steady_block(b, 1'b1, 1000);

    // every partition drives no valid beat for exactly one block
    empty_block = blocks;
    wait_phase(empty_block - 1, BLOCK - 1);
    for (int p = 0; p < 4; p++)
      valid_low[p] = 1'b1;
    wait_phase(empty_block, BLOCK - 1);
    for (int p = 0; p < 4; p++)
      valid_low[p] = 1'b0;
    steady_block(empty_block + 1, 1'b1, 1000);
    for (int p = 0; p < 4; p++)
      expect_equal($sformatf("partition %0d skipped passes", p), skips_m[p], 1);

    // restart from the start vector
    for (int b = empty_block + 2; b < empty_block + 5; b++)
      steady_block(b, 1'b1, 1000);
    wait_phase(empty_block + 5, 300);
    for (int p = 0; p < 4; p++)
      expect_equal($sformatf("partition %0d updates", p), updates_m[p], blocks + 3);
    check_weights();
    check_frames(frames_done, dm_count - 1);
  endtask

  // register map
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [11:0] unmapped [6];
    random_all();
    power_up();
    check_read(ID_ADDR, CORE_ID, "ID");
    check_read(CONTROL_ADDR, 32'h6, "CONTROL reset");
    check_read(ALIGN_ADDR, 32'h0, "ALIGN reset");
    check_read(ALIGN_ACTIVE_ADDR, 32'h0, "ALIGN_ACTIVE reset");
    check_read(STATUS_ADDR, 32'h0, "STATUS reset");
    check_read(MOVES_ADDR, 32'h0, "MOVES reset");
    check_read(LAST_DIFF_ADDR, 32'h0, "LAST_DIFF reset");
    check_read(BLOCKS_ADDR, 32'h0, "BLOCKS reset");

    // read-write fields
    ahb_write(CONTROL_ADDR, 32'hFFFF_FFFF);
    check_read(CONTROL_ADDR, 32'h7, "CONTROL all ones");
    ahb_write(CONTROL_ADDR, 32'h0);
    check_read(CONTROL_ADDR, 32'h0, "CONTROL zero");
    ahb_write(CONTROL_ADDR, 32'h6);
    ahb_write(ALIGN_ADDR, 32'hFFFF_FFFF);
    check_read(ALIGN_ADDR, 32'h7777, "ALIGN all ones");
    check_read(ALIGN_ACTIVE_ADDR, 32'h0, "ALIGN_ACTIVE before lock");
    ahb_write(ALIGN_ADDR, 32'h0);
    check_read(ALIGN_ADDR, 32'h0, "ALIGN zero");

    // read-only registers ignore writes
    ahb_write(ID_ADDR, 32'h0);
    ahb_write(ALIGN_ACTIVE_ADDR, 32'hFFFF_FFFF);
    ahb_write(STATUS_ADDR, 32'hFFFF_FFFF);
    ahb_write(MOVES_ADDR, 32'hFFFF_FFFF);
    ahb_write(LAST_DIFF_ADDR, 32'hFFFF_FFFF);
    ahb_write(BLOCKS_ADDR, 32'hFFFF_FFFF);
    check_read(ID_ADDR, CORE_ID, "ID after write");
    check_read(ALIGN_ACTIVE_ADDR, 32'h0, "ALIGN_ACTIVE after write");
    check_read(STATUS_ADDR, 32'h0, "STATUS after write");
    check_read(MOVES_ADDR, 32'h0, "MOVES after write");
    check_read(LAST_DIFF_ADDR, 32'h0, "LAST_DIFF after write");
    check_read(BLOCKS_ADDR, 32'h0, "BLOCKS after write");

    // unmapped addresses
    unmapped = '{12'h020, 12'h0FC, 12'h080, 12'h500, 12'h7F0, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hDEAD_BEEF);
      check_read(unmapped[i], 32'h0, "unmapped address");
    end
    check_read(CONTROL_ADDR, 32'h6, "CONTROL after unmapped writes");
    check_read(ALIGN_ADDR, 32'h0, "ALIGN after unmapped writes");

    // transfers other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      @(posedge clk_fabric);
      ahb_access(1'b1, CONTROL_ADDR, 32'h1, 3'(size), data, error, aborted);
      if (!error)
        fail($sformatf("write with HSIZE %0d: OKAY, expected ERROR", size));
      ahb_access(1'b0, ID_ADDR, 32'h0, 3'(size), data, error, aborted);
      if (!error)
        fail($sformatf("read with HSIZE %0d: OKAY, expected ERROR", size));
    end
    check_read(CONTROL_ADDR, 32'h6, "CONTROL after refused writes");

    // idle and busy transfers are not transfers
    @(posedge clk_fabric);
    #(1.0);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = CONTROL_ADDR;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge clk_fabric);
    #(1.0);
    ahb_htrans = 2'b01;
    ahb_hwdata = 32'h1;
    @(posedge clk_fabric);
    #(1.0);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    @(posedge clk_fabric);
    if (!ahb_hreadyout || ahb_hresp)
      fail("IDLE or BUSY transfer was answered with a wait or an ERROR");
    check_read(CONTROL_ADDR, 32'h6, "CONTROL after IDLE and BUSY");

    // partition words
    for (int p = 0; p < 4; p++) begin
      check_read(part_address(p, 0), 32'h7F, $sformatf("partition %0d WEIGHT0", p));
      for (int k = 1; k < 13; k++)
        check_read(part_address(p, k), 32'h0, $sformatf("partition %0d word %0d", p, k));
      check_read(part_address(p, 13), 32'h0, "partition word 13");
      check_read(part_address(p, 63), 32'h0, "partition word 63");
      ahb_write(part_address(p, 0), 32'h0);
      ahb_write(part_address(p, 8), 32'hFFFF);
      ahb_write(part_address(p, 13), 32'hFFFF);
      check_read(part_address(p, 0), 32'h7F, "WEIGHT0 after write");
      check_read(part_address(p, 8), 32'h0, "UPDATES after write");
      check_read(part_address(p, 13), 32'h0, "partition word 13 after write");
    end

    // in traffic
    start_stream();
    wait_lock();
    wait_position(100);
    ahb_read(STATUS_ADDR, data);
    expect_equal("STATUS locked", data[0], 1);
    check_read(BLOCKS_ADDR, 32'h1, "BLOCKS in block 0");
    check_fe_errors();

    // sticky fe_first_error, write 1 to clear, hardware set wins
    for (int p = 0; p < 4; p++) begin
      wait_slots(1);
      wrong_first[p] = 1'b1;
      wait_slots(40);
      check_fe_errors();
      ahb_write(part_address(p, PART_STATUS_WORD), 32'h1);
      check_read(part_address(p, PART_STATUS_WORD), 32'h3,
                 $sformatf("partition %0d STATUS with errors going on after clear", p));
      wrong_first[p] = 1'b0;
      wait_slots(4);
      ahb_write(part_address(p, PART_STATUS_WORD), 32'h0);
      check_read(part_address(p, PART_STATUS_WORD), 32'h3, $sformatf("partition %0d STATUS after writing 0", p));
      ahb_write(part_address(p, PART_STATUS_WORD), 32'h2);
      check_read(part_address(p, PART_STATUS_WORD), 32'h3,
                 $sformatf("partition %0d STATUS after writing the started bit", p));
      clear_fe_error(p);
      check_fe_errors();
    end

    // a clear reaches its own partition alone
    for (int p = 0; p < 4; p++)
      wrong_first[p] = 1'b1;
    wait_slots(40);
    for (int p = 0; p < 4; p++)
      wrong_first[p] = 1'b0;
    wait_slots(4);
    check_fe_errors();
    for (int p = 3; p >= 0; p--) begin
      clear_fe_error(p);
      check_fe_errors();
    end

    // out_shift on the combined sum
    write_out_shift(0);
    wait_position(FRAME * 300);
    write_out_shift(7);
    wait_position(FRAME * 500);
    write_out_shift(3);
    wait_position(FRAME * 800);
    check_frames(0, dm_count - 1);

    // rounding at every out_shift on the reset weights, ties of both signs
    stop_stream();
    apply_core_reset(100.0);
    settle_core_registers();
    ahb_read(ID_ADDR, data);
    expect_equal("ID revision", data[15:8], 1);
    for (int p = 0; p < 4; p++)
      mode[p] = MODE_TOTALS;
    totals_plan = PLAN_TIES;
    new_epoch();
    start_stream();
    wait_lock();
    for (int s = 0; s < 8; s++) begin
      write_out_shift(s);
      wait_slots(FRAME * 48);
    end
    check_frames(0, dm_count - 1);
    check_tie_classes();

    // a CONTROL write in each beat, between out_shift 7 and 0, with every frame checked
    totals_plan = PLAN_SWITCH;
    wait_slots(FRAME * 4);
    frames_done = dm_count;
    for (int beat = 0; beat < FRAME; beat++) begin
      write_control_in_beat(beat, (beat % 2 == 0) ? 0 : 7);
      wait_slots(FRAME * 6);
    end
    check_frames(frames_done, dm_count - 1);
    check_read(CONTROL_ADDR, 32'h7, "CONTROL after the writes in every beat");
    if (part_blocks[0] > 2)
      fail("bench: the rounding checks ran past the reset weights");
  endtask

  // watchdog
  initial begin
    #(30_000_000.0);
    $display("ERROR watchdog: test %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    dm_block_strobe = 1'b0;
    dm_code_phase = '0;
    for (int p = 0; p < 4; p++) begin
      fe_valid[p] = 1'b0;
      fe_first[p] = 1'b0;
      fe_data[p] = '0;
      stream_on[p] = 1'b0;
      valid_low[p] = 1'b0;
      stream_shift[p] = 0;
      pause_slot[p] = -1;
      drop_slot[p] = -1;
      early_from[p] = -1;
      early_to[p] = -1;
      wrong_first[p] = 1'b0;
      mode[p] = MODE_RANDOM;
    end
    reset_model();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("blocks=%d", blocks_arg));

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "random_start": test_random_start();
      "timeline": test_timeline();
      "strobes": test_strobes();
      "moves": test_moves();
      "beam": test_beam();
      "beam_idle": test_beam_idle();
      "registers": test_registers();
      "tracker": test_tracker();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", slot);
    $display("%0d frames compared with the model, %0d strobes evaluated", frames_checked, strobes_evaluated);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
