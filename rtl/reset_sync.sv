module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released_n;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_release (
    .clk(clk),
    .rst_n(rst_in_n),
    .d(1'b1),
    .q(released_n)
  );

  // scan drives the reset port straight through so the flops are controllable
  assign rst_out_n = scan_mode ? rst_in_n : released_n;

endmodule
