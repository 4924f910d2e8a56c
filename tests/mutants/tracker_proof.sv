// The tracker as designed and mutated, from the same inputs. The window
// length is held while the designed copy is in PASS and is nonzero when a
// pass starts, as the correlators give it: a window grows only at the start
// of a written block, 4,096 cycles after the previous one, and a pass turns
// through at most 64 slots in 2,048 cycles from phase 64.
module tracker_proof
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] block_phase,
  input  logic        history_written,
  input  logic [6:0]  window_blocks,
  input  logic [5:0]  newest_slot,
  input  logic [31:0] read_data
);

  typedef struct packed {
    logic        read_valid;
    logic [3:0]  read_element;
    logic [5:0]  read_slot;
    logic        shadow_write;
    logic [3:0]  shadow_element;
    logic [15:0] shadow_weight;
    logic        update_done;
    logic [12:0] update_phase;
  } ports_t;

  ports_t design_ports;
  ports_t mutant_ports;

  eigen_tracker u_design (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .block_phase(block_phase),
    .history_written(history_written), .window_blocks(window_blocks),
    .newest_slot(newest_slot), .read_valid(design_ports.read_valid),
    .read_element(design_ports.read_element), .read_slot(design_ports.read_slot),
    .read_data(read_data), .shadow_write(design_ports.shadow_write),
    .shadow_element(design_ports.shadow_element),
    .shadow_weight(design_ports.shadow_weight),
    .update_done(design_ports.update_done), .update_phase(design_ports.update_phase)
  );

  eigen_tracker_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_enable(1'b0), .block_phase(block_phase),
    .history_written(history_written), .window_blocks(window_blocks),
    .newest_slot(newest_slot), .read_valid(mutant_ports.read_valid),
    .read_element(mutant_ports.read_element), .read_slot(mutant_ports.read_slot),
    .read_data(read_data), .shadow_write(mutant_ports.shadow_write),
    .shadow_element(mutant_ports.shadow_element),
    .shadow_weight(mutant_ports.shadow_weight),
    .update_done(mutant_ports.update_done), .update_phase(mutant_ports.update_phase)
  );

  clock_toggles u_clock (.clk(clk));

  // in reset until the first clock edge, then the environment above
  logic       initial_step = 1'b1;
  logic [6:0] last_window;
  logic       last_pass;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
    last_window <= window_blocks;
    last_pass <= u_design.state == 4'd1;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end else if (last_pass) begin
      assume (window_blocks == last_window);
    end
    if (history_written) begin
      assume (window_blocks != 7'd0);
    end
  end

  // pipeline relations that make the comparison inductive
  // The mutant's operand stage is valid in every cycle after reset. Stages
  // that the design leaves empty carry a projection, so their results reach
  // no accumulator, and the multiplier stages agree wherever the design's
  // stage is valid.
  localparam int DEPTH = 7;

  logic related;

  always_comb begin
    related = design_ports == mutant_ports;
    related &= (u_design.state == u_mutant.state);
    related &= (u_design.element == u_mutant.element);
    related &= (u_design.slot_count == u_mutant.slot_count);
    related &= (u_design.project_turn == u_mutant.project_turn);
    related &= (u_design.read_index == u_mutant.read_index);
    related &= (u_design.magnitude == u_mutant.magnitude);
    related &= (u_design.scale == u_mutant.scale);
    related &= (u_design.coefficient == u_mutant.coefficient);
    related &= (u_design.rotation == u_mutant.rotation);
    for (int e = 0; e < ELEMENTS; e++) begin
      related &= (u_design.accumulator_real[e] == u_mutant.accumulator_real[e]);
      related &= (u_design.accumulator_imag[e] == u_mutant.accumulator_imag[e]);
      related &= (u_design.vector[e] == u_mutant.vector[e]);
    end

    for (int i = 1; i <= DEPTH; i++) begin
      related &= (u_design.control_pipe[i][7:0] == u_mutant.control_pipe[i][7:0]);
      related &= (!u_design.control_pipe[i].valid || u_mutant.control_pipe[i].valid);
      if (i < 4) begin
        related &= (u_design.control_pipe[i].valid == u_mutant.control_pipe[i].valid);
      end
      if (!u_design.control_pipe[i].valid) begin
        related &= (u_design.control_pipe[i].operation == 2'd0);
        related &= (!u_design.control_pipe[i].first);
        related &= (!u_design.control_pipe[i].last);
      end
    end

    // chained products follow their predecessor by one cycle
    for (int i = 1; i < DEPTH; i++) begin
      if (u_design.control_pipe[i].valid && u_design.control_pipe[i].element != 4'd0
          && (u_design.control_pipe[i].operation == 2'd0 || u_design.control_pipe[i].operation == 2'd2)) begin
        related &= (u_design.control_pipe[i + 1].valid);
      end
    end

    related &= (u_design.u_mac.operand_loaded == u_design.control_pipe[5].valid);
    related &= (u_design.u_mac.product_loaded == u_design.control_pipe[6].valid);
    related &= (u_design.u_mac.result_valid == u_design.control_pipe[7].valid);
    related &= (u_mutant.u_mac.operand_loaded == u_mutant.control_pipe[5].valid);
    related &= (u_mutant.u_mac.product_loaded == u_mutant.control_pipe[6].valid);
    related &= (u_mutant.u_mac.result_valid == u_mutant.control_pipe[7].valid);
    if (u_design.control_pipe[5].valid) begin
      related &= (u_design.u_mac.operand_a_real == u_mutant.u_mac.operand_a_real);
      related &= (u_design.u_mac.operand_a_imag == u_mutant.u_mac.operand_a_imag);
      related &= (u_design.u_mac.operand_b_negative == u_mutant.u_mac.operand_b_negative);
      related &= (u_design.u_mac.operand_b_one == u_mutant.u_mac.operand_b_one);
      related &= (u_design.u_mac.operand_b_two == u_mutant.u_mac.operand_b_two);
      related &= (u_design.u_mac.operand_conjugate == u_mutant.u_mac.operand_conjugate);
      related &= (u_design.u_mac.operand_chain == u_mutant.u_mac.operand_chain);
    end
    if (u_design.control_pipe[6].valid) begin
      related &= (u_design.u_mac.product_real_real == u_mutant.u_mac.product_real_real);
      related &= (u_design.u_mac.product_imag_imag == u_mutant.u_mac.product_imag_imag);
      related &= (u_design.u_mac.product_real_imag == u_mutant.u_mac.product_real_imag);
      related &= (u_design.u_mac.product_imag_real == u_mutant.u_mac.product_imag_real);
      related &= (u_design.u_mac.product_conjugate == u_mutant.u_mac.product_conjugate);
      related &= (u_design.u_mac.product_chain == u_mutant.u_mac.product_chain);
      related &= (u_design.u_mac.product_addend_real == u_mutant.u_mac.product_addend_real);
      related &= (u_design.u_mac.product_addend_imag == u_mutant.u_mac.product_addend_imag);
    end
    if (u_design.control_pipe[7].valid) begin
      related &= (u_design.u_mac.result_real == u_mutant.u_mac.result_real);
      related &= (u_design.u_mac.result_imag == u_mutant.u_mac.result_imag);
    end

    // The mutant's extra loads of q come after the pass's last coefficient
    // is taken, and the next pass reloads q before its first accumulation.
    if (u_design.projection_pending != u_mutant.projection_pending) begin
      related &= (u_design.state != 4'd1
              || (u_design.project_turn && u_design.slot_count == 7'd0)
              || (u_design.project_turn && u_design.slot_count == 7'd1 && u_design.element <= 4'd6)
              || (!u_design.project_turn && u_design.window_done && u_design.element != 4'd0));
    end

    assert ((initial_step || related) && design_ports == mutant_ports);
  end

endmodule
