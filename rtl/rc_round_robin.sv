// ============================================================================
// rc_round_robin.sv : four-way round-robin pick after the last winner
// ============================================================================

module rc_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic       found,
  output logic [3:0] pick,
  output logic [1:0] pick_index
);

  logic [3:0] after_last;
  logic [3:0] candidates;

  // Requests above the last winner go first, then the lowest of all.
  assign after_last = request & (4'b1110 << last);
  assign candidates = after_last != '0 ? after_last : request;
  assign pick       = candidates & ~(candidates - 4'd1);
  assign found      = request != '0;

  always_comb begin
    pick_index = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (pick[k]) begin
        pick_index = 2'(k);
      end
    end
  end

endmodule
