// ============================================================================
// rc_chip_router.sv : chip request merge and chip fill steering
// ============================================================================

module rc_chip_router
  import rc_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,

  // cluster links
  input  logic [3:0]                        cluster_request_valid,
  input  logic [3:0][CHIP_REQ_WIDTH-1:0]    cluster_request_data,
  output logic [3:0]                        cluster_request_credit,
  output logic [3:0]                        cluster_fill_valid,
  output logic [CHIP_FILL_WIDTH-1:0]        cluster_fill_data,
  input  logic [3:0]                        cluster_fill_credit,

  // south pins
  output logic                              chip_req_valid,
  output logic [8:0]                        chip_req_channel,
  output logic                              chip_req_half,
  input  logic                              chip_req_ready,
  input  logic                              chip_fill_valid,
  input  logic [8:0]                        chip_fill_channel,
  input  logic                              chip_fill_half,
  input  logic [31:0]                       chip_fill_data,
  output logic                              chip_fill_ready
);

  localparam int FILL_DEPTH = 4;
  localparam int FILL_WIDTH = 42;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [3:0]                     request_valid_q;
  logic [3:0][CHIP_REQ_WIDTH-1:0] request_data_q;
  logic                           request_ready_q;
  logic [3:0][CHIP_REQ_WIDTH-1:0] request_head;
  logic [3:0][2:0]                request_count;
  logic [3:0]                     request_pending;
  logic [3:0]                     request_pop;
  logic [1:0]                     last_served;
  logic                           pick_found;
  logic [3:0]                     pick;
  logic [1:0]                     pick_index;
  logic [CHIP_REQ_WIDTH-1:0]      pick_head;
  logic                           request_send;

  // partition-side and port registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      request_ready_q <= 1'b0;
    end else begin
      request_valid_q <= cluster_request_valid;
      request_ready_q <= chip_req_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    request_data_q <= cluster_request_data;
  end

  // one queue for each cluster, sized by its credits
  for (genvar k = 0; k < 4; k++) begin : g_request_queue
    rc_queue #(
      .WIDTH (CHIP_REQ_WIDTH),
      .DEPTH (TOP_CHIP_REQ_DEPTH)
    ) u_queue (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .push      (request_valid_q[k]),
      .push_data (request_data_q[k]),
      .pop       (request_pop[k]),
      .head      (request_head[k]),
      .count     (request_count[k])
    );

    assign request_pending[k] = request_count[k] != '0;
  end

  // round-robin pick, starting after the last cluster served
  rc_round_robin u_request_pick (
    .request    (request_pending),
    .last       (last_served),
    .found      (pick_found),
    .pick       (pick),
    .pick_index (pick_index)
  );

  always_comb begin
    pick_head = '0;
    for (int k = 0; k < 4; k++) begin
      pick_head = pick_head | (request_head[k] & {CHIP_REQ_WIDTH{pick[k]}});
    end
  end

  // A request may leave only if chip_req_ready was 1 two cycles earlier.
  assign request_send = request_ready_q && pick_found;
  assign request_pop  = request_send ? pick : 4'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chip_req_valid         <= 1'b0;
      cluster_request_credit <= '0;
      last_served            <= 2'd3;
    end else begin
      chip_req_valid         <= request_send;
      cluster_request_credit <= request_pop;
      if (request_send) begin
        last_served <= pick_index;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    chip_req_channel <= {pick_index, pick_head[7:1]};
    chip_req_half    <= pick_head[0];
  end

  // ==========================================================================
  // Fills
  // ==========================================================================

  logic                  fill_port_valid;
  logic [FILL_WIDTH-1:0] fill_port_data;
  logic [3:0]            fill_credit_q;
  logic                  fill_ready_delay1;
  logic                  fill_ready_delay2;
  logic [FILL_WIDTH-1:0] fill_head;
  logic [2:0]            fill_count;
  logic [1:0]            fill_cluster;
  logic [3:0][2:0]       fill_credits;
  logic                  fill_send;
  logic [4:0]            fill_space_needed;

  // port and partition-side registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_port_valid <= 1'b0;
      fill_credit_q   <= '0;
    end else begin
      fill_port_valid <= chip_fill_valid;
      fill_credit_q   <= cluster_fill_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    fill_port_data <= {chip_fill_channel, chip_fill_half, chip_fill_data};
  end

  // queue, in arrival order
  rc_queue #(
    .WIDTH (FILL_WIDTH),
    .DEPTH (FILL_DEPTH)
  ) u_fill_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .push      (fill_port_valid),
    .push_data (fill_port_data),
    .pop       (fill_send),
    .head      (fill_head),
    .count     (fill_count)
  );

  // steering by channel[8:7]
  assign fill_cluster = fill_head[41:40];
  assign fill_send    = fill_count != '0 && fill_credits[fill_cluster] != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cluster_fill_valid <= '0;
      for (int k = 0; k < 4; k++) begin
        fill_credits[k] <= 3'(CLUSTER_FILL_DEPTH);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        cluster_fill_valid[k] <= fill_send && fill_cluster == 2'(k);
        fill_credits[k]       <= fill_credits[k]
                               - 3'(fill_send && fill_cluster == 2'(k))
                               + 3'(fill_credit_q[k]);
      end
    end
  end

  // {channel[6:0], half, chips} for the cluster
  always_ff @(posedge clk_core) begin
    cluster_fill_data <= fill_head[39:0];
  end

  // Room is kept for a fill behind each of the last three ready cycles and
  // for the one being decided. A fill leaving in this cycle is not counted.
  assign fill_space_needed = 5'(fill_count) + 5'(fill_port_valid)
                           + 5'(chip_fill_ready) + 5'(fill_ready_delay1)
                           + 5'(fill_ready_delay2);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chip_fill_ready   <= 1'b0;
      fill_ready_delay1 <= 1'b0;
      fill_ready_delay2 <= 1'b0;
    end else begin
      chip_fill_ready   <= fill_space_needed < 5'(FILL_DEPTH);
      fill_ready_delay1 <= chip_fill_ready;
      fill_ready_delay2 <= fill_ready_delay1;
    end
  end

endmodule
