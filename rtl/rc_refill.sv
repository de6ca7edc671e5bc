// ============================================================================
// rc_refill.sv : code-chip refill requests, fills and pending flags
// ============================================================================

module rc_refill
  import rc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // pending flags
  input  logic                        request_set,
  input  logic [6:0]                  request_channel,
  input  logic                        request_half,
  input  logic                        pending_clear,
  input  logic [6:0]                  pending_clear_channel,
  input  logic                        pending_clear_half,
  input  logic [6:0]                  pending_channel,
  output logic [1:0]                  pending_flags,
  output logic                        fill_pending,

  // request link
  output logic                        chip_req_valid,
  output logic [CHIP_REQ_WIDTH-1:0]   chip_req_data,
  input  logic                        chip_req_credit,

  // fill link
  input  logic                        chip_fill_valid,
  input  logic [CHIP_FILL_WIDTH-1:0]  chip_fill_data,
  output logic                        chip_fill_credit,

  // fills to the bank update engine
  output logic                        fill_valid,
  output logic [6:0]                  fill_channel,
  output logic                        fill_half,
  output logic [31:0]                 fill_chips,
  input  logic                        fill_pop
);

  localparam int REQUEST_DEPTH = LANES;

  // --------------------------------------------------------------------------
  // Pending flags, two for each channel
  // --------------------------------------------------------------------------
  // A new request wins over a fill that lands in the same cycle, because the
  // fill answers the earlier request.
  logic [CLUSTER_CHANNELS-1:0][1:0] pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      if (pending_clear) begin
        pending[pending_clear_channel][pending_clear_half] <= 1'b0;
      end
      if (request_set) begin
        pending[request_channel][request_half] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_flags <= pending[pending_channel];
  end

  // The clear address follows the bank update engine's channel and half one
  // cycle late, so during a fill this flag is the pending flag of that fill.
  always_ff @(posedge clk) begin
    fill_pending <= pending[pending_clear_channel][pending_clear_half];
  end

  // --------------------------------------------------------------------------
  // Request queue and credits
  // --------------------------------------------------------------------------
  // A request that finds the queue full is lost. Its flag stays set, so the
  // underrun flag of later records shows it.
  logic [REQUEST_DEPTH-1:0][7:0]    request_queue;
  logic [$clog2(REQUEST_DEPTH):0]   request_count;
  logic [$clog2(TOP_CHIP_REQ_DEPTH):0] credits;
  logic                             request_push;
  logic                             request_send;

  assign request_push = request_set && (request_count != REQUEST_DEPTH[$clog2(REQUEST_DEPTH):0]);
  assign request_send = (request_count != '0) && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      credits       <= TOP_CHIP_REQ_DEPTH[$clog2(TOP_CHIP_REQ_DEPTH):0];
    end else begin
      request_count <= request_count + request_push - request_send;
      credits       <= credits + chip_req_credit - request_send;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUEST_DEPTH - 1; i++) begin
      if (request_send) begin
        request_queue[i] <= request_queue[i + 1];
      end
    end
    if (request_push) begin
      request_queue[request_count - request_send] <= {request_channel, request_half};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_req_valid <= 1'b0;
    end else begin
      chip_req_valid <= request_send;
    end
  end

  always_ff @(posedge clk) begin
    chip_req_data <= request_queue[0];
  end

  // --------------------------------------------------------------------------
  // Fill queue
  // --------------------------------------------------------------------------
  logic [CLUSTER_FILL_DEPTH-1:0][CHIP_FILL_WIDTH-1:0]  fill_queue;
  logic [$clog2(CLUSTER_FILL_DEPTH):0]                 fill_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else begin
      fill_count <= fill_count + chip_fill_valid - fill_pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CLUSTER_FILL_DEPTH - 1; i++) begin
      if (fill_pop) begin
        fill_queue[i] <= fill_queue[i + 1];
      end
    end
    if (chip_fill_valid) begin
      fill_queue[fill_count - fill_pop] <= chip_fill_data;
    end
  end

  assign fill_valid   = (fill_count != '0);
  assign fill_channel = fill_queue[0][39:33];
  assign fill_half    = fill_queue[0][32];
  assign fill_chips   = fill_queue[0][31:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chip_fill_credit <= 1'b0;
    end else begin
      chip_fill_credit <= fill_pop;
    end
  end

  // The checks below judge the refill unit only once its reset has acted: from a
  // random power-up state its registers hold any value until the
  // synchronous reset reaches them. This flag drives no logic.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The top holds a credit for every word it sends.
  no_fill_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(chip_fill_valid && !fill_pop && (fill_count == CLUSTER_FILL_DEPTH[$clog2(CLUSTER_FILL_DEPTH):0])));

endmodule
