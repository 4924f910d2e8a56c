module rx_core_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 7.352;
  localparam real FABRIC_PERIOD_NS = 10.0;
  localparam real FABRIC_OFFSET_NS = 1.3;
  localparam real RESET_NS = 80.0;
  localparam int RUN_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n;
  logic rst_fabric_n;
  logic [3:0] fe_valid;
  logic [3:0] fe_first;
  logic [3:0][31:0] fe_data;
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
  logic [45:0] scan_in;
  logic [45:0] scan_out;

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

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(FABRIC_OFFSET_NS);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // random inputs between edges
  bit driving = 1'b0;
  int beat = 0;

  always @(negedge clk_core) begin
    if (driving) begin
      for (int p = 0; p < 4; p++) begin
        fe_valid[p] <= ($urandom % 8) != 0;
        fe_first[p] <= beat == 0;
        fe_data[p] <= $urandom;
      end
      dm_block_strobe <= ($urandom % 128) == 0;
      dm_code_phase <= $urandom;
      beat <= (beat + 1) % 8;
    end
  end

  // register words of the top and of every partition
  always @(negedge clk_fabric) begin
    if (driving) begin
      ahb_hsel <= $urandom;
      ahb_haddr <= ($urandom % 2) ? 12'(4 * ($urandom % 8)) : 12'(256 * ($urandom % 5) + 4 * ($urandom % 16));
      ahb_htrans <= $urandom;
      ahb_hwrite <= $urandom;
      ahb_hsize <= ($urandom % 8) == 0 ? 3'($urandom) : 3'd2;
      ahb_hburst <= $urandom;
      ahb_hprot <= $urandom;
      ahb_hwdata <= $urandom;
      ahb_hready <= ($urandom % 8) != 0;
    end
  end

  // control outputs
  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;

  function automatic void report_unknown(string what);
    unknown_count++;
    if (unknown_count <= 10)
      $display("XCHECK unknown at %0t: %s", $realtime, what);
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(dm_valid))
        report_unknown($sformatf("dm_valid=%b", dm_valid));
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        report_unknown($sformatf("ahb_hreadyout=%b ahb_hresp=%b", ahb_hreadyout, ahb_hresp));
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    repeat (3) @(posedge clk_core);

    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    driving = 1'b1;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    checking = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    $display("XCHECK rx_core: %0d core cycles checked, %0d unknown control outputs", checked_cycles, unknown_count);
    if (unknown_count > 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
