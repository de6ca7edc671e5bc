// ============================================================================
// rc_sample_path.sv : sample forward pipeline and cluster broadcast
// ============================================================================

module rc_sample_path (
  input  logic        clk_core,
  input  logic        rst_n,

  // west and east pins
  input  logic        smp_in_valid,
  input  logic [63:0] smp_in_data,
  output logic        smp_out_valid,
  output logic [63:0] smp_out_data,

  // u_cluster0 and u_cluster1
  output logic        west_valid,
  output logic        west_block_start,
  output logic [63:0] west_data,

  // u_cluster2, u_cluster3 and u_engine
  output logic        east_valid,
  output logic        east_block_start,
  output logic [63:0] east_data,

  // block counter in the top registers
  output logic        block_started
);

  logic        port_valid;
  logic [63:0] port_data;
  logic [5:0]  word_count;

  logic        stage1_valid;
  logic        stage1_block_start;
  logic [63:0] stage1_data;
  logic        stage2_valid;
  logic        stage2_block_start;
  logic [63:0] stage2_data;

  // --------------------------------------------------------------------------
  // West port register and block numbering
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      word_count <= '0;
    end else begin
      port_valid <= smp_in_valid;
      if (port_valid) begin
        word_count <= word_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    port_data <= smp_in_data;
  end

  // --------------------------------------------------------------------------
  // South channel stages
  // --------------------------------------------------------------------------
  // Stage 2 also feeds the west branch register, so the west clusters get
  // each word in the same cycle as stage 3 hands it to the east clusters.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage1_valid       <= 1'b0;
      stage1_block_start <= 1'b0;
      stage2_valid       <= 1'b0;
      stage2_block_start <= 1'b0;
      east_valid         <= 1'b0;
      east_block_start   <= 1'b0;
      west_valid         <= 1'b0;
      west_block_start   <= 1'b0;
    end else begin
      stage1_valid       <= port_valid;
      stage1_block_start <= port_valid && word_count == '0;
      stage2_valid       <= stage1_valid;
      stage2_block_start <= stage1_block_start;
      east_valid         <= stage2_valid;
      east_block_start   <= stage2_block_start;
      west_valid         <= stage2_valid;
      west_block_start   <= stage2_block_start;
    end
  end

  always_ff @(posedge clk_core) begin
    stage1_data <= port_data;
    stage2_data <= stage1_data;
    east_data   <= stage2_data;
    west_data   <= stage2_data;
  end

  assign block_started = stage1_block_start;

  // --------------------------------------------------------------------------
  // East port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      smp_out_valid <= 1'b0;
    end else begin
      smp_out_valid <= east_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    smp_out_data <= east_data;
  end

endmodule
