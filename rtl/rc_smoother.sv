// ============================================================================
// rc_smoother.sv : first-order tap history filter
// ============================================================================

module rc_smoother (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                combined_valid,
  input  logic [3:0]          combined_index,
  input  logic signed [19:0]  combined_value,
  input  logic [3:0]          combined_shift,
  input  logic [8:0]          combined_channel,

  input  logic                history_capture,
  input  logic [255:0]        history_data,

  output logic                history_write,
  output logic [8:0]          history_write_channel,
  output logic [255:0]        history_write_data
);

  function automatic logic signed [19:0] saturate_20(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'sh7ffff;
    end else if (value < -22'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  // --------------------------------------------------------------------------
  // Stored history
  // --------------------------------------------------------------------------

  // The word is captured as the record before takes its last value, and then
  // shifts down one value a step, so the filter always reads the low 20 bits.
  logic [239:0] stored_values;
  logic         stored_valid;

  always_ff @(posedge clk) begin
    if (history_capture) begin
      stored_values <= history_data[239:0];
      stored_valid  <= history_data[240];
    end else if (combined_valid) begin
      stored_values <= {20'd0, stored_values[239:20]};
    end
  end

  // --------------------------------------------------------------------------
  // Filter step
  // --------------------------------------------------------------------------

  // an invalid history takes the combined value whole
  logic               step_valid;
  logic               step_last;
  logic [8:0]         step_channel;
  logic signed [19:0] step_history;
  logic signed [20:0] step;
  logic [3:0]         step_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= combined_valid;
    end
    step_last    <= combined_index == 4'd11;
    step_channel <= combined_channel;
    step_history <= stored_values[19:0];
    step         <= 21'(combined_value) - 21'($signed(stored_values[19:0]));
    step_shift   <= stored_valid ? combined_shift : 4'd0;
  end

  logic               shifted_valid;
  logic               shifted_last;
  logic [8:0]         shifted_channel;
  logic signed [19:0] shifted_history;
  logic signed [20:0] shifted_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= step_valid;
    end
    shifted_last    <= step_last;
    shifted_channel <= step_channel;
    shifted_history <= step_history;
    shifted_step    <= step >>> step_shift;
  end

  logic               sum_valid;
  logic               sum_last;
  logic [8:0]         sum_channel;
  logic signed [21:0] sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= shifted_valid;
    end
    sum_last    <= shifted_last;
    sum_channel <= shifted_channel;
    sum         <= 22'(shifted_history) + 22'(shifted_step);
  end

  // --------------------------------------------------------------------------
  // New history
  // --------------------------------------------------------------------------

  logic [239:0] new_values;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      new_values <= {saturate_20(sum), new_values[239:20]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_write <= 1'b0;
    end else begin
      history_write <= sum_valid && sum_last;
    end
    if (sum_valid && sum_last) begin
      history_write_channel <= sum_channel;
    end
  end

  assign history_write_data = {15'd0, 1'b1, new_values};

endmodule
