// ============================================================================
// alpha_beta_tracker.sv   Alpha-beta velocity tracker update
// ============================================================================

module alpha_beta_tracker (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [31:0] position,
  input  logic [15:0]        alpha,
  input  logic [15:0]        beta,

  output logic               done,
  output logic signed [31:0] velocity,
  output logic signed [31:0] rate
);

  localparam int DIGITS = 8;

  function automatic logic signed [31:0] saturate(logic signed [32:0] value);
    if (value[32] != value[31]) begin
      return value[32] ? 32'sh8000_0000 : 32'sh7fff_ffff;
    end
    return value[31:0];
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic       residual_step_q;
  logic       triple_step_q;
  logic       multiply_q;
  logic [2:0] digit_q;
  logic       round_step_q;
  logic       update_step_q;
  logic       started_q;
  logic       last_digit;

  assign last_digit = multiply_q && digit_q == 3'(DIGITS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_step_q <= 1'b0;
      triple_step_q   <= 1'b0;
      multiply_q      <= 1'b0;
      digit_q         <= '0;
      round_step_q    <= 1'b0;
      update_step_q   <= 1'b0;
      done            <= 1'b0;
      started_q       <= 1'b0;
    end else begin
      residual_step_q <= start;
      triple_step_q   <= residual_step_q;
      round_step_q    <= last_digit;
      update_step_q   <= round_step_q;
      done            <= update_step_q;
      if (triple_step_q) begin
        multiply_q <= 1'b1;
        digit_q    <= '0;
      end else if (multiply_q) begin
        multiply_q <= !last_digit;
        digit_q    <= digit_q + 3'd1;
      end
      if (update_step_q) begin
        started_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prediction and residual
  // --------------------------------------------------------------------------

  logic signed [31:0] predict_q;
  logic signed [31:0] position_q;
  logic signed [31:0] residual_q;
  logic signed [33:0] triple_q;

  always_ff @(posedge clk) begin
    predict_q <= saturate(33'(velocity) + 33'(rate));
    if (start) begin
      position_q <= position;
    end
    if (residual_step_q) begin
      residual_q <= saturate(33'(position_q) - 33'(predict_q));
    end
    if (triple_step_q) begin
      triple_q <= (34'(residual_q) <<< 1) + 34'(residual_q);
    end
  end

  // --------------------------------------------------------------------------
  // Gain products, two bits per cycle from the top
  // --------------------------------------------------------------------------

  // Half an LSB of the result joins the last digit
  localparam logic signed [48:0] HALF = 49'sd32768;

  logic [15:0]        alpha_digits_q;
  logic [15:0]        beta_digits_q;
  logic signed [48:0] alpha_sum_q;
  logic signed [48:0] beta_sum_q;

  function automatic logic signed [48:0] multiple(logic [1:0] digit, logic signed [31:0] value,
                                                  logic signed [33:0] triple);
    case (digit)
      2'd0:    return '0;
      2'd1:    return 49'(value);
      2'd2:    return 49'(value) <<< 1;
      default: return 49'(triple);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (triple_step_q) begin
      alpha_digits_q <= alpha;
      beta_digits_q  <= beta;
      alpha_sum_q    <= '0;
      beta_sum_q     <= '0;
    end else if (multiply_q) begin
      alpha_digits_q <= alpha_digits_q << 2;
      beta_digits_q  <= beta_digits_q << 2;
      alpha_sum_q    <= (alpha_sum_q <<< 2) + multiple(alpha_digits_q[15:14], residual_q, triple_q)
                      + (last_digit ? HALF : 49'sd0);
      beta_sum_q     <= (beta_sum_q <<< 2) + multiple(beta_digits_q[15:14], residual_q, triple_q)
                      + (last_digit ? HALF : 49'sd0);
    end
  end

  // --------------------------------------------------------------------------
  // Round and update
  // --------------------------------------------------------------------------

  logic signed [31:0] alpha_step_q;
  logic signed [31:0] beta_step_q;

  always_ff @(posedge clk) begin
    if (round_step_q) begin
      alpha_step_q <= {alpha_sum_q[47:17], alpha_sum_q[16] & (alpha_sum_q[15:0] != '0)};
      beta_step_q  <= {beta_sum_q[47:17], beta_sum_q[16] & (beta_sum_q[15:0] != '0)};
    end
  end

  // The first sweep after reset takes the measurement as the velocity
  always_ff @(posedge clk) begin
    if (update_step_q) begin
      if (started_q) begin
        velocity <= saturate(33'(predict_q) + 33'(alpha_step_q));
        rate     <= saturate(33'(rate) + 33'(beta_step_q));
      end else begin
        velocity <= position_q;
        rate     <= '0;
      end
    end
  end

endmodule
