// ============================================================================
// rc_multiplier.sv : two-stage sliced multiplier
// ============================================================================

// The first stage multiplies a by each SLICE-bit slice of b, the second adds
// the slice products. The user registers both operands before it and adds any
// rounding or subtraction term in a third stage of its own.

module rc_multiplier #(
  parameter int A_WIDTH  = 20,
  parameter int B_WIDTH  = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter int SLICE    = 6
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic        [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int SLICES = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int WIDTH  = A_WIDTH + B_WIDTH;

  // --------------------------------------------------------------------------
  // Slice products
  // --------------------------------------------------------------------------

  logic signed [A_WIDTH+SLICE:0] part [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW  = SLICE * slice;
    localparam int HIGH = slice == SLICES - 1 ? B_WIDTH - 1 : LOW + SLICE - 1;

    logic signed [HIGH-LOW+1:0] digit;

    // only the top slice carries the sign of b
    if (slice == SLICES - 1 && B_SIGNED) begin : g_signed
      assign digit = $signed({b[HIGH], b[HIGH:LOW]});
    end else begin : g_unsigned
      assign digit = $signed({1'b0, b[HIGH:LOW]});
    end

    always_ff @(posedge clk) begin
      part[slice] <= a * digit;
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  logic signed [WIDTH-1:0] sum;

  always_comb begin
    sum = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      sum = sum + (WIDTH'(part[slice]) <<< (SLICE * slice));
    end
  end

  always_ff @(posedge clk) begin
    product <= sum;
  end

endmodule
