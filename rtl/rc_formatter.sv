// ============================================================================
// rc_formatter.sv : measurement record beats and link credits
// ============================================================================

module rc_formatter
  import rc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [15:0]   latest_block,

  input  logic          record_valid,
  output logic          record_accept,
  input  logic [8:0]    record_channel,
  input  logic [1:0]    record_signal,
  input  logic [7:0]    record_reflected,
  input  logic [15:0]   record_flags,
  input  logic [39:0]   record_prompt,
  input  logic [23:0]   record_disc,
  input  logic [39:0]   record_power,
  input  logic [105:0]  record_state,

  // measurement port
  output logic          meas_valid,
  output logic [127:0]  meas_data,
  input  logic          meas_credit
);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [3:0] credits;
  logic       second_pending;

  assign record_accept = record_valid && !second_pending && credits >= 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(TOP_MEAS_DEPTH);
    end else begin
      credits <= credits + {3'd0, meas_credit} - (record_accept ? 4'd2 : 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Block index
  // --------------------------------------------------------------------------

  // the largest index not above the latest block with the record's low 7 bits
  logic [6:0]  block_distance;
  logic [15:0] block_index;

  assign block_distance = latest_block[6:0] - record_flags[14:8];
  assign block_index    = latest_block - {9'd0, block_distance};

  // --------------------------------------------------------------------------
  // Beats
  // --------------------------------------------------------------------------

  logic [115:0] second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_valid     <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      meas_valid     <= record_accept || second_pending;
      second_pending <= record_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (record_accept) begin
      meas_data   <= {record_power,
                      record_disc,
                      28'd0,
                      record_signal,
                      record_flags[15],
                      record_flags[7],
                      record_flags[6],
                      record_flags[5:0],
                      block_index,
                      record_channel};
      second_beat <= {record_reflected,
                      record_state[39:0],
                      record_state[51:40],
                      record_state[67:52],
                      record_prompt};
    end else if (second_pending) begin
      meas_data <= {12'd0, second_beat};
    end
  end

endmodule
