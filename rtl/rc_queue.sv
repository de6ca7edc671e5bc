// ============================================================================
// rc_queue.sv : flip-flop FIFO with the head in a fixed register
// ============================================================================

module rc_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [COUNT_WIDTH-1:0] landing;

  // fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // Entries move one place towards the head on a pop, so the head is always
  // a register and the decode behind it starts at a clock edge.
  assign landing = count - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && landing == COUNT_WIDTH'(k)) begin
        entry[k] <= push_data;
      end else if (pop && k < DEPTH - 1) begin
        entry[k] <= entry[(k + 1) % DEPTH];
      end
    end
  end

  assign head = entry[0];

endmodule
