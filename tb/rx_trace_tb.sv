module rx_trace_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rx_pkg::*;
  import rx_stimulus_pkg::*;

  localparam real FABRIC_PERIOD_NS = 10.0;
  localparam real RESET_NS = 100.0;
  localparam int AHB_TIMEOUT = 400;
  localparam int REPORT_LIMIT = 10;
  localparam int LOCK_LEAD = 64;
  localparam int FIRST_OUTPUT = BEATS + BEATS - 1 + LATENCY;
  localparam int CHECK_END = FIRST_OUTPUT + BEATS * TRACE_FRAMES;
  localparam int END_CYCLE = CHECK_END + 2 * BEATS;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;

  localparam string PARTITION_NAMES [PARTITION_WORDS] = '{
    "WEIGHT0", "WEIGHT1", "WEIGHT2", "WEIGHT3", "WEIGHT4", "WEIGHT5", "WEIGHT6", "WEIGHT7",
    "UPDATES", "LAST_WRITE", "STATUS", "WRITTEN", "DROPPED"
  };
  localparam string TOP_NAMES [TOP_WORDS] = '{"ALIGN_ACTIVE", "STATUS", "MOVES", "LAST_DIFF", "BLOCKS"};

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
  logic dm_block_strobe = 1'b0;
  logic [11:0] dm_code_phase = '0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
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
    .dm_block_strobe(dm_block_strobe),
    .dm_code_phase(dm_code_phase),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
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

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(3.1);
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  // expected trace
  logic [31:0] dm_expected [0:TRACE_FRAMES];
  logic [31:0] registers_expected [0:TRACE_BLOCKS * BLOCK_WORDS];
  logic [31:0] id_expected [0:1];

  initial begin
    $readmemh("tests/cases/trace_dm.hex", dm_expected);
    $readmemh("tests/cases/trace_registers.hex", registers_expected);
    $readmemh("tests/cases/trace_id.hex", id_expected);
  end

  // mismatch log
  int mismatches = 0;
  int dm_mismatches = 0;
  int register_mismatches = 0;

  function automatic void mismatch(input string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      $display("mismatch: %s", text);
    end
  endfunction

  // core cycle count and lock plan
  int cycle = 0;
  int lock_cycle = -1;
  logic [31:0] noise [PARTITIONS][LANES];
  int offset [PARTITIONS];

  function automatic string moment();
    if (lock_cycle < 0) begin
      return $sformatf("core cycle %0d, before lock", cycle);
    end
    return $sformatf("cycle %0d from lock", cycle - lock_cycle);
  endfunction

  initial begin
    for (int p = 0; p < PARTITIONS; p++) begin
      offset[p] = partition_offset(TRACE_ALIGN, p);
      for (int lane = 0; lane < LANES; lane++) begin
        noise[p][lane] = NOISE_SEEDS[p][lane];
      end
    end
  end

  // front-end streams and strobe, driven for the next cycle
  always @(posedge clk_core) begin
    int next;
    int position;
    int strobe_offset;
    logic [31:0] lane_noise [LANES];
    next = cycle + 1;
    cycle <= next;
    position = next - lock_cycle - BEATS;

    if (lock_cycle < 0 || next < lock_cycle) begin
      fe_valid <= '0;
      fe_first <= {PARTITIONS{next % BEATS == 0}};
      for (int p = 0; p < PARTITIONS; p++) begin
        fe_data[p] <= '0;
      end
    end else begin
      fe_valid <= '1;
      fe_first <= {PARTITIONS{(position & 7) == 0}};
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          noise[p][lane] = xorshift(noise[p][lane]);
          lane_noise[lane] = noise[p][lane];
        end
        fe_data[p] <= beat_word(p, offset[p], position, lane_noise);
      end
    end

    strobe_offset = position - LATENCY - STROBE_PHASE;
    if (lock_cycle >= 0 && strobe_offset >= 0 && strobe_offset % BLOCK_CYCLES == 0
        && strobe_offset / BLOCK_CYCLES < TRACE_BLOCKS) begin
      dm_block_strobe <= 1'b1;
      dm_code_phase <= 12'(STROBE_PHASE + (strobe_offset / BLOCK_CYCLES) % 3 - 1);
    end else begin
      dm_block_strobe <= 1'b0;
      dm_code_phase <= '0;
    end
  end

  // demodulator output
  logic reset_done = 1'b0;
  logic dm_seen = 1'b0;
  logic [31:0] dm_last = '0;

  always @(posedge clk_core) begin
    int relative;
    int frame;
    logic expected_valid;
    if (reset_done && (lock_cycle < 0 || cycle < lock_cycle + CHECK_END)) begin
      relative = lock_cycle < 0 ? -1 : cycle - lock_cycle;
      frame = (relative - FIRST_OUTPUT) / BEATS;
      expected_valid = relative >= FIRST_OUTPUT && (relative - FIRST_OUTPUT) % BEATS == 0;
      if (dm_valid !== expected_valid) begin
        dm_mismatches++;
        mismatch($sformatf("%s: dm_valid %b, expected %b", moment(), dm_valid, expected_valid));
      end
      if (expected_valid && dm_data !== dm_expected[frame + 1]) begin
        dm_mismatches++;
        mismatch($sformatf("%s, block %0d frame %0d: dm_data %08h, expected %08h",
                           moment(), frame / BLOCK_FRAMES, frame % BLOCK_FRAMES, dm_data, dm_expected[frame + 1]));
      end
      if (!dm_valid && dm_seen && dm_data !== dm_last) begin
        dm_mismatches++;
        mismatch($sformatf("%s: dm_data changed to %08h without dm_valid", moment(), dm_data));
      end
      if (dm_valid) begin
        dm_seen <= 1'b1;
        dm_last <= dm_data;
      end
    end
  end

  // register port
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge clk_fabric);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'b010;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!ahb_hreadyout && waited < AHB_TIMEOUT);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write_data;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (!ahb_hreadyout && waited < AHB_TIMEOUT);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= AHB_TIMEOUT) begin
      mismatch($sformatf("AHB transfer to %03h never completed", address));
      error = 1'b1;
    end
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected, input string text);
    logic [31:0] value;
    logic error;
    ahb_transfer(1'b0, address, '0, value, error);
    if (error || value !== expected) begin
      register_mismatches++;
      mismatch($sformatf("%s: %s read %08h (error %b), expected %08h", moment(), text, value, error, expected));
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic check_block(input int block);
    int start;
    int base;
    start = lock_cycle + BEATS + block * BLOCK_CYCLES;
    base = 1 + block * BLOCK_WORDS;
    wait_cycle(start + READ_PHASE);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int word = 0; word < PARTITION_WORDS; word++) begin
        ahb_check(12'(256 * (p + 1) + 4 * word), registers_expected[base + p * PARTITION_WORDS + word],
                  $sformatf("block %0d partition %0d %s", block, p, PARTITION_NAMES[word]));
      end
    end
    for (int word = 0; word < TOP_WORDS; word++) begin
      ahb_check(12'(4 * (word + 3)), registers_expected[base + PARTITIONS * PARTITION_WORDS + word],
                $sformatf("block %0d top %s", block, TOP_NAMES[word]));
    end
    if (cycle > start + READ_LIMIT) begin
      mismatch($sformatf("register reads of block %0d ended at phase %0d, after %0d", block, cycle - start,
                         READ_LIMIT));
    end
  endtask

  // sequence
  initial begin
    logic [31:0] value;
    logic error;

    // the synchronizers load 1 first, so that every reset sees a falling edge
    repeat (4) @(posedge clk_fabric);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    reset_done = 1'b1;
    repeat (20) @(posedge clk_fabric);

    if (dm_expected[0] != TRACE_FRAMES || registers_expected[0] != TRACE_BLOCKS * BLOCK_WORDS
        || id_expected[0] !== 32'd1) begin
      mismatch("expected files do not match the trace scenario; regenerate them");
    end

    // configuration before lock
    ahb_transfer(1'b1, 12'h008, TRACE_ALIGN, value, error);
    if (error) begin
      mismatch("ALIGN write answered ERROR");
    end
    ahb_check(12'h000, id_expected[1], "ID");
    ahb_check(12'h004, CONTROL_RESET, "CONTROL");
    ahb_check(12'h008, TRACE_ALIGN, "ALIGN");
    ahb_check(12'h00C, '0, "ALIGN_ACTIVE before lock");
    ahb_check(12'h010, '0, "STATUS before lock");

    @(posedge clk_core);
    lock_cycle = cycle + LOCK_LEAD;

    for (int block = 0; block < TRACE_BLOCKS; block++) begin
      check_block(block);
    end
    wait_cycle(lock_cycle + END_CYCLE);

    if (mismatches == 0) begin
      $display("trace of %0d blocks matches the reference model", TRACE_BLOCKS);
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches: %0d on the dm port, %0d in registers", mismatches, dm_mismatches,
               register_mismatches);
      $display("BENCH FAIL");
      $error("trace differs from the reference model");
    end
    $finish;
  end

  // watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = 1.2 * period_ns * real'(TRACE_BLOCKS * BLOCK_CYCLES + 20000) + 2000.0;
    #(limit_ns);
    $display("BENCH FAIL");
    $error("watchdog: trace not finished after %0.0f ns", limit_ns);
    $finish;
  end

endmodule
