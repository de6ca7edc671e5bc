// ============================================================================
// rc_dump_buffer.sv : one dump record per lane, sent on a grant
// ============================================================================

module rc_dump_buffer
  import rc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0]              capture,
  input  logic [LANES-1:0][DUMP_BITS-1:0] record,

  output logic                          dmp_request,
  input  logic                          dmp_grant,
  output logic                          dmp_valid,
  output logic [127:0]                  dmp_data,

  output logic [LANES-1:0][15:0]        drop_count
);

  // Stored bits: [486:0], the drop flag, [503:488] and [537:512] of the
  // record. The reserved fields leave as 0.
  localparam int STORED_BITS = 530;

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  logic [LANES-1:0][STORED_BITS-1:0]  stored;
  logic [LANES-1:0]                   held;
  logic [LANES-1:0]                   dropped;
  logic [LANES-1:0]                   keep;
  logic [LANES-1:0]                   release_record;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      keep[l] = capture[l] && !held[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (keep[l]) begin
        stored[l] <= {record[l][537:512], record[l][503:488], dropped[l], record[l][486:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= '0;
      dropped    <= '0;
      drop_count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (keep[l]) begin
          held[l]    <= 1'b1;
          dropped[l] <= 1'b0;
        end else if (release_record[l]) begin
          held[l] <= 1'b0;
        end
        if (capture[l] && held[l]) begin
          dropped[l] <= 1'b1;
          if (drop_count[l] != 16'hffff) begin
            drop_count[l] <= drop_count[l] + 16'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Age order of records that no grant has claimed
  // --------------------------------------------------------------------------
  // Captures come one lane a cycle, so one push a cycle is enough.
  logic [LANES-1:0][LANE_BITS-1:0]  order;
  logic [LANE_BITS:0]               waiting;
  logic                             push;
  logic [LANE_BITS-1:0]             push_lane;
  logic                             claim;

  always_comb begin
    push      = 1'b0;
    push_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (keep[l]) begin
        push      = 1'b1;
        push_lane = LANE_BITS'(l);
      end
    end
  end

  logic sending;

  assign claim = dmp_grant && !sending && (waiting != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + push - claim;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES - 1; i++) begin
      if (claim) begin
        order[i] <= order[i + 1];
      end
    end
    if (push) begin
      order[waiting - claim] <= push_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dmp_request <= 1'b0;
    end else begin
      dmp_request <= (waiting + push - claim) != '0;
    end
  end

  // --------------------------------------------------------------------------
  // Five beats from the grant
  // --------------------------------------------------------------------------
  logic [LANE_BITS-1:0]  send_lane;
  logic [2:0]            beat;
  logic [LANE_BITS-1:0]  beat_lane;
  logic [2:0]            beat_index;
  logic [DUMP_BITS-1:0]  full_record;

  assign beat_lane  = claim ? order[0] : send_lane;
  assign beat_index = claim ? 3'd0 : beat;

  always_comb begin
    full_record            = '0;
    full_record[503:0]     = stored[beat_lane][503:0];
    full_record[537:512]   = stored[beat_lane][529:504];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      send_lane <= '0;
      beat      <= '0;
      dmp_valid <= 1'b0;
    end else begin
      dmp_valid <= claim || sending;
      if (claim) begin
        sending   <= 1'b1;
        send_lane <= order[0];
        beat      <= 3'd1;
      end else if (sending) begin
        beat <= beat + 3'd1;
        if (beat == 3'(DUMP_BEATS - 1)) begin
          sending <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      release_record[l] = sending && (beat == 3'(DUMP_BEATS - 1)) && (send_lane == LANE_BITS'(l));
    end
  end

  always_ff @(posedge clk) begin
    case (beat_index)
      3'd0:    dmp_data <= full_record[127:0];
      3'd1:    dmp_data <= full_record[255:128];
      3'd2:    dmp_data <= full_record[383:256];
      3'd3:    dmp_data <= full_record[511:384];
      default: dmp_data <= full_record[639:512];
    endcase
  end

endmodule
