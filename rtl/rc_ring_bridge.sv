// ============================================================================
// rc_ring_bridge.sv : core side of the register ring crossing
// ============================================================================

module rc_ring_bridge
  import rc_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,

  // from the ring node, on clk_ring
  input  logic                 request,
  input  logic                 request_tag,
  input  logic                 request_write,
  input  logic [15:0]          request_address,
  input  logic [31:0]          request_data,

  // to the ring node
  output logic                 acknowledge,
  output logic                 acknowledge_tag,
  output logic                 acknowledge_error,
  output logic [31:0]          acknowledge_data,
  output logic                 busy,
  output logic                 write_performed,

  // writes passed on as done at the partitions' outputs
  input  logic [4:0]           write_done,

  // internal register ring
  output logic                 launch_valid,
  output logic [REG_WIDTH-1:0] launch_data,
  input  logic                 return_valid,
  input  logic [REG_WIDTH-1:0] return_data
);

  logic        request_seen;
  logic        request_was_low;
  logic        accept;
  logic        finish;
  logic        launch_write;
  logic [15:0] launch_address;
  logic [31:0] launch_word;
  logic        return_error;
  logic        request_held;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  // It resets to high, so a request left over from before a core reset looks
  // as if it were still up and is not taken until it has been seen low.
  rc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign accept = !busy && request_seen && request_was_low;
  assign finish = busy && !acknowledge && return_valid;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // busy rises on acceptance and falls with the acknowledge, once the
  // request has been seen low.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_was_low <= 1'b0;
      busy            <= 1'b0;
      acknowledge     <= 1'b0;
      launch_valid    <= 1'b0;
    end else begin
      launch_valid <= accept;
      if (!request_seen) begin
        request_was_low <= 1'b1;
      end else if (accept) begin
        request_was_low <= 1'b0;
      end
      if (accept) begin
        busy <= 1'b1;
      end else if (acknowledge && !request_seen) begin
        busy <= 1'b0;
      end
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  // The ring node holds these stable while the request is up, and they are
  // sampled only after the synchronized request.
  always_ff @(posedge clk_core) begin
    if (accept) begin
      acknowledge_tag <= request_tag;
      launch_write    <= request_write;
      launch_address  <= request_address;
      launch_word     <= request_write ? request_data : 32'd0;
    end
  end

  always_comb begin
    launch_data                             = '0;
    launch_data[REG_DATA_LSB +: 32]         = launch_word;
    launch_data[REG_ADDR_LSB +: 16]         = launch_address;
    launch_data[REG_WRITE_BIT]              = launch_write;
  end

  // --------------------------------------------------------------------------
  // Answer capture
  // --------------------------------------------------------------------------
  // A packet that comes back without done found no owner.
  assign return_error = !return_data[REG_DONE_BIT] || return_data[REG_ERROR_BIT];

  always_ff @(posedge clk_core) begin
    if (finish) begin
      acknowledge_error <= return_error;
      acknowledge_data  <= return_error ? 32'd0 : return_data[REG_DATA_LSB +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Performed write
  // --------------------------------------------------------------------------
  // No reset here, so that a core reset leaves both flags as they stand for
  // the ring node, which reads write_performed once it sees that reset.
  // request_held keeps a write that completes after the request has fallen,
  // as after a ring reset, from counting for the next request.
  always_ff @(posedge clk_core) begin
    if (accept) begin
      request_held <= 1'b1;
    end else if (!request_seen) begin
      request_held <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept || !request_seen) begin
      write_performed <= 1'b0;
    end else if (request_held && write_done != '0) begin
      write_performed <= 1'b1;
    end
  end

endmodule
