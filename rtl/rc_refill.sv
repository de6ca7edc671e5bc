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

  localparam int CHANNEL_BITS = $clog2(CLUSTER_CHANNELS);
  localparam int TOP_PLACE    = CLUSTER_CHANNELS - 1;

  logic [$clog2(TOP_CHIP_REQ_DEPTH):0] credits;

  // --------------------------------------------------------------------------
  // Outstanding requests, one entry for each channel
  // --------------------------------------------------------------------------
  // An entry counts the channel's requests not yet answered (0 to 3) and
  // holds the half of the oldest. The halves of a channel's requests
  // alternate, so the count and that half give them all. A count of 0 with
  // the half at 1 marks a lost request, which keeps both flags set until a
  // SETUP, and every other count of 0 carries the half at 0.
  typedef struct packed {
    logic [1:0] count;
    logic       half;
  } outstanding_t;

  localparam outstanding_t NONE_OUTSTANDING = '{count: 2'd0, half: 1'b0};
  localparam outstanding_t REQUEST_LOST     = '{count: 2'd0, half: 1'b1};

  function automatic logic entry_lost(input outstanding_t entry);
    entry_lost = (entry.count == 2'd0) && entry.half;
  endfunction

  function automatic logic [1:0] entry_flags(input outstanding_t entry);
    for (int h = 0; h < 2; h++) begin
      entry_flags[h] = entry.count[1] || entry_lost(entry)
                    || ((entry.count == 2'd1) && (entry.half == 1'(h)));
    end
  endfunction

  // a written fill or a CHIPS for the oldest half
  function automatic outstanding_t entry_answered(input outstanding_t entry, input logic half);
    entry_answered = entry;
    if ((entry.count != 2'd0) && (entry.half == half)) begin
      entry_answered.count = entry.count - 2'd1;
      entry_answered.half  = (entry.count != 2'd1) && !half;
    end
  endfunction

  // A request out of turn, after the window was moved, starts the count
  // again.
  function automatic outstanding_t entry_requested(input outstanding_t entry, input logic half);
    entry_requested = entry;
    if (entry.count == 2'd3) begin
      entry_requested = REQUEST_LOST;
    end else if ((entry.count != 2'd0) && (half == (entry.half ^ entry.count[0]))) begin
      entry_requested.count = entry.count + 2'd1;
    end else if (!entry_lost(entry)) begin
      entry_requested.count = 2'd1;
      entry_requested.half  = half;
    end
  endfunction

  outstanding_t [CLUSTER_CHANNELS-1:0] outstanding;

  // A request is read in the cycle it arrives, worked out in the next and
  // written in the third. The sequencer makes requests only in write-back,
  // and holds answers and SETUP discards off from write-back to four cycles
  // after it. Requests and answers therefore take the one write port in
  // turn, and every read sees the writes before it.
  logic                    request_read;
  logic [CHANNEL_BITS-1:0] read_channel;
  logic                    read_half;
  outstanding_t            request_entry;
  logic                    request_write;
  logic [CHANNEL_BITS-1:0] write_channel;
  logic                    write_half;
  outstanding_t            request_result;
  logic                    request_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_read  <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_read  <= request_set;
      request_write <= request_read;
    end
  end

  // Swap-in flags are never read in write-back, so requests share that read.
  logic [CHANNEL_BITS-1:0] read_address;

  assign read_address = request_set ? request_channel : pending_channel;

  always_ff @(posedge clk) begin
    read_channel   <= request_channel;
    read_half      <= request_half;
    request_entry  <= outstanding[read_address];
    pending_flags  <= entry_flags(outstanding[read_address]);
    write_channel  <= request_read ? read_channel : pending_clear_channel;
    write_half     <= read_half;
    request_result <= entry_requested(request_entry, read_half);
    request_kept   <= (request_entry.count != 2'd3) && !entry_lost(request_entry);
  end

  // The clear channel and half are the bank update engine's one cycle late,
  // and hold through an operation, so the fill decision and the answer are
  // worked out a cycle ahead.
  logic         clear_any;
  outstanding_t clear_answered;

  assign clear_any = pending_clear || request_discard;

  always_ff @(posedge clk) begin
    clear_answered <= entry_answered(outstanding[pending_clear_channel], pending_clear_half);
    fill_pending   <= (outstanding[pending_clear_channel].count != 2'd0)
                   && (outstanding[pending_clear_channel].half == pending_clear_half);
  end

  // one write port, reset writes every entry
  logic         write_all;
  logic         write_any;
  outstanding_t write_entry;

  assign write_all   = !rst_n;
  assign write_any   = request_write || clear_any;
  assign write_entry = write_all       ? NONE_OUTSTANDING
                     : request_write   ? request_result
                     : request_discard ? NONE_OUTSTANDING
                     : clear_answered;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLUSTER_CHANNELS; c++) begin
      if (write_all || (write_any && (write_channel == CHANNEL_BITS'(c)))) begin
        outstanding[c] <= write_entry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unsent requests, one list for each channel
  // --------------------------------------------------------------------------
  // A list counts the channel's requests not yet sent (0 to 3) and holds the
  // half of the oldest, the others alternating from it.
  //
  // The lists turn past one window. Place k holds the list of channel
  // window_channel + k, every list moves down one place a cycle, and the
  // window's list comes back at the top after it has taken a new request or
  // sent one. Each list thus passes the window once a round of
  // CLUSTER_CHANNELS cycles, and no list needs a multiplexer in front of it.
  typedef struct packed {
    logic [1:0] count;
    logic       half;
  } unsent_t;

  unsent_t [CLUSTER_CHANNELS-1:0]       request_lists;
  logic [CHANNEL_BITS-1:0]              window_channel;
  logic [CHANNEL_BITS-1:0]              window_following;
  logic                                 window_clear;
  logic                                 discard_at_window;
  logic [CHANNEL_BITS-1:0]              discard_place;
  logic [CLUSTER_CHANNELS-1:0]          place_clear;

  logic [LANES-1:0]                     arrival_valid;
  logic [LANES-1:0][CHANNEL_BITS-1:0]   arrival_channel;
  logic [LANES-1:0]                     arrival_half;
  logic [LANES-1:0]                     arrival_turn;
  logic [LANES-1:0]                     arrival_discarded;
  logic [LANES-1:0]                     arrival_cancel;
  logic [LANES-1:0]                     arrival_match;
  logic [LANES-1:0]                     arrival_free;
  logic [LANES-1:0]                     arrival_take;
  logic                                 take_valid;
  logic                                 take_half;

  unsent_t                              window_base;
  unsent_t                              window_taken;
  unsent_t                              window_next;
  logic                                 take_restart;
  logic                                 request_send;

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

  // A request's turn, and whether a SETUP of this cycle meets it, are found
  // a cycle ahead, to keep the window's path short. A place takes the
  // channel of every applied request, and is filled only if the request was
  // kept.
  for (genvar i = 0; i < LANES; i++) begin : g_arrival
    logic arrival_write;

    assign arrival_write     = request_write && arrival_free[i];
    assign arrival_cancel[i] = request_discard && arrival_discarded[i];
    assign arrival_match[i]  = arrival_valid[i] && arrival_turn[i] && !arrival_cancel[i];

    always_ff @(posedge clk) begin
      arrival_turn[i]      <= arrival_write ? (write_channel == window_following)
                                            : (arrival_channel[i] == window_following);
      arrival_discarded[i] <= arrival_write ? (write_channel == pending_clear_channel)
                                            : (arrival_channel[i] == pending_clear_channel);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_valid[i] <= 1'b0;
      end else if (arrival_write) begin
        arrival_valid[i] <= request_kept;
      end else if (arrival_take[i] || arrival_cancel[i]) begin
        arrival_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (arrival_write) begin
        arrival_channel[i] <= write_channel;
        arrival_half[i]    <= write_half;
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
  // the channel's new requests that wait for the window. The reset empties
  // every list. The clear channel holds, so its place is found a cycle
  // ahead.
  always_ff @(posedge clk) begin
    discard_place     <= pending_clear_channel - window_following - 1'b1;
    discard_at_window <= (pending_clear_channel == window_following);
  end

  assign window_clear = !rst_n || (request_discard && discard_at_window);

  always_comb begin
    place_clear = '0;
    if (!rst_n) begin
      place_clear = '1;
    end else if (request_discard) begin
      place_clear[discard_place] = 1'b1;
    end
  end

  // Window: clear, take a new request, send the oldest. A request out of
  // turn replaces the list, and one that finds 3 waiting is not sent.
  always_comb begin
    window_base = request_lists[0];
    if (window_clear) begin
      window_base.count = 2'd0;
    end
  end

  assign take_restart = (window_base.count == 2'd0)
                     || (take_half != (window_base.half ^ window_base.count[0]));

  always_comb begin
    window_taken = window_base;
    if (take_valid && take_restart) begin
      window_taken.count = 2'd1;
      window_taken.half  = take_half;
    end else if (take_valid && (window_base.count != 2'd3)) begin
      window_taken.count = window_base.count + 2'd1;
    end
  end

  assign request_send = (window_taken.count != 2'd0) && (credits != '0);

  always_comb begin
    window_next = window_taken;
    if (request_send) begin
      window_next.count = window_taken.count - 2'd1;
      window_next.half  = !window_taken.half;
    end
  end

  // Only the counts are cleared, as an empty list ignores its half.
  always_ff @(posedge clk) begin
    for (int k = 0; k < TOP_PLACE; k++) begin
      request_lists[k].half  <= request_lists[k + 1].half;
      request_lists[k].count <= place_clear[k] ? 2'd0 : request_lists[k + 1].count;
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
    chip_req_data <= {window_channel, window_taken.half};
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
    !(request_write && (arrival_free == '0)));

  // An answer or a SETUP uses the entry read for the previous cycle's
  // channel, and no request is read or written near it.
  clear_channel_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    clear_any |-> (pending_clear_channel == $past(pending_clear_channel)));

  clear_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(clear_any && (request_set || $past(request_set, 1) || $past(request_set, 2) || $past(request_set, 3))));

  // The top holds a credit for every word it sends.
  no_fill_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(chip_fill_valid && !fill_pop && (fill_count == CLUSTER_FILL_DEPTH[$clog2(CLUSTER_FILL_DEPTH):0])));

endmodule
