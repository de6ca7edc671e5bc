// ============================================================================
// scan_shift_harness.sv : shift patterns through a netlist's scan chains
// ============================================================================

`timescale 1ns/10ps

module scan_shift_harness;

`ifdef LEVEL_rhone_corr
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PATTERN_BITS = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #5 clock = ~clock;

  // ==========================================================================
  // Netlist in shift mode
  // ==========================================================================

`ifdef LEVEL_rhone_corr
  rhone_corr dut (
    .clk_core   (clock),
    .clk_ring   (clock),
    .rst_core_n (1'b1),
    .rst_ring_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`elsif LEVEL_rc_engine
  rc_engine dut (
    .clk_core  (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rc_cluster dut (
    .clk_core   (clock),
    .rst_n      (1'b1),
    .cluster_id (2'd0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Stimulus and measurement
  // ==========================================================================

  // The chains start unknown, so this needs a four-state simulator. A marker
  // 1 and a random pattern go in, and the first cycle in which a chain's
  // output is known gives its length. The marker's value there tells whether
  // the chain inverts.
  int unsigned       limit;
  logic [CHAINS-1:0] pattern [PATTERN_BITS];
  logic [CHAINS-1:0] inverts;
  int                length [CHAINS];
  int                errors [CHAINS];

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      $display("harness: no +limit given");
      $finish;
    end
    pattern[0] = '1;
    for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
      pattern[bit_index] = CHAINS'($urandom());
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      errors[chain] = 0;
    end

    // pattern in, zeros after it
    for (int cycle = 0; cycle <= limit + PATTERN_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain]  = cycle;
          inverts[chain] = !scan_out[chain];
        end
        if (length[chain] >= 0 && cycle - length[chain] < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ inverts[chain])) begin
            errors[chain]++;
          end
        end
      end
      scan_in = cycle < PATTERN_BITS ? pattern[cycle] : '0;
      @(negedge clock);
    end

    // one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 || length[chain] > limit) begin
        $display("chain %0d no output within %0d cycles", chain, limit);
      end else begin
        $display("chain %0d length %0d inverts %0d errors %0d", chain, length[chain],
                 inverts[chain], errors[chain]);
      end
    end
    $display("harness: done");
    $finish;
  end

endmodule
