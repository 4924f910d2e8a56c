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
    assert (design_ports == mutant_ports);
  end

endmodule
