module subarray_regs
  import rx_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        cfg_sel,
  input  logic                        cfg_write,
  input  logic [5:0]                  cfg_addr,
  // only STATUS takes a write, and only its bit 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                 cfg_rdata,
  input  logic [ELEMENTS-1:0][15:0]   active_weights,
  input  logic                        update_done,
  input  logic [12:0]                 update_phase,
  input  logic                        first_mismatch,
  input  logic                        started,
  input  logic [15:0]                 written_count,
  input  logic [15:0]                 dropped_count
);

  localparam logic [5:0] ADDRESS_UPDATES = 6'd8;
  localparam logic [5:0] ADDRESS_LAST_WRITE = 6'd9;
  localparam logic [5:0] ADDRESS_STATUS = 6'd10;
  localparam logic [5:0] ADDRESS_WRITTEN = 6'd11;
  localparam logic [5:0] ADDRESS_DROPPED = 6'd12;

  logic request;
  logic request_write;
  logic [5:0] address;
  logic write_bit;
  logic request_clk;

  // bus registers at the pins
  clock_gate u_request_gate (
    .clk(clk_core),
    .enable(cfg_sel),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_sel;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      address <= '0;
      write_bit <= 1'b0;
    end else begin
      request_write <= cfg_write;
      address <= cfg_addr;
      write_bit <= cfg_wdata[0];
    end
  end

  // update count and last write
  logic [15:0] updates;
  logic [12:0] last_write;
  logic update_clk;

  clock_gate u_update_gate (
    .clk(clk_core),
    .enable(update_done),
    .test_enable(test_enable),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      updates <= '0;
      last_write <= '0;
    end else begin
      updates <= updates + 16'd1;
      last_write <= update_phase;
    end
  end

  // status, set wins over clear
  logic first_error;
  logic clear_first_error;

  assign clear_first_error = request && request_write && address == ADDRESS_STATUS && write_bit;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      first_error <= 1'b0;
    end else if (first_mismatch) begin
      first_error <= 1'b1;
    end else if (clear_first_error) begin
      first_error <= 1'b0;
    end
  end

  // read data
  logic [31:0] read_word;
  logic read_clk;

  always_comb begin
    read_word = '0;
    if (address < 6'(ELEMENTS / 2)) begin
      read_word = {active_weights[2 * address[2:0] + 1], active_weights[2 * address[2:0]]};
    end else begin
      case (address)
        ADDRESS_UPDATES:    read_word[15:0] = updates;
        ADDRESS_LAST_WRITE: read_word[12:0] = last_write;
        ADDRESS_STATUS:     read_word[1:0] = {started, first_error};
        ADDRESS_WRITTEN:    read_word[15:0] = written_count;
        ADDRESS_DROPPED:    read_word[15:0] = dropped_count;
        default:            read_word = '0;
      endcase
    end
  end

  clock_gate u_read_gate (
    .clk(clk_core),
    .enable(request && !request_write),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_word;
    end
  end

endmodule
