// ============================================================================
// rc_dump_merge.sv : round-robin merge of cluster dump records
// ============================================================================

module rc_dump_merge
  import rc_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  // cluster links
  input  logic [3:0]            cluster_request,
  output logic [3:0]            cluster_grant,
  input  logic [3:0]            cluster_valid,
  input  logic [3:0][127:0]     cluster_data,

  // engine link
  output logic                  engine_valid,
  output logic [127:0]          engine_data,
  input  logic                  engine_credit
);

  logic [3:0]        request_q;
  logic [3:0]        valid_q;
  logic [1:0][127:0] data_q;
  logic              credit_q;

  logic [2:0]        credits;
  logic              record_open;
  logic [1:0]        owner;
  logic [2:0]        beat_count;

  logic              pick_found;
  logic [3:0]        pick;
  logic [1:0]        pick_index;
  logic              start;
  logic              owner_beat;

  // --------------------------------------------------------------------------
  // Partition-side registers
  // --------------------------------------------------------------------------
  // Requests and beats pass through the same single stage, so the request
  // that arrives with a record's last beat already reflects its grant.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_q <= '0;
      valid_q   <= '0;
      credit_q  <= 1'b0;
    end else begin
      request_q <= cluster_request;
      valid_q   <= cluster_valid;
      credit_q  <= engine_credit;
    end
  end

  // One bus for each side of the engine. Only the granted cluster sends, so
  // its valid selects between the pair, and the channel beside the engine
  // carries one record bus a side instead of two.
  always_ff @(posedge clk_core) begin
    data_q[0] <= cluster_valid[0] ? cluster_data[0] : cluster_data[1];
    data_q[1] <= cluster_valid[3] ? cluster_data[3] : cluster_data[2];
  end

  // --------------------------------------------------------------------------
  // Round-robin pick
  // --------------------------------------------------------------------------
  rc_round_robin u_pick (
    .request    (request_q),
    .last       (owner),
    .found      (pick_found),
    .pick       (pick),
    .pick_index (pick_index)
  );

  assign start      = !record_open && pick_found && credits != '0;
  assign owner_beat = record_open && valid_q[owner];

  // --------------------------------------------------------------------------
  // Grant and record tracking
  // --------------------------------------------------------------------------
  // A record closes with its fifth beat, and only then is the next grant
  // chosen. Grant latency inside a cluster is not fixed, so records of
  // different clusters are never allowed to overlap in flight.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cluster_grant <= '0;
      record_open   <= 1'b0;
      owner         <= 2'd3;
      beat_count    <= '0;
      credits       <= 3'(ENGINE_DUMP_DEPTH);
    end else begin
      cluster_grant <= '0;
      if (start) begin
        cluster_grant <= pick;
        owner         <= pick_index;
        record_open   <= 1'b1;
        beat_count    <= '0;
      end else if (owner_beat) begin
        beat_count <= beat_count + 3'd1;
        if (beat_count == 3'(DUMP_BEATS - 1)) begin
          record_open <= 1'b0;
        end
      end
      credits <= credits - 3'(start) + 3'(credit_q);
    end
  end

  // --------------------------------------------------------------------------
  // Merged stream to the engine
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
    end else begin
      engine_valid <= owner_beat;
    end
  end

  always_ff @(posedge clk_core) begin
    engine_data <= data_q[owner[1]];
  end

endmodule
