module subarray_align
  import rx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 capture,
  input  logic                                 offset_load,
  input  logic [PARTITIONS-1:0][2:0]           offset,
  input  logic [PARTITIONS-1:0]                ps_valid,
  input  logic [PARTITIONS-1:0][2*PS_BITS-1:0] ps_data,
  output logic [PARTITIONS-1:0][2*PS_BITS-1:0] aligned
);

  localparam int ENTRIES = 6;

  logic [PARTITIONS-1:0][2:0] select;
  logic                       select_clk;
  logic [2:0]                 newest;
  logic [2:0]                 write_entry;
  logic [2:0]                 newest_next;

  // frames two to seven back in a ring of six entries
  // A capture writes one entry instead of moving a seven-deep line, so the
  // other entries keep their clocks and outputs still. Entries that were
  // never written read as the line's reset value. The ring loads from the
  // first line stage rather than the capture register, which keeps every
  // register within the fanout limit.
  assign write_entry = (newest == 3'(ENTRIES - 1)) ? '0 : newest + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
    end else if (capture) begin
      newest <= write_entry;
    end
  end

  // offsets of the block that holds the frame being summed
  clock_gate u_select_gate (
    .clk(clk),
    .enable(offset_load),
    .test_enable(test_enable),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= offset;
    end
  end

  assign newest_next = capture ? write_entry : newest;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic [2*PS_BITS-1:0]              captured;
    logic [2*PS_BITS-1:0]              first;
    logic [ENTRIES-1:0][2*PS_BITS-1:0] ring;
    logic [ENTRIES+1:0][2*PS_BITS-1:0] taps;
    logic [2:0]                        select_next;
    logic [3:0]                        back;
    logic [2:0]                        read_next;
    logic [2:0]                        read_code;
    logic                              capture_clk;
    logic [ENTRIES-1:0]                entry_clk;

    // each partition's capture and entries have gates of their own, so that
    // their branches stay short and alike and the copies into the ring need
    // little hold padding
    clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(test_enable),
      .gated_clk(capture_clk)
    );

    for (genvar e = 0; e < ENTRIES; e++) begin : g_gate
      clock_gate u_entry_gate (
        .clk(clk),
        .enable(capture && write_entry == 3'(e)),
        .test_enable(test_enable),
        .gated_clk(entry_clk[e])
      );
    end

    // capture and the first line stage
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
        first <= '0;
      end else begin
        captured <= ps_valid[p] ? ps_data[p] : '0;
        first <= captured;
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      always_ff @(posedge entry_clk[e] or negedge rst_n) begin
        if (!rst_n) begin
          ring[e] <= '0;
        end else begin
          ring[e] <= first;
        end
      end
    end

    // read code: 7 takes the capture, 6 the first stage, else the ring entry
    // that many frames back from the newest, counted modulo six; registered
    // from the next newest entry and offset, so the data path sees a
    // register at the select as the line's taps did
    assign select_next = offset_load ? offset[p] : select[p];
    assign back = 4'(newest_next) + 4'd8 - 4'(select_next);

    always_comb begin
      if (select_next == 3'd0) begin
        read_next = 3'd7;
      end else if (select_next == 3'd1) begin
        read_next = 3'd6;
      end else if (back >= 4'(ENTRIES)) begin
        read_next = 3'(back - 4'(ENTRIES));
      end else begin
        read_next = 3'(back);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_code <= 3'd7;
      end else begin
        read_code <= read_next;
      end
    end

    assign taps = {captured, first, ring};
    assign aligned[p] = taps[read_code];
  end

endmodule
