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
  input  logic                        request_discard,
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

  // waiting requests kept per channel
  localparam int REQUEST_LIMIT = 4;

  logic [$clog2(TOP_CHIP_REQ_DEPTH):0] credits;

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
  // Request lists, one for each channel
  // --------------------------------------------------------------------------
  // A list holds the channel's requested halves oldest first from bit 0, with
  // a marker bit above the newest. 1 is therefore an empty list and a marker
  // in the top bit a full one, and REQUEST_LIMIT halves in any order fit in
  // REQUEST_LIMIT + 1 flip-flops.
  //
  // The lists turn past one window. Place k holds the list of channel
  // window_channel + k, every list moves down one place a cycle, and the
  // window's list comes back at the top after it has taken a new request or
  // sent one. Each list thus passes the window once a round of
  // CLUSTER_CHANNELS cycles, and no list needs a multiplexer in front of it.
  localparam int LIST_WIDTH   = REQUEST_LIMIT + 1;
  localparam int CHANNEL_BITS = $clog2(CLUSTER_CHANNELS);
  localparam int TOP_PLACE    = CLUSTER_CHANNELS - 1;

  localparam logic [LIST_WIDTH-1:0] LIST_EMPTY = LIST_WIDTH'(1);

  logic [CLUSTER_CHANNELS-1:0][LIST_WIDTH-1:0]  request_lists;
  logic [CHANNEL_BITS-1:0]                      window_channel;
  logic [CHANNEL_BITS-1:0]                      window_following;
  logic                                         window_clear;
  logic [CHANNEL_BITS-1:0]                      discard_place;
  logic [CLUSTER_CHANNELS-1:0]                  place_clear;

  logic [LANES-1:0]                             arrival_valid;
  logic [LANES-1:0][CHANNEL_BITS-1:0]           arrival_channel;
  logic [LANES-1:0]                             arrival_half;
  logic [LANES-1:0]                             arrival_turn;
  logic [LANES-1:0]                             arrival_cancel;
  logic [LANES-1:0]                             arrival_match;
  logic [LANES-1:0]                             arrival_free;
  logic [LANES-1:0]                             arrival_take;
  logic                                         take_valid;
  logic                                         take_half;

  logic [LIST_WIDTH-1:0]                        window_base;
  logic [LIST_WIDTH-1:0]                        window_taken;
  logic [LIST_WIDTH-1:0]                        window_next;
  logic                                         request_send;

  function automatic logic [LIST_WIDTH-1:0] list_append(input logic [LIST_WIDTH-1:0] list,
                                                         input logic               half);
    logic above;

    // the marker moves up one place and the half takes its old place
    list_append = list;
    above       = 1'b0;
    for (int i = LIST_WIDTH - 2; i >= 0; i--) begin
      if (list[i] && !above) begin
        list_append[i]     = half;
        list_append[i + 1] = 1'b1;
      end
      above = above || list[i];
    end
  endfunction

  // New requests wait here for their channel's turn at the window, which
  // comes within a round. A write-back makes at most one request for each
  // lane, and the next write-back is a slot later, so LANES places do.
  always_comb begin
    arrival_free = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (!arrival_valid[i]) begin
        arrival_free    = '0;
        arrival_free[i] = 1'b1;
      end
    end
  end

  // A request's turn is found a cycle ahead, to keep the window's path short.
  for (genvar i = 0; i < LANES; i++) begin : g_arrival
    logic [CHANNEL_BITS-1:0] channel_next;

    assign channel_next      = (request_set && arrival_free[i]) ? request_channel : arrival_channel[i];
    assign arrival_cancel[i] = request_discard && (arrival_channel[i] == pending_clear_channel);
    assign arrival_match[i]  = arrival_valid[i] && arrival_turn[i] && !arrival_cancel[i];

    always_ff @(posedge clk) begin
      arrival_turn[i] <= (channel_next == window_following);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_valid[i] <= 1'b0;
      end else if (request_set && arrival_free[i]) begin
        arrival_valid[i] <= 1'b1;
      end else if (arrival_take[i] || arrival_cancel[i]) begin
        arrival_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (request_set && arrival_free[i]) begin
        arrival_channel[i] <= request_channel;
        arrival_half[i]    <= request_half;
      end
    end
  end

  always_comb begin
    arrival_take = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (arrival_match[i]) begin
        arrival_take    = '0;
        arrival_take[i] = 1'b1;
      end
    end
  end

  assign take_valid = (arrival_match != '0);
  assign take_half  = ((arrival_take & arrival_half) != '0);

  // A SETUP empties its channel's list where the list lands next, and drops
  // the channel's new requests that wait for the window. A request made in
  // the cycle of the SETUP's clear sets its flag, so it is kept. The reset
  // empties every list.
  assign discard_place = pending_clear_channel - window_following;
  assign window_clear  = !rst_n || (request_discard && (pending_clear_channel == window_channel));

  always_comb begin
    place_clear = '0;
    if (!rst_n) begin
      place_clear = '1;
    end else if (request_discard) begin
      place_clear[discard_place] = 1'b1;
    end
  end

  // Window: clear, take a new request, send the oldest. A request that finds
  // its list full is lost, and its flag stays set, so the underrun flag of
  // later records shows it.
  assign window_base  = window_clear ? LIST_EMPTY : request_lists[0];
  assign window_taken = (take_valid && !window_base[LIST_WIDTH-1]) ? list_append(window_base, take_half)
                                                                   : window_base;
  assign request_send = ((window_base != LIST_EMPTY) || take_valid) && (credits != '0);
  assign window_next  = request_send ? (window_taken >> 1) : window_taken;

  always_ff @(posedge clk) begin
    for (int k = 0; k < TOP_PLACE; k++) begin
      request_lists[k] <= place_clear[k] ? LIST_EMPTY : request_lists[k + 1];
    end
    request_lists[TOP_PLACE] <= window_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_channel   <= '0;
      window_following <= CHANNEL_BITS'(1);
    end else begin
      window_channel   <= window_following;
      window_following <= window_following + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Send and credits
  // --------------------------------------------------------------------------
  // The send decides late, so it only picks one of two sums.
  logic [$clog2(TOP_CHIP_REQ_DEPTH):0] credits_kept;

  assign credits_kept = credits + chip_req_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits        <= TOP_CHIP_REQ_DEPTH[$clog2(TOP_CHIP_REQ_DEPTH):0];
      chip_req_valid <= 1'b0;
    end else begin
      credits        <= request_send ? (credits_kept - 1'b1) : credits_kept;
      chip_req_valid <= request_send;
    end
  end

  always_ff @(posedge clk) begin
    chip_req_data <= {window_channel, window_taken[0]};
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

  // The schedule leaves a place for every new request.
  no_arrival_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(request_set && (arrival_free == '0)));

  // The top holds a credit for every word it sends.
  no_fill_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(chip_fill_valid && !fill_pop && (fill_count == CLUSTER_FILL_DEPTH[$clog2(CLUSTER_FILL_DEPTH):0])));

endmodule
