module despreader
  import rx_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,
  input  logic [FE_BITS-1:0]           sample_data,
  input  logic [BEAT_BITS-1:0]         beat,
  input  logic                         chip,
  input  logic [13:0]                  block_phase,
  output logic [LANES-1:0][8:0]        despread_i,
  output logic [LANES-1:0][8:0]        despread_q,
  output logic [BEAT_BITS-1:0]         despread_beat,
  output logic                         first_frame
);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      despread_i <= '0;
      despread_q <= '0;
      despread_beat <= '0;
      first_frame <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic signed [8:0] sample_i;
        logic signed [8:0] sample_q;

        sample_i = 9'(signed'(sample_data[16*l +: 8]));
        sample_q = 9'(signed'(sample_data[16*l+8 +: 8]));
        despread_i[l] <= chip ? -sample_i : sample_i;
        despread_q[l] <= chip ? -sample_q : sample_q;
      end
      despread_beat <= beat;
      first_frame <= block_phase < 14'(BEATS);
    end
  end

endmodule
