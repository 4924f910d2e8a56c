module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_in_reset,
  input  logic        bridge_ready,
  input  logic        bridge_done,
  input  logic        bridge_error,
  output logic        bridge_start,
  output logic [9:0]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        address_phase;
  logic [9:0]  address;
  logic        write;

  assign address_phase = hsel && hready && htrans[1];

  // address phase capture
  always_ff @(posedge clk) begin
    if (address_phase) begin
      address <= haddr[11:2];
      write <= hwrite;
    end
  end

  // write data is on the bus from the first data phase cycle on
  assign bridge_start = (state == DATA) && bridge_ready && !core_in_reset;
  assign bridge_address = address;
  assign bridge_write = write;
  assign bridge_write_data = hwdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          if (address_phase) begin
            hreadyout <= 1'b0;
            if (hsize != 3'd2 || core_in_reset) begin
              state <= ERROR;
              hresp <= 1'b1;
            end else begin
              state <= DATA;
            end
          end
        end
        DATA: begin
          if (core_in_reset) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (bridge_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (bridge_error) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (bridge_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
