// ============================================================================
// rc_reset_control.sv : reset synchronizers, stretch and distribution
// ============================================================================

module rc_reset_control (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       rst_core_n,
  input  logic       rst_ring_n,
  output logic       core_rst_n,
  output logic [4:0] partition_rst_n,
  output logic       ring_rst_n
);

  logic       core_sync_n;
  logic [5:0] stretch_count;
  logic       release_n;
  logic       pipe_n;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  // The raw resets drive the first stages directly, so each synchronizer
  // clears itself by shifting in zeros and needs no reset of its own.
  rc_sync u_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_sync_n)
  );

  rc_sync u_ring_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_ring_n),
    .q     (ring_rst_n)
  );

  // --------------------------------------------------------------------------
  // Core reset stretch
  // --------------------------------------------------------------------------
  // Bit 5 marks 32 cycles since the synchronized release. The stretch lets the
  // ring node, at a tenth of the core rate, always see a core reset.
  always_ff @(posedge clk_core) begin
    if (!core_sync_n) begin
      stretch_count <= '0;
    end else if (!stretch_count[5]) begin
      stretch_count <= stretch_count + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Distribution
  // --------------------------------------------------------------------------
  // Each partition and the top's own logic get a copy of equal depth, so all
  // leave reset in the same cycle.
  always_ff @(posedge clk_core) begin
    release_n       <= core_sync_n & stretch_count[5];
    pipe_n          <= release_n;
    partition_rst_n <= {5{pipe_n}};
    core_rst_n      <= pipe_n;
  end

endmodule
