// ============================================================================
// rc_lane_accumulator.sv : 20-bit saturating correlation accumulator
// ============================================================================

module rc_lane_accumulator (
  input  logic        clk,

  input  logic        load,
  input  logic [19:0] load_value,

  input  logic [7:0]  even,
  input  logic [7:0]  odd,
  input  logic [8:0]  sum,
  input  logic [8:0]  difference,
  input  logic [3:0]  select,
  input  logic        negate,

  output logic [19:0] value,
  output logic        saturated
);

  logic [8:0]  term;
  logic [8:0]  operand;
  logic [20:0] total;
  logic        above;
  logic        below;

  // --------------------------------------------------------------------------
  // Term
  // --------------------------------------------------------------------------
  assign term = ({9{select[0]}} & {even[7], even})
              | ({9{select[1]}} & {odd[7], odd})
              | ({9{select[2]}} & sum)
              | ({9{select[3]}} & difference);

  assign operand = term ^ {9{negate}};

  // --------------------------------------------------------------------------
  // Saturating add
  // --------------------------------------------------------------------------
  assign total = {value[19], value} + {{12{operand[8]}}, operand} + {20'd0, negate};
  assign above = (total[20:19] == 2'b01);
  assign below = (total[20:19] == 2'b10);

  assign saturated = above || below;

  always_ff @(posedge clk) begin
    if (load) begin
      value <= load_value;
    end else if (above) begin
      value <= 20'h7ffff;
    end else if (below) begin
      value <= 20'h80000;
    end else begin
      value <= total[19:0];
    end
  end

endmodule
