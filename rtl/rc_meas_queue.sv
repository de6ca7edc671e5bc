// ============================================================================
// rc_meas_queue.sv : measurement output queue with engine credits
// ============================================================================

module rc_meas_queue
  import rc_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,

  // engine link
  input  logic         engine_valid,
  input  logic [127:0] engine_data,
  output logic         engine_credit,

  // north pins
  output logic         meas_valid,
  output logic [127:0] meas_data,
  input  logic         meas_ready
);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         ready_q;
  logic [127:0] head;
  logic [3:0]   count;
  logic         send;

  // --------------------------------------------------------------------------
  // Partition-side and port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      beat_valid <= engine_valid;
      ready_q    <= meas_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_data <= engine_data;
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  // Its depth equals the engine's credits, and a beat in the partition-side
  // register always finds room.
  rc_queue #(
    .WIDTH (128),
    .DEPTH (TOP_MEAS_DEPTH)
  ) u_queue (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .push      (beat_valid),
    .push_data (beat_data),
    .pop       (send),
    .head      (head),
    .count     (count)
  );

  // --------------------------------------------------------------------------
  // Output with a ready latency of 2 cycles
  // --------------------------------------------------------------------------
  assign send = ready_q && count != '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
    end else begin
      meas_valid <= send;
    end
  end

  // each beat that leaves returns its credit
  assign engine_credit = meas_valid;

  always_ff @(posedge clk_core) begin
    meas_data <= head;
  end

endmodule
