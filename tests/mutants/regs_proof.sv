// The register block with the four partitions' register ports, once as
// designed and once mutated. The cfg bus reaches nothing else at the top, so
// equal ports here mean equal ports of rx_core.
module regs_proof
  import rx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 access,
  input  logic [9:0]                           address,
  input  logic                                 write,
  input  logic [31:0]                          write_data,
  input  logic [11:0]                          align_active,
  input  logic                                 locked,
  input  logic                                 move_scheduled,
  input  logic [15:0]                          moves,
  input  logic [12:0]                          last_diff,
  input  logic [15:0]                          blocks,
  input  logic [PARTITIONS-1:0][ELEMENTS-1:0][15:0] active_weights,
  input  logic [PARTITIONS-1:0]                update_done,
  input  logic [PARTITIONS-1:0][12:0]          update_phase,
  input  logic [PARTITIONS-1:0]                first_mismatch,
  input  logic [PARTITIONS-1:0]                started,
  input  logic [PARTITIONS-1:0][15:0]          written_count,
  input  logic [PARTITIONS-1:0][15:0]          dropped_count
);

  typedef struct packed {
    logic                               done;
    logic [31:0]                        read_data;
    logic [2:0]                         out_shift;
    logic [11:0]                        align_shadow;
    logic [11:0]                        align_next;
    logic [PARTITIONS-1:0]              cfg_sel;
    logic [PARTITIONS-1:0][31:0]        cfg_rdata;
  } ports_t;

  // scan_en held low, as sign-off holds it for mutants
  logic test_enable;

  assign test_enable = 1'b0;

  ports_t design_ports;
  ports_t mutant_ports;

  // as designed
  logic        design_cfg_write;
  logic [5:0]  design_cfg_addr;
  logic [31:0] design_cfg_wdata;

  core_regs u_design (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .access(access), .address(address), .write(write), .write_data(write_data),
    .done(design_ports.done), .read_data(design_ports.read_data),
    .out_shift(design_ports.out_shift), .align_shadow(design_ports.align_shadow),
    .align_next(design_ports.align_next), .align_active(align_active),
    .locked(locked), .move_scheduled(move_scheduled), .moves(moves),
    .last_diff(last_diff), .blocks(blocks),
    .cfg_sel(design_ports.cfg_sel), .cfg_write(design_cfg_write),
    .cfg_addr(design_cfg_addr), .cfg_wdata(design_cfg_wdata),
    .cfg_rdata(design_ports.cfg_rdata)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : design_partitions
    subarray_regs u_regs (
      .clk_core(clk), .rst_n(rst_n), .test_enable(test_enable),
      .cfg_sel(design_ports.cfg_sel[p]), .cfg_write(design_cfg_write),
      .cfg_addr(design_cfg_addr), .cfg_wdata(design_cfg_wdata),
      .cfg_rdata(design_ports.cfg_rdata[p]),
      .active_weights(active_weights[p]), .update_done(update_done[p]),
      .update_phase(update_phase[p]), .first_mismatch(first_mismatch[p]),
      .started(started[p]), .written_count(written_count[p]),
      .dropped_count(dropped_count[p])
    );
  end

  // mutated
  logic        mutant_cfg_write;
  logic [5:0]  mutant_cfg_addr;
  logic [31:0] mutant_cfg_wdata;

  core_regs_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .test_enable(test_enable),
    .access(access), .address(address), .write(write), .write_data(write_data),
    .done(mutant_ports.done), .read_data(mutant_ports.read_data),
    .out_shift(mutant_ports.out_shift), .align_shadow(mutant_ports.align_shadow),
    .align_next(mutant_ports.align_next), .align_active(align_active),
    .locked(locked), .move_scheduled(move_scheduled), .moves(moves),
    .last_diff(last_diff), .blocks(blocks),
    .cfg_sel(mutant_ports.cfg_sel), .cfg_write(mutant_cfg_write),
    .cfg_addr(mutant_cfg_addr), .cfg_wdata(mutant_cfg_wdata),
    .cfg_rdata(mutant_ports.cfg_rdata)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : mutant_partitions
    subarray_regs_mutant u_regs (
      .clk_core(clk), .rst_n(rst_n), .test_enable(test_enable),
      .cfg_sel(mutant_ports.cfg_sel[p]), .cfg_write(mutant_cfg_write),
      .cfg_addr(mutant_cfg_addr), .cfg_wdata(mutant_cfg_wdata),
      .cfg_rdata(mutant_ports.cfg_rdata[p]),
      .active_weights(active_weights[p]), .update_done(update_done[p]),
      .update_phase(update_phase[p]), .first_mismatch(first_mismatch[p]),
      .started(started[p]), .written_count(written_count[p]),
      .dropped_count(dropped_count[p])
    );
  end

  // in reset until the first clock edge, then any inputs
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assert (design_ports == mutant_ports);
  end

endmodule
