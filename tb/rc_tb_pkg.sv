// ============================================================================
// rc_tb_pkg.sv : stimulus helpers for the Rhone-CORR benches
// ============================================================================

package rc_tb_pkg;

  // --------------------------------------------------------------------------
  // Opcodes and ring fields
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

  localparam logic [3:0]  RING_NODE   = 4'h5;
  localparam logic [31:0] IDENTITY    = 32'h5243_0001;

  // --------------------------------------------------------------------------
  // Channel configuration
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] carrier_freq;
    logic [31:0] code_rate;
    logic [31:0] carrier_phase;
    logic [31:0] fraction;
    logic [5:0]  window;
    logic [5:0]  segment;
    logic [7:0]  narrow;
    logic [7:0]  wide;
    logic [7:0]  reflected;
    logic [1:0]  signal_type;
    logic [11:0] length;
    logic [15:0] rho;
    logic [15:0] beta;
    logic [3:0]  shift;
    logic [1:0]  iterations;
    logic [11:0] tau;
  } channel_config_t;

  // --------------------------------------------------------------------------
  // Deterministic pseudo-random numbers
  // --------------------------------------------------------------------------
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic chip_bit(int channel, longint index);
    logic [63:0] h;
    h = mix({20'(channel), 44'(index)});
    return h[17];
  endfunction

  function automatic logic [31:0] chip_half(int channel, longint first_index);
    logic [31:0] word;
    for (int j = 0; j < 32; j++) word[j] = chip_bit(channel, first_index + j);
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Command words
  // --------------------------------------------------------------------------
  function automatic logic [63:0] command(logic [3:0] opcode, int channel, logic [47:0] payload);
    return {opcode, 9'(channel), 3'b000, payload};
  endfunction

  function automatic logic [63:0] setup_command(int channel, logic [11:0] length,
                                                 logic [1:0] signal_type, logic enable);
    return command(OP_SETUP, channel, {33'd0, enable, signal_type, length});
  endfunction

  function automatic logic [63:0] taps_command(int channel, logic [7:0] narrow,
                                                logic [7:0] wide, logic [7:0] reflected);
    return command(OP_TAPS, channel, {24'd0, reflected, wide, narrow});
  endfunction

  function automatic logic [63:0] code_phase_command(int channel, logic [31:0] fraction,
                                                      logic [5:0] window, logic [5:0] segment);
    return command(OP_CODE_PHASE, channel, {4'd0, segment, window, fraction});
  endfunction

  function automatic logic [63:0] chips_command(int channel, logic half, logic [31:0] chips);
    return command(OP_CHIPS, channel, {15'd0, half, chips});
  endfunction

  function automatic logic [63:0] weights_command(int channel, logic [15:0] rho, logic [15:0] beta);
    return command(OP_WEIGHTS, channel, {16'd0, rho, beta});
  endfunction

  function automatic logic [63:0] loop_command(int channel, logic [3:0] shift,
                                                logic [1:0] iterations, logic [11:0] tau);
    return command(OP_LOOP, channel, {30'd0, tau, iterations, shift});
  endfunction

  // --------------------------------------------------------------------------
  // A plausible tracking configuration
  // --------------------------------------------------------------------------
  function automatic channel_config_t random_config(int channel, int seed);
    channel_config_t config_value;
    logic [63:0]     r0;
    logic [63:0]     r1;
    logic [63:0]     r2;
    r0 = mix(64'(seed) * 64'd1000003 + 64'(channel));
    r1 = mix(r0);
    r2 = mix(r1);
    config_value.carrier_freq  = r0[31:0];
    config_value.code_rate     = 32'd71_582_788 + {20'd0, r0[43:32]} - 32'd2048;
    config_value.carrier_phase = r1[31:0];
    config_value.fraction      = r1[63:32];
    config_value.window        = r2[5:0];
    config_value.segment       = 6'(r2[13:8] % 33);
    config_value.narrow        = 8'd4 + {4'd0, r2[19:16]};
    config_value.wide          = 8'd24 + {3'd0, r2[24:20]};
    config_value.reflected     = r2[39:32];
    config_value.signal_type   = r2[41:40];
    config_value.length        = 12'd1;
    config_value.rho           = 16'd12000 + {4'd0, r2[55:44]};
    config_value.beta          = 16'd4000 + {4'd0, r0[63:52]};
    config_value.shift         = {2'd0, r2[57:56]};
    config_value.iterations    = r2[59:58];
    config_value.tau           = {r2[63:60], r1[7:0]};
    return config_value;
  endfunction

  // --------------------------------------------------------------------------
  // Sample words
  // --------------------------------------------------------------------------
  function automatic logic [63:0] random_word(longint index, int seed);
    return mix(64'(index) ^ (64'(seed) << 40));
  endfunction

  // --------------------------------------------------------------------------
  // Shape table contents, distinct for each signal type
  // --------------------------------------------------------------------------
  function automatic logic [31:0] shape_word(logic [1:0] signal_type, logic [5:0] step);
    int shape;
    int slope;
    shape = 16384 - int'(step) * (220 + 40 * int'(signal_type));
    slope = -(220 + 40 * int'(signal_type)) + int'(step[1:0]) * 7;
    if (signal_type[0] && step > 6'd40) shape = -shape / 3;
    return {16'(slope), 16'(shape)};
  endfunction

endpackage
