// the clock toggles in every solver step, so that no run holds it still
module clock_toggles (
  input clk
);

  (* gclk *) wire step;
  reg last_clk;
  reg started = 1'b0;

  always @(posedge step) begin
    last_clk <= clk;
    started <= 1'b1;
  end

  always @* begin
    if (started) begin
      assume (clk != last_clk);
    end
  end

endmodule
