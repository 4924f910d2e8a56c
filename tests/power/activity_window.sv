`ifndef WINDOW_DEPTH
`define WINDOW_DEPTH 0
`endif

module activity_window;

  timeunit 1ns;
  timeprecision 1ps;

  real from_ns;
  real to_ns;
  string dump_file;
  bit to_end;
  bit complete = 1'b0;

  // without +window_to_ns the window runs to the end of the run
  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_vcd=%s", dump_file))
      $fatal(1, "WINDOW needs +window_from_ns and +window_vcd");
    to_end = !$value$plusargs("window_to_ns=%f", to_ns);
    if (from_ns < 0.0 || (!to_end && to_ns <= from_ns))
      $fatal(1, "WINDOW %0.3f to %0.3f ns is empty", from_ns, to_ns);
    $dumpfile(dump_file);
    #(from_ns);

    // the power step reads each cell's own pins, so a depth must reach the cells
    $dumpvars(`WINDOW_DEPTH, `WINDOW_SCOPE);
    if (!to_end) begin
      #(to_ns - from_ns);
      $dumpflush;
      complete = 1'b1;
      $display("WINDOW complete, %0.3f to %0.3f ns", from_ns, to_ns);
      $finish;
    end
  end

  final begin
    if (to_end && $realtime > from_ns)
      $display("WINDOW complete, %0.3f ns to the end of the run at %0.3f ns", from_ns, $realtime);
    else if (!complete)
      $display("WINDOW incomplete, the run ended at %0.3f ns before %0.3f ns", $realtime, to_end ? from_ns : to_ns);
  end

endmodule
