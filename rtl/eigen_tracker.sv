module eigen_tracker
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [13:0] block_phase,
  input  logic        history_written,
  input  logic [6:0]  window_blocks,
  input  logic [5:0]  newest_slot,
  output logic        read_valid,
  output logic [3:0]  read_element,
  output logic [5:0]  read_slot,
  input  logic [31:0] read_data,
  output logic        shadow_write,
  output logic [3:0]  shadow_element,
  output logic [15:0] shadow_weight,
  output logic        update_done,
  output logic [12:0] update_phase
);

  typedef enum logic [3:0] {
    IDLE,
    PASS,
    PASS_DRAIN,
    PASS_SCALE,
    NORMALIZE,
    COMBINE,
    COMBINE_DRAIN,
    COMBINE_SCALE,
    COMBINE_SHIFT,
    ROTATE,
    ROTATE_DRAIN,
    ROTATE_SCALE,
    WRITE_WAIT,
    WRITE_BACK
  } state_t;

  typedef enum logic [1:0] {
    OP_PROJECT,
    OP_ACCUMULATE,
    OP_COMBINE,
    OP_ROTATE
  } operation_t;

  typedef struct packed {
    logic       valid;
    operation_t operation;
    logic [3:0] element;
    logic       first;
    logic       last;
  } control_t;

  // history word latency from issue to the channel mouth
  localparam int OPERAND_STAGE = 4;
  localparam int PIPE_DEPTH = OPERAND_STAGE + 3;
  localparam logic [31:0] START_VECTOR = 32'h0000_1000;
  localparam logic [13:0] PASS_START_PHASE = 14'd64;
  localparam logic [13:0] WRITE_BACK_PHASE = 14'd256;

  state_t     state;
  logic [3:0] element;
  logic [3:0] element_next;
  logic [6:0] slot_count;
  logic       project_turn;
  logic       block_end;
  logic       window_done;
  logic [5:0] slot_offset;
  control_t   issue;
  control_t   control_pipe [1:PIPE_DEPTH];
  operation_t operand_operation;
  logic [3:0] operand_element;
  operation_t product_operation;
  logic       product_first;
  operation_t result_operation;
  logic [3:0] result_element;

  logic [31:0] vector [ELEMENTS];
  logic [31:0] vector_selected;
  logic [31:0] vector_next;
  logic        vector_step;
  logic        vector_restart;
  logic [3:0]  start_element;
  logic [3:0]  start_element_next;
  logic        start_clk;

  logic signed [37:0] accumulator_real [ELEMENTS];
  logic signed [37:0] accumulator_imag [ELEMENTS];
  logic [1:0][3:0]    read_index;
  logic               read_from_product;
  logic signed [37:0] accumulator_selected_real;
  logic signed [37:0] accumulator_selected_imag;
  logic               accumulator_load;
  logic [3:0]         accumulator_element;
  logic signed [37:0] accumulator_input_real;
  logic signed [37:0] accumulator_input_imag;

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_memory;
  logic        operand_conjugate;
  logic        addend_used;
  logic signed [37:0] addend_real;
  logic signed [37:0] addend_imag;

  logic               result_valid;
  logic signed [37:0] result_real;
  logic signed [37:0] result_imag;
  logic               result_last;

  logic        projection_clk;
  logic        projection_load;
  logic [31:0] projection_pending;
  logic        coefficient_clk;
  logic        coefficient_load;
  logic [31:0] coefficient;
  logic        rotation_clk;
  logic [31:0] rotation;

  logic        magnitude_clk;
  logic        magnitude_restart;
  logic [37:0] magnitude;
  logic [37:0] magnitude_next;
  logic        magnitude_zero;
  logic [5:0]  scale;
  logic        scale_step;

  logic [15:0] shifted_real;
  logic [15:0] shifted_imag;
  logic [7:0]  weight_real;
  logic [7:0]  weight_imag;
  logic [13:0] write_start_phase;
  logic        write_step;
  logic        shadow_clk;

  function automatic logic [37:0] ones_magnitude(input logic [37:0] value);
    return value ^ {38{value[37]}};
  endfunction

  function automatic logic [5:0] top_bit(input logic [37:0] value);
    logic [5:0] position;
    position = '0;
    for (int i = 0; i < 38; i++) begin
      if (value[i]) begin
        position = 6'(i);
      end
    end
    return position;
  endfunction

  // (value << 13) >>> scale covers both the right and the left shift
  function automatic logic [15:0] normalize(input logic signed [37:0] value, input logic [5:0] amount);
    logic signed [50:0] widened;
    widened = {value, 13'd0};
    return 16'(widened >>> amount);
  endfunction

  // q = sat_16(s >>> 18), given s[37:18]
  function automatic logic [15:0] saturate_projection(input logic [19:0] scaled);
    if (scaled[19:15] == {5{scaled[15]}}) begin
      return scaled[15:0];
    end
    return scaled[19] ? 16'h8000 : 16'h7fff;
  endfunction

  // sequencer
  assign block_end = element == 4'd15;
  assign window_done = slot_count == window_blocks;
  assign magnitude_zero = magnitude == '0;
  assign write_start_phase = WRITE_BACK_PHASE - 14'd1 + {2'd0, window_blocks, 5'd0};
  assign write_step = (state == WRITE_WAIT && block_phase == write_start_phase) || state == WRITE_BACK;
  assign result_last = result_valid && control_pipe[PIPE_DEPTH].last;

  always_comb begin
    element_next = element;
    case (state)
      IDLE: element_next = '0;
      PASS, NORMALIZE, COMBINE, ROTATE, WRITE_BACK: element_next = element + 4'd1;
      WRITE_WAIT: element_next = write_step ? 4'd1 : element;
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      slot_count <= '0;
      project_turn <= 1'b1;
    end else begin
      element <= element_next;
      case (state)
        IDLE: begin
          slot_count <= '0;
          project_turn <= 1'b1;
          if (history_written && block_phase == PASS_START_PHASE) begin
            state <= PASS;
          end
        end

        // projections of slot k interleave with accumulation of slot k - 1
        PASS: begin
          if (block_end) begin
            if (project_turn) begin
              if (slot_count == '0) begin
                slot_count <= 7'd1;
              end else begin
                project_turn <= 1'b0;
              end
            end else if (window_done) begin
              state <= PASS_DRAIN;
            end else begin
              slot_count <= slot_count + 7'd1;
              project_turn <= 1'b1;
            end
          end
        end

        PASS_DRAIN: begin
          if (result_last) begin
            state <= PASS_SCALE;
          end
        end

        PASS_SCALE: begin
          state <= magnitude_zero ? IDLE : NORMALIZE;
        end

        NORMALIZE: begin
          if (block_end) begin
            state <= COMBINE;
          end
        end

        COMBINE: begin
          if (block_end) begin
            state <= COMBINE_DRAIN;
          end
        end

        COMBINE_DRAIN: begin
          if (result_last) begin
            state <= COMBINE_SCALE;
          end
        end

        COMBINE_SCALE: begin
          state <= magnitude_zero ? IDLE : COMBINE_SHIFT;
        end

        COMBINE_SHIFT: begin
          state <= ROTATE;
        end

        ROTATE: begin
          if (block_end) begin
            state <= ROTATE_DRAIN;
          end
        end

        ROTATE_DRAIN: begin
          if (result_last) begin
            state <= ROTATE_SCALE;
          end
        end

        ROTATE_SCALE: begin
          state <= magnitude_zero ? IDLE : WRITE_WAIT;
        end

        WRITE_WAIT: begin
          if (write_step) begin
            state <= WRITE_BACK;
          end
        end

        WRITE_BACK: begin
          if (block_end) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // issue
  always_comb begin
    issue = '0;
    slot_offset = '0;
    case (state)
      // the project turn after the last slot issues nothing, which gives q of
      // that slot the 16 cycles it needs before its accumulation starts
      PASS: begin
        issue.valid = !project_turn || !window_done;
        issue.operation = project_turn ? OP_PROJECT : OP_ACCUMULATE;
        issue.first = !project_turn && slot_count == 7'd1;
        issue.last = !project_turn && window_done && block_end;
        slot_offset = project_turn ? slot_count[5:0] : slot_count[5:0] - 6'd1;
      end
      COMBINE: begin
        issue.valid = 1'b1;
        issue.operation = OP_COMBINE;
        issue.last = block_end;
      end
      ROTATE: begin
        issue.valid = 1'b1;
        issue.operation = OP_ROTATE;
        issue.last = block_end;
      end
      default: begin
      end
    endcase
    issue.element = element;
  end

  assign read_valid = issue.valid && issue.operation != OP_ROTATE;
  assign read_element = element;
  assign read_slot = newest_slot - slot_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= PIPE_DEPTH; i++) begin
        control_pipe[i] <= '0;
      end
    end else begin
      control_pipe[1] <= issue;
      for (int i = 2; i <= PIPE_DEPTH; i++) begin
        control_pipe[i] <= control_pipe[i - 1];
      end
    end
  end

  assign operand_operation = control_pipe[OPERAND_STAGE].operation;
  assign operand_element = control_pipe[OPERAND_STAGE].element;
  assign product_operation = control_pipe[OPERAND_STAGE + 1].operation;
  assign product_first = control_pipe[OPERAND_STAGE + 1].first;
  assign result_operation = control_pipe[PIPE_DEPTH].operation;
  assign result_element = control_pipe[PIPE_DEPTH].element;

  // operands at the channel mouth
  assign vector_selected = vector[operand_element];
  assign operand_memory = operand_operation == OP_PROJECT || operand_operation == OP_ACCUMULATE;
  assign operand_a = operand_memory ? read_data : vector_selected;
  assign operand_conjugate = operand_operation == OP_PROJECT || operand_operation == OP_COMBINE;

  always_comb begin
    case (operand_operation)
      OP_PROJECT: operand_b = vector_selected;
      OP_ACCUMULATE: operand_b = coefficient;
      OP_COMBINE: operand_b = read_data;
      default: operand_b = rotation;
    endcase
  end

  // accumulator read, shared by the addend and the normalizing shift
  // The pass reads the accumulator of the product stage, every other state
  // that of the element counter. The index itself is registered, from the
  // operand stage's element and the counter's next value, so that no select
  // logic sits before the read and the shifter behind it. The real and the
  // imaginary read each have their own copy.
  assign read_from_product = (state == IDLE && history_written && block_phase == PASS_START_PHASE)
                              || state == PASS || (state == PASS_DRAIN && !result_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        read_index[c] <= read_from_product ? operand_element : element_next;
      end
    end
  end

  assign accumulator_selected_real = accumulator_real[read_index[0]];
  assign accumulator_selected_imag = accumulator_imag[read_index[1]];
  assign addend_used = product_operation == OP_ACCUMULATE && !product_first;
  assign addend_real = addend_used ? accumulator_selected_real : '0;
  assign addend_imag = addend_used ? accumulator_selected_imag : '0;

  complex_mac u_mac (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .operand_valid(control_pipe[OPERAND_STAGE].valid),
    .a_real(operand_a[15:0]),
    .a_imag(operand_a[31:16]),
    .b_real(operand_b[15:0]),
    .b_imag(operand_b[31:16]),
    .conjugate(operand_conjugate),
    .chain(operand_conjugate && operand_element != 4'd0),
    .addend_real(addend_real),
    .addend_imag(addend_imag),
    .result_valid(result_valid),
    .result_real(result_real),
    .result_imag(result_imag)
  );

  // accumulators y, also holding z and u later in the pass
  assign accumulator_load = result_valid && (result_operation != OP_PROJECT)
                            && (result_operation != OP_COMBINE || control_pipe[PIPE_DEPTH].last);
  assign accumulator_element = result_operation == OP_COMBINE ? 4'd0 : result_element;

  // results that no accumulator takes are held off the accumulators' inputs
  assign accumulator_input_real = accumulator_load ? result_real : '0;
  assign accumulator_input_imag = accumulator_load ? result_imag : '0;

  for (genvar i = 0; i < ELEMENTS; i++) begin : accumulators
    logic               accumulator_clk;
    logic signed [37:0] stored_real;
    logic signed [37:0] stored_imag;

    clock_gate u_gate (
      .clk(clk),
      .enable(accumulator_load && accumulator_element == 4'(i)),
      .test_enable(test_enable),
      .gated_clk(accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_real <= '0;
        stored_imag <= '0;
      end else begin
        stored_real <= accumulator_input_real;
        stored_imag <= accumulator_input_imag;
      end
    end

    assign accumulator_real[i] = stored_real;
    assign accumulator_imag[i] = stored_imag;
  end

  // magnitude OR over the values just written
  assign magnitude_restart = result_element == 4'd0 || result_operation == OP_COMBINE;
  assign magnitude_next = (magnitude_restart ? '0 : magnitude) | ones_magnitude(result_real) | ones_magnitude(result_imag);

  clock_gate u_magnitude_gate (
    .clk(clk),
    .enable(accumulator_load),
    .test_enable(test_enable),
    .gated_clk(magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude_next;
    end
  end

  assign scale_step = state == PASS_SCALE || state == COMBINE_SCALE || state == ROTATE_SCALE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
    end else if (scale_step) begin
      scale <= top_bit(magnitude);
    end
  end

  // quantized projection q
  assign projection_load = result_valid && result_operation == OP_PROJECT && result_element == 4'd15;
  assign coefficient_load = state == PASS && !project_turn && element == 4'd0;

  clock_gate u_projection_gate (
    .clk(clk),
    .enable(projection_load),
    .test_enable(test_enable),
    .gated_clk(projection_clk)
  );

  always_ff @(posedge projection_clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_pending <= '0;
    end else begin
      projection_pending <= {saturate_projection(result_imag[37:18]), saturate_projection(result_real[37:18])};
    end
  end

  // q of the slot being accumulated, taken as its first operation issues
  clock_gate u_coefficient_gate (
    .clk(clk),
    .enable(coefficient_load),
    .test_enable(test_enable),
    .gated_clk(coefficient_clk)
  );

  always_ff @(posedge coefficient_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= projection_pending;
    end
  end

  // normalizing shift
  assign shifted_real = normalize(accumulator_selected_real, scale);
  assign shifted_imag = normalize(accumulator_selected_imag, scale);

  // rotation zq
  clock_gate u_rotation_gate (
    .clk(clk),
    .enable(state == COMBINE_SHIFT),
    .test_enable(test_enable),
    .gated_clk(rotation_clk)
  );

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else begin
      rotation <= {shifted_imag, shifted_real};
    end
  end

  // vector registers v
  assign vector_restart = scale_step && magnitude_zero;
  assign vector_step = state == NORMALIZE || write_step;
  assign vector_next = {shifted_imag, shifted_real};

  // each restart moves the start vector on by one element
  assign start_element_next = start_element + 4'd1;

  clock_gate u_start_gate (
    .clk(clk),
    .enable(vector_restart),
    .test_enable(test_enable),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_element <= '0;
    end else begin
      start_element <= start_element_next;
    end
  end

  for (genvar i = 0; i < ELEMENTS; i++) begin : vectors
    localparam logic [31:0] RESET_VALUE = (i == 0) ? START_VECTOR : 32'd0;
    logic        vector_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(vector_restart || (vector_step && element == 4'(i))),
      .test_enable(test_enable),
      .gated_clk(vector_clk)
    );

    always_ff @(posedge vector_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= RESET_VALUE;
      end else if (vector_restart) begin
        stored <= (start_element_next == 4'(i)) ? START_VECTOR : 32'd0;
      end else begin
        stored <= vector_next;
      end
    end

    assign vector[i] = stored;
  end

  // weight write-back
  assign weight_real = shifted_real[14:7];
  assign weight_imag = shifted_imag[14:7] == 8'h80 ? 8'h7f : 8'd0 - shifted_imag[14:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_write <= 1'b0;
      update_done <= 1'b0;
    end else begin
      shadow_write <= write_step;
      update_done <= write_step && block_end;
    end
  end

  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(write_step),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_element <= '0;
      shadow_weight <= '0;
    end else begin
      shadow_element <= element;
      shadow_weight <= {weight_imag, weight_real};
    end
  end

  assign update_phase = block_phase[12:0];

endmodule
