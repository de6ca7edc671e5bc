// ============================================================================
// rc_top_registers.sv : top register node on the internal ring
// ============================================================================

module rc_top_registers
  import rc_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_n,

  input  logic                 block_started,
  input  logic [15:0]          unknown_commands,

  // ring from the bridge, and on to u_cluster0
  input  logic                 in_valid,
  input  logic [REG_WIDTH-1:0] in_data,
  output logic                 out_valid,
  output logic [REG_WIDTH-1:0] out_data
);

  localparam logic [31:0] IDENTITY = 32'h5243_0001;

  logic [31:0]          block_count;
  logic [15:0]          address;
  logic                 for_top;
  logic                 mapped;
  logic [31:0]          read_value;
  logic                 error;
  logic [REG_WIDTH-1:0] answer;

  // --------------------------------------------------------------------------
  // Block count
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (block_started) begin
      block_count <= block_count + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Register decode
  // --------------------------------------------------------------------------
  assign address = in_data[REG_ADDR_LSB +: 16];
  assign for_top = address[15:13] == UNIT_TOP && !in_data[REG_DONE_BIT];

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (address[12:0])
      13'd0:   read_value = IDENTITY;
      13'd1:   read_value = {16'd0, unknown_commands};
      13'd2:   read_value = block_count;
      default: mapped = 1'b0;
    endcase
  end

  // Every top register is read-only, so any write is an error.
  assign error  = in_data[REG_WRITE_BIT] || !mapped;

  always_comb begin
    answer                = in_data;
    answer[REG_DONE_BIT]  = 1'b1;
    answer[REG_ERROR_BIT] = error;
    answer[31:0]          = error ? 32'd0 : read_value;
  end

  // --------------------------------------------------------------------------
  // Boundary register towards u_cluster0
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    out_data <= for_top ? answer : in_data;
  end

endmodule
