// ============================================================================
// peak_divider.sv   Sequential divider for the peak fraction
// ============================================================================

module peak_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [39:0] dividend,
  input  logic [40:0] divisor,

  output logic        done,
  output logic [14:0] quotient
);

  // Restoring division of dividend * 2^14 by a divisor that is not smaller
  // than the dividend, so the quotient has 15 bits. The partial remainder
  // starts with dividend / 2 and takes dividend bit 0 and then zeros.
  localparam int STEPS = 15;

  logic [40:0] remainder_q;
  logic [40:0] divisor_q;
  logic [14:0] partial_q;
  logic        feed_q;
  logic [3:0]  step_q;
  logic        busy_q;
  logic        round_q;

  logic [41:0] shifted;
  logic [41:0] trial;
  logic        fits;

  assign shifted = {remainder_q, feed_q};
  assign trial   = shifted - {1'b0, divisor_q};
  assign fits    = !trial[41];

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= {2'b0, dividend[39:1]};
      divisor_q   <= divisor;
      feed_q      <= dividend[0];
    end else if (busy_q) begin
      remainder_q <= fits ? trial[40:0] : shifted[40:0];
      partial_q   <= {partial_q[13:0], fits};
      feed_q      <= 1'b0;
    end
  end

  // Round to nearest even from twice the remainder against the divisor
  logic [41:0] twice;
  logic        above_half;
  logic        at_half;
  logic        increment_q;

  assign twice      = {remainder_q, 1'b0};
  assign above_half = twice > {1'b0, divisor_q};
  assign at_half    = twice == {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (round_q) begin
      increment_q <= above_half || (at_half && partial_q[0]);
    end
  end

  // Sequence
  logic finish_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q   <= '0;
      busy_q   <= 1'b0;
      round_q  <= 1'b0;
      finish_q <= 1'b0;
      done     <= 1'b0;
    end else begin
      round_q  <= busy_q && step_q == 4'(STEPS - 1);
      finish_q <= round_q;
      done     <= finish_q;
      if (start) begin
        busy_q <= 1'b1;
        step_q <= '0;
      end else if (busy_q) begin
        busy_q <= step_q != 4'(STEPS - 1);
        step_q <= step_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_q) begin
      quotient <= partial_q + 15'(increment_q);
    end
  end

endmodule
