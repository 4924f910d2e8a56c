package rx_stimulus_pkg;

  import rx_pkg::*;

  // trace scenario
  localparam int TRACE_BLOCKS = 77;
  localparam int BLOCK_FRAMES = BLOCK_CYCLES / BEATS;
  localparam int TRACE_FRAMES = TRACE_BLOCKS * BLOCK_FRAMES;
  localparam int PARTITION_WORDS = 13;
  localparam int TOP_WORDS = 5;
  localparam int BLOCK_WORDS = PARTITIONS * PARTITION_WORDS + TOP_WORDS;
  localparam logic [31:0] TRACE_ALIGN = 32'h0000_4321;
  localparam int STROBE_PHASE = 1000;
  localparam int READ_PHASE = 2400;
  localparam int READ_LIMIT = 4000;
  localparam int LATENCY = 8;

  localparam int AMPLITUDE = 48;

  localparam int COSINE [32] = '{
    127, 125, 117, 106, 90, 71, 49, 25, 0, -25, -49, -71, -90, -106, -117, -125,
    -127, -125, -117, -106, -90, -71, -49, -25, 0, 25, 49, 71, 90, 106, 117, 125
  };

  localparam int CALIBRATION [16] = '{0, 1, 3, 0, 2, 1, 0, 3, 1, 0, 2, 1, 3, 0, 1, 2};

  localparam logic [31:0] NOISE_SEEDS [PARTITIONS][LANES] = '{
    '{32'h6C07_8965, 32'h5851_F42D},
    '{32'h2545_F491, 32'h9E37_79B9},
    '{32'h85EB_CA6B, 32'hC2B2_AE35},
    '{32'h27D4_EB2F, 32'h1656_67B1}
  };

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [BLOCK_FRAMES-1:0] pilot_chips();
    logic [9:0] register;
    logic [BLOCK_FRAMES-1:0] chips;
    register = 10'h3FF;
    for (int n = 0; n < BLOCK_FRAMES; n++) begin
      chips[n] = register[0];
      register = {register[8:0], register[9] ^ register[6]};
    end
    return chips;
  endfunction

  localparam logic [BLOCK_FRAMES-1:0] REFERENCE_CHIPS = pilot_chips();

  function automatic int partition_offset(input logic [31:0] align, input int partition);
    int least;
    least = 7;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (int'(align[4*p +: 3]) < least) begin
        least = int'(align[4*p +: 3]);
      end
    end
    return int'(align[4*partition +: 3]) - least;
  endfunction

  function automatic int steering_phase(input int partition, input int element, input int frame);
    int drift;
    int slope_x;
    int slope_y;
    drift = frame >>> 13;
    slope_x = 3 + partition + drift;
    slope_y = 5 - partition + 2 * drift;
    return (CALIBRATION[element] + slope_x * (element & 3) + slope_y * (element >> 2) + 8 * partition) & 31;
  endfunction

  // one lane of a beat, {Q, I}
  function automatic logic [15:0] lane_sample(input int partition, input int element, input int frame,
                                              input logic [31:0] noise);
    int phase;
    int real_part;
    int imag_part;
    phase = steering_phase(partition, element, frame);
    real_part = (AMPLITUDE * COSINE[phase]) >>> 7;
    imag_part = (AMPLITUDE * COSINE[(phase - 8) & 31]) >>> 7;
    if (REFERENCE_CHIPS[frame & 511]) begin
      real_part = -real_part;
      imag_part = -imag_part;
    end
    real_part = real_part + int'(noise & 32'd63) - 32;
    imag_part = imag_part + int'((noise >> 8) & 32'd63) - 32;
    return {8'(imag_part), 8'(real_part)};
  endfunction

  function automatic logic [FE_BITS-1:0] beat_word(input int partition, input int offset, input int position,
                                                   input logic [31:0] noise [LANES]);
    logic [FE_BITS-1:0] word;
    int frame;
    int beat;
    frame = position >>> 3;
    beat = position & 7;
    for (int lane = 0; lane < LANES; lane++) begin
      word[16*lane +: 16] = lane_sample(partition, LANES * beat + lane, frame + offset, noise[lane]);
    end
    return word;
  endfunction

  // partition trace scenario
  localparam int PARTITION_EPOCHS = 2;
  localparam int EPOCH_BLOCKS [PARTITION_EPOCHS] = '{4, 80};
  localparam int EPOCH_FAINT_BLOCKS [PARTITION_EPOCHS] = '{0, 12};
  localparam int EPOCH_DROP_BLOCK [PARTITION_EPOCHS] = '{-1, 40};
  localparam int PARTITION_FIRST_FRAME = 4;
  localparam int PARTITION_DROP_CYCLES = BLOCK_CYCLES + 64;
  localparam int PARTITION_TAIL = 2600;
  localparam int PARTITION_REGISTERS = 13;
  localparam logic [31:0] PARTITION_SEEDS [LANES] = '{32'h3C6E_F372, 32'hA54F_F53A};

  function automatic int partition_block_start(input int epoch, input int block);
    int start;
    start = BEATS * PARTITION_FIRST_FRAME + BLOCK_CYCLES * block;
    if (EPOCH_DROP_BLOCK[epoch] >= 0 && block > EPOCH_DROP_BLOCK[epoch]) begin
      start += PARTITION_DROP_CYCLES - BLOCK_CYCLES;
    end
    return start;
  endfunction

  function automatic int epoch_sums(input int epoch);
    return (partition_block_start(epoch, EPOCH_BLOCKS[epoch] - 1) + PARTITION_TAIL) / BEATS - PARTITION_FIRST_FRAME;
  endfunction

  function automatic int total_sums();
    int total;
    total = 0;
    for (int epoch = 0; epoch < PARTITION_EPOCHS; epoch++) begin
      total += epoch_sums(epoch);
    end
    return total;
  endfunction

  function automatic int total_blocks();
    int total;
    total = 0;
    for (int epoch = 0; epoch < PARTITION_EPOCHS; epoch++) begin
      total += EPOCH_BLOCKS[epoch];
    end
    return total;
  endfunction

  localparam int PARTITION_SUMS = total_sums();
  localparam int PARTITION_BLOCKS = total_blocks();

  // one lane of a partition beat, {Q, I}
  function automatic logic [15:0] partition_sample(input int element, input int frame, input logic chip,
                                                   input bit faint, input logic [31:0] noise);
    int drift;
    int phase;
    int real_part;
    int imag_part;
    drift = frame >>> 13;
    phase = (CALIBRATION[element] + (3 + drift) * (element & 3) + (5 + 2 * drift) * (element >> 2)) & 31;
    if (faint) begin
      real_part = 0;
      imag_part = 0;
      if ((frame & 31) == 0) begin
        real_part = COSINE[phase] >>> 6;
        imag_part = COSINE[(phase - 8) & 31] >>> 6;
      end
    end else begin
      real_part = (AMPLITUDE * COSINE[phase]) >>> 7;
      imag_part = (AMPLITUDE * COSINE[(phase - 8) & 31]) >>> 7;
    end
    if (chip) begin
      real_part = -real_part;
      imag_part = -imag_part;
    end
    if (faint) begin
      real_part = real_part + int'(noise & 32'd3) - 1;
      imag_part = imag_part + int'((noise >> 8) & 32'd3) - 1;
    end else begin
      real_part = real_part + int'(noise & 32'd63) - 32;
      imag_part = imag_part + int'((noise >> 8) & 32'd63) - 32;
    end
    return {8'(imag_part), 8'(real_part)};
  endfunction

endpackage
