module history_memory
  import rx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [LANES-1:0]       write_valid,
  input  logic [LANES-1:0][3:0]  write_element,
  input  logic [5:0]             write_slot,
  input  logic [LANES-1:0][31:0] write_data,
  input  logic                   read_valid,
  input  logic [3:0]             read_element,
  input  logic [5:0]             read_slot,
  output logic [31:0]            read_data
);

  localparam int BANKS = 4;
  localparam int CHANNELS = 2;

  logic [LANES-1:0]       write_pending;
  logic [LANES-1:0]       write_clk;
  logic [LANES-1:0][7:0]  write_row;
  logic [LANES-1:0][1:0]  write_bank;
  logic [LANES-1:0][31:0] write_word;

  logic [CHANNELS-1:0]      address_clk;
  logic [CHANNELS-1:0][7:0] read_row;
  logic [BANKS-1:0]         read_request;
  logic [BANKS-1:0]         read_arrival;
  logic [BANKS-1:0]         read_captured;
  logic [BANKS-1:0][31:0]   bank_data;
  logic [BANKS-1:0]         capture_clk;
  logic [BANKS-1:0][31:0]   capture;

  logic [CHANNELS-1:0]       channel_clk;
  logic [CHANNELS-1:0]       channel_load;
  logic [CHANNELS-1:0][31:0] channel_word;
  logic                      mouth_select;

  // write registers, one per lane
  for (genvar l = 0; l < LANES; l++) begin : lane_writes
    logic [7:0]  row;
    logic [1:0]  bank;
    logic [31:0] word;

    clock_gate u_write_gate (
      .clk(clk),
      .enable(write_valid[l]),
      .test_enable(test_enable),
      .gated_clk(write_clk[l])
    );

    always_ff @(posedge write_clk[l] or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
        bank <= '0;
        word <= '0;
      end else begin
        row <= {write_slot, write_element[l][3:2]};
        bank <= write_element[l][1:0];
        word <= write_data[l];
      end
    end

    assign write_row[l] = row;
    assign write_bank[l] = bank;
    assign write_word[l] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      write_pending <= write_valid;
    end
  end

  // read address, one row register per pin channel
  for (genvar c = 0; c < CHANNELS; c++) begin : channel_addresses
    logic [7:0] row;

    clock_gate u_address_gate (
      .clk(clk),
      .enable(read_valid && read_element[0] == c[0]),
      .test_enable(test_enable),
      .gated_clk(address_clk[c])
    );

    always_ff @(posedge address_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= {read_slot, read_element[3:2]};
      end
    end

    assign read_row[c] = row;
  end

  // read timing per bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= '0;
      read_arrival <= '0;
      read_captured <= '0;
      mouth_select <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_request[b] <= read_valid && read_element[1:0] == 2'(b);
      end
      read_arrival <= read_request;
      read_captured <= read_arrival;
      mouth_select <= read_captured[1] || read_captured[3];
    end
  end

  // banks and capture rows at their pins
  for (genvar b = 0; b < BANKS; b++) begin : banks
    localparam int LANE = b % LANES;
    localparam int CHANNEL = b % CHANNELS;

    logic [31:0] captured_word;

    history_bank u_bank (
      .clk(clk),
      .write_enable(write_pending[LANE] && write_bank[LANE] == 2'(b)),
      .write_row(write_row[LANE]),
      .write_data(write_word[LANE]),
      .read_enable(read_request[b]),
      .read_row(read_row[CHANNEL]),
      .read_data(bank_data[b])
    );

    clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_arrival[b]),
      .test_enable(test_enable),
      .gated_clk(capture_clk[b])
    );

    always_ff @(posedge capture_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        captured_word <= '0;
      end else begin
        captured_word <= bank_data[b];
      end
    end

    assign capture[b] = captured_word;
  end

  // two-way select inside each pin channel
  for (genvar c = 0; c < CHANNELS; c++) begin : channels
    logic [31:0] word;

    assign channel_load[c] = read_captured[c] || read_captured[c + 2];

    clock_gate u_channel_gate (
      .clk(clk),
      .enable(channel_load[c]),
      .test_enable(test_enable),
      .gated_clk(channel_clk[c])
    );

    always_ff @(posedge channel_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= read_captured[c + 2] ? capture[c + 2] : capture[c];
      end
    end

    assign channel_word[c] = word;
  end

  // select at the channel mouths
  assign read_data = mouth_select ? channel_word[1] : channel_word[0];

endmodule
