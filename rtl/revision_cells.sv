module revision_cells #(
  parameter logic [7:0] VALUE = 8'd0
) (
  output logic [7:0] revision
);

  // each bit is a tie cell of its own, since synthesis would fold a constant
  // into the read mux, and a metal change can move its load to a tie of the
  // other polarity
  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (VALUE[i]) begin : g_tie
      sg13g2_tiehi u_cell (
        .L_HI(revision[i])
      );
    end else begin : g_tie
      sg13g2_tielo u_cell (
        .L_LO(revision[i])
      );
    end
  end

endmodule
