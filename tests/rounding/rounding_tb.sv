module rounding_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rx_pkg::*;

  localparam real FABRIC_PERIOD_NS = 10.0;
  localparam int RESET_WEIGHT = 127;
  localparam int SAMPLES = 256;
  localparam int SHIFTS [2] = '{1, 6};

  real period_ns = 7.352;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  logic [PARTITIONS-1:0] fe_valid = '0;
  logic [PARTITIONS-1:0] fe_first = '0;
  logic [FE_BITS-1:0] fe_data [PARTITIONS] = '{default: '0};

  logic dm_valid;
  logic [31:0] dm_data;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [TOP_CHAINS-1:0] scan_out;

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
    .dm_block_strobe(1'b0),
    .dm_code_phase(12'h000),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(2.3);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  int errors = 0;

  // register write, one transfer
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!ahb_hreadyout && waited < 200);
    if (waited >= 200 || ahb_hresp) begin
      $display("ERROR write of %03h not completed", address);
      errors++;
    end
  endtask

  // front-end: element 0 of partition 0 steps through every 8-bit value, all else is 0
  int cycle = -1;

  function automatic logic [7:0] sample(input int frame, input int part);
    return 8'((part == 0) ? frame : 255 - frame);
  endfunction

  always @(posedge clk_core) begin
    int frame;
    if (cycle >= 0) begin
      cycle <= cycle + 1;
      frame = (cycle + 1) / BEATS - 1;
      fe_valid <= '1;
      fe_first <= {PARTITIONS{(cycle + 1) % BEATS == 0}};
      fe_data[0] <= '0;
      if ((cycle + 1) % BEATS == 0 && frame >= 0) begin
        fe_data[0][15:0] <= {sample(frame, 1), sample(frame, 0)};
      end
    end
  end

  // dm samples against the exact total scaled by 2^-s
  int frames_seen = 0;
  int shift = 0;
  real error_sum = 0.0;

  always @(posedge clk_core) begin
    int total;
    real error;
    if (cycle >= 0 && dm_valid && frames_seen < SAMPLES) begin
      for (int part = 0; part < 2; part++) begin
        total = RESET_WEIGHT * int'($signed(sample(frames_seen, part)));
        error = real'($signed(dm_data[16 * part +: 16])) - real'(total) / real'(1 << shift);
        if (error >= 1.0 || error <= -1.0) begin
          $display("ERROR out_shift %0d frame %0d: dm %0d for a total of %0d", shift, frames_seen,
                   $signed(dm_data[16 * part +: 16]), total);
          errors++;
        end
        error_sum += error;
      end
      frames_seen <= frames_seen + 1;
    end
  end

  initial begin
    int limit;
    repeat (4) @(posedge clk_fabric);
    rst_fabric_n = 1'b0;
    #(100.0);
    rst_fabric_n = 1'b1;

    foreach (SHIFTS[k]) begin
      // a core reset restores the reset weights
      cycle = -1;
      fe_valid = '0;
      fe_first = '0;
      rst_core_n = 1'b0;
      #(100.0);
      rst_core_n = 1'b1;
      repeat (4) @(posedge clk_fabric);
      shift = SHIFTS[k];
      ahb_write(12'h004, 32'(shift));
      frames_seen = 0;
      error_sum = 0.0;
      @(negedge clk_core);
      cycle = 0;
      fe_valid = '1;
      fe_first = '1;
      limit = 0;
      while (frames_seen < SAMPLES && limit < BEATS * (SAMPLES + 16)) begin
        @(posedge clk_core);
        limit++;
      end
      if (frames_seen < SAMPLES) begin
        $display("ERROR out_shift %0d: %0d of %0d dm samples", shift, frames_seen, SAMPLES);
        errors++;
      end
      $display("FIGURE mean_error_s%0d %0.4f", shift, error_sum / real'(2 * SAMPLES));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
