// ============================================================================
// rc_pkg.sv : Rhone-CORR constants and field layouts
// ============================================================================

package rc_pkg;

  // --------------------------------------------------------------------------
  // Array size
  // --------------------------------------------------------------------------
  localparam int LANES             = 4;
  localparam int CLUSTERS          = 4;
  localparam int CHANNELS_PER_LANE = 32;
  localparam int CLUSTER_CHANNELS  = LANES * CHANNELS_PER_LANE;
  localparam int CHANNELS          = CLUSTERS * CLUSTER_CHANNELS;

  localparam int TAPS              = 6;
  localparam int ACCUMULATORS      = 24;
  localparam int ACC_WIDTH         = 20;

  // --------------------------------------------------------------------------
  // Block schedule
  // --------------------------------------------------------------------------
  localparam int BLOCK_SAMPLES     = 512;
  localparam int BLOCK_WORDS       = 64;
  localparam int SLOT_CYCLES       = 320;
  localparam int COMPUTE_CYCLES    = 256;
  localparam int SWAP_CYCLES       = 64;

  // --------------------------------------------------------------------------
  // Tap order and accumulator index (4 * tap + 2 * replica + component)
  // --------------------------------------------------------------------------
  localparam int TAP_WIDE_EARLY    = 0;
  localparam int TAP_NARROW_EARLY  = 1;
  localparam int TAP_PROMPT        = 2;
  localparam int TAP_NARROW_LATE   = 3;
  localparam int TAP_WIDE_LATE     = 4;
  localparam int TAP_REFLECTED     = 5;

  localparam int REPLICA_BOC11     = 0;
  localparam int REPLICA_BOC61     = 1;

  // --------------------------------------------------------------------------
  // Signal types
  // --------------------------------------------------------------------------
  localparam logic [1:0] SIGNAL_E1B       = 2'd0;
  localparam logic [1:0] SIGNAL_E1C       = 2'd1;
  localparam logic [1:0] SIGNAL_L1C_DATA  = 2'd2;
  localparam logic [1:0] SIGNAL_L1C_PILOT = 2'd3;

  // --------------------------------------------------------------------------
  // Command opcodes (cmd_data[63:60])
  // --------------------------------------------------------------------------
  localparam logic [3:0] OP_NOP           = 4'h0;
  localparam logic [3:0] OP_CARRIER_FREQ  = 4'h1;
  localparam logic [3:0] OP_CODE_RATE     = 4'h2;
  localparam logic [3:0] OP_CARRIER_PHASE = 4'h3;
  localparam logic [3:0] OP_CODE_PHASE    = 4'h4;
  localparam logic [3:0] OP_TAPS          = 4'h5;
  localparam logic [3:0] OP_SETUP         = 4'h6;
  localparam logic [3:0] OP_CHIPS         = 4'h7;
  localparam logic [3:0] OP_WEIGHTS       = 4'h8;
  localparam logic [3:0] OP_LOOP          = 4'h9;

  // --------------------------------------------------------------------------
  // Internal link widths
  // --------------------------------------------------------------------------
  localparam int DUMP_BEATS        = 5;
  localparam int DUMP_BITS         = DUMP_BEATS * 128;
  localparam int MEAS_BEATS        = 2;
  localparam int REG_WIDTH         = 51;
  localparam int CHIP_REQ_WIDTH    = 8;
  localparam int CHIP_FILL_WIDTH   = 40;

  // Receiver buffer depths, which are the senders' initial credits
  localparam int CLUSTER_CMD_DEPTH = 4;
  localparam int ENGINE_CMD_DEPTH  = 4;
  localparam int ENGINE_DUMP_DEPTH = 4;
  localparam int CLUSTER_FILL_DEPTH = 4;
  localparam int TOP_CHIP_REQ_DEPTH = 4;
  localparam int TOP_MEAS_DEPTH    = 8;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  localparam logic [3:0] RING_NODE_ID     = 4'h5;

  localparam logic [2:0] UNIT_ENGINE      = 3'd4;
  localparam logic [2:0] UNIT_TOP         = 3'd7;

  // Internal register packet fields
  localparam int REG_DATA_LSB      = 0;
  localparam int REG_ADDR_LSB      = 32;
  localparam int REG_WRITE_BIT     = 48;
  localparam int REG_DONE_BIT      = 49;
  localparam int REG_ERROR_BIT     = 50;

endpackage
