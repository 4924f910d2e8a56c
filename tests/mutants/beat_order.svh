// pilot inputs as the top gives them to a partition, checked at the top by
// beat_order_proof: the beat stays at 0 only until the first block start
// after reset and advances by one in every cycle after it, blocks start on
// beat 0, and no block starts in the 15 cycles after another one
logic [BEAT_BITS-1:0] last_beat;
logic [4:0]           since_start;
logic                 begun;

always_ff @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    last_beat <= '0;
    since_start <= 5'd16;
    begun <= 1'b0;
  end else begin
    last_beat <= pilot_beat;
    begun <= begun || pilot_block_start;
    if (pilot_block_start) begin
      since_start <= '0;
    end else if (since_start != 5'd16) begin
      since_start <= since_start + 5'd1;
    end
  end
end

logic beat_in_order;
logic start_on_frame;
logic start_spaced;

assign beat_in_order = rst_n ? (pilot_beat == last_beat + 1'b1 || (pilot_beat == '0 && last_beat == '0 && !begun))
                             : (pilot_beat == '0 && !pilot_block_start);
assign start_on_frame = !pilot_block_start || pilot_beat == '0;
assign start_spaced = !pilot_block_start || since_start == 5'd16;
