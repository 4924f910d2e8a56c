module cdc_bridge (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_enable,
  input  logic        fabric_start,
  input  logic [9:0]  fabric_address,
  input  logic        fabric_write,
  input  logic [31:0] fabric_write_data,
  output logic        fabric_ready,
  output logic        fabric_done,
  output logic        fabric_error,
  output logic [31:0] fabric_read_data,
  output logic        fabric_core_in_reset,
  output logic        core_access,
  output logic [9:0]  core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_done,
  input  logic [31:0] core_read_data
);

  logic        request;
  logic        acknowledge;
  logic        acknowledge_fabric;
  logic        core_running_fabric;
  logic [9:0]  hold_address;
  logic        hold_write;
  logic [31:0] hold_write_data;
  logic        hold_clk;
  logic        response_clk;
  logic        request_core;
  logic        request_seen_low;
  logic        busy;
  logic        start;
  logic        command_clk;
  logic [31:0] read_data;
  logic        read_data_clk;

  // fabric half

  // the acknowledge reads as high after a fabric reset, so no request
  // starts until the core half is seen idle
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(acknowledge),
    .q(acknowledge_fabric)
  );

  // the released core reset is also read as data here, on purpose
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .d(rst_core_n),
    .q(core_running_fabric)
  );

  assign fabric_core_in_reset = !core_running_fabric;
  assign fabric_ready = !request && !acknowledge_fabric;
  assign fabric_error = request && !core_running_fabric;
  assign fabric_done = request && core_running_fabric && acknowledge_fabric;

  // holding registers have no reset
  clock_gate u_hold_gate (
    .clk(clk_fabric),
    .enable(fabric_start),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address <= fabric_address;
    hold_write <= fabric_write;
    hold_write_data <= fabric_write_data;
  end

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      request <= 1'b0;
    end else if (fabric_start) begin
      request <= 1'b1;
    end else if (fabric_error || fabric_done) begin
      request <= 1'b0;
    end
  end

  clock_gate u_response_gate (
    .clk(clk_fabric),
    .enable(fabric_done),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      fabric_read_data <= '0;
    end else begin
      fabric_read_data <= read_data;
    end
  end

  // core half

  // reads as high after a core reset, so a request left standing is
  // never taken for a new one
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(request),
    .q(request_core)
  );

  assign start = request_core && request_seen_low && !acknowledge && !busy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_core) begin
      request_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      core_access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_access <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (core_done) begin
        busy <= 1'b0;
      end
      if (core_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_command_gate (
    .clk(clk_core),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_address <= '0;
      core_write <= 1'b0;
      core_write_data <= '0;
    end else begin
      core_address <= hold_address;
      core_write <= hold_write;
      core_write_data <= hold_write_data;
    end
  end

  // read data stays put while the acknowledge is high
  clock_gate u_read_data_gate (
    .clk(clk_core),
    .enable(core_done),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  // no reset: a core reset that lands after the acknowledge must not clear
  // the word before the fabric half has taken it
  always_ff @(posedge read_data_clk) begin
    read_data <= core_read_data;
  end

endmodule
