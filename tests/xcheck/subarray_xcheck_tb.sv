module subarray_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 7.352;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  logic clk_core = 1'b0;
  logic rst_n;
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
  logic [9:0] scan_in;
  logic [9:0] scan_out;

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

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // random inputs between edges
  bit driving = 1'b0;
  int beat = 0;

  always @(negedge clk_core) begin
    if (driving) begin
      fe_valid <= ($urandom % 8) != 0;
      fe_first <= beat == 0;
      fe_data <= $urandom;
      pilot_chip <= $urandom;
      pilot_block_start <= ($urandom % 64) == 0;
      pilot_beat <= beat[2:0];
      cfg_sel <= $urandom;
      cfg_write <= $urandom;
      cfg_addr <= ($urandom % 4) == 0 ? 6'($urandom) : 6'($urandom % 16);
      cfg_wdata <= $urandom;
      beat <= (beat + 1) % 8;
    end
  end

  // control outputs
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(ps_valid) || $isunknown(cfg_rdata)) begin
        unknown_count++;
        if (unknown_count <= 10)
          $display("XCHECK unknown at %0t: ps_valid=%b cfg_rdata=%h", $realtime, ps_valid, cfg_rdata);
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    repeat (3) @(posedge clk_core);

    rst_n = 1'b0;
    driving = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(1.0);
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    $display("XCHECK subarray: %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_count);
    if (unknown_count > 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
