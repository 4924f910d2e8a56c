module core_regs
  import rx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     access,
  input  logic [9:0]               address,
  input  logic                     write,
  input  logic [31:0]              write_data,
  output logic                     done,
  output logic [31:0]              read_data,
  output logic [2:0]               out_shift,
  output logic [11:0]              align_shadow,
  output logic [11:0]              align_next,
  input  logic [11:0]              align_active,
  input  logic                     locked,
  input  logic                     move_scheduled,
  input  logic [15:0]              moves,
  input  logic [12:0]              last_diff,
  input  logic [15:0]              blocks,
  output logic [PARTITIONS-1:0]    cfg_sel,
  output logic                     cfg_write,
  output logic [5:0]               cfg_addr,
  output logic [31:0]              cfg_wdata,
  input  logic [PARTITIONS-1:0][31:0] cfg_rdata
);

  localparam logic [7:0] REVISION = 8'd1;

  logic        top_access;
  logic        partition_access;
  logic [1:0]  partition;
  logic        control_write;
  logic        align_write;
  logic        control_clk;
  logic        align_clk;
  logic        cfg_clk;
  logic        top_read_clk;
  logic [31:0] top_word;
  logic [31:0] top_read_data;
  logic [2:0]  step;
  logic        read_from_partition;
  logic [1:0]  read_partition;
  logic [7:0]  revision;

  // byte 0x000 to 0x0ff is the top, 0x100 * (p + 1) partition p
  assign top_access = access && (address[9:6] == 4'd0);
  assign partition_access = access && (address[9:6] >= 4'd1) && (address[9:6] <= 4'd4);
  assign partition = address[7:6] - 2'd1;

  assign control_write = top_access && write && (address[5:0] == 6'd1);
  assign align_write = top_access && write && (address[5:0] == 6'd2);

  // writable registers
  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_write),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift <= 3'd6;
    end else begin
      out_shift <= write_data[2:0];
    end
  end

  clock_gate u_align_gate (
    .clk(clk),
    .enable(align_write),
    .test_enable(test_enable),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_shadow <= '0;
    end else begin
      align_shadow <= align_next;
    end
  end

  // shadow value as seen in the next cycle
  always_comb begin
    align_next = align_shadow;
    if (align_write) begin
      align_next = {write_data[14:12], write_data[10:8], write_data[6:4], write_data[2:0]};
    end
  end

  // revision field of ID
  revision_cells #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  // top read
  always_comb begin
    top_word = '0;
    case (address[5:0])
      6'd0: top_word = {16'h5258, revision, 8'(LANES)};
      6'd1: top_word[2:0] = out_shift;
      6'd2: top_word[14:0] = {align_shadow[11:9], 1'b0, align_shadow[8:6], 1'b0, align_shadow[5:3], 1'b0, align_shadow[2:0]};
      6'd3: top_word[14:0] = {align_active[11:9], 1'b0, align_active[8:6], 1'b0, align_active[5:3], 1'b0, align_active[2:0]};
      6'd4: top_word[1:0] = {move_scheduled, locked};
      6'd5: top_word[15:0] = moves;
      6'd6: top_word[12:0] = last_diff;
      6'd7: top_word[15:0] = blocks;
      default: top_word = '0;
    endcase
  end

  clock_gate u_top_read_gate (
    .clk(clk),
    .enable(access),
    .test_enable(test_enable),
    .gated_clk(top_read_clk)
  );

  always_ff @(posedge top_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      top_read_data <= '0;
      read_from_partition <= 1'b0;
      read_partition <= '0;
    end else begin
      top_read_data <= (top_access && !write) ? top_word : '0;
      read_from_partition <= partition_access && !write;
      read_partition <= partition;
    end
  end

  // cfg bus
  clock_gate u_cfg_gate (
    .clk(clk),
    .enable(partition_access),
    .test_enable(test_enable),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_write <= write;
      cfg_addr <= address[5:0];
      cfg_wdata <= write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_sel <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        cfg_sel[p] <= partition_access && (partition == 2'(p));
      end
    end
  end

  // every access ends in the third cycle, when partition read data has arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[1:0], access};
    end
  end

  assign done = step[2];
  assign read_data = read_from_partition ? cfg_rdata[read_partition] : top_read_data;

endmodule
