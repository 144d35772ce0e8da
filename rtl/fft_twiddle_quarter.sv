// ============================================================================
// fft_twiddle_quarter.sv   Twiddle of 1 or -j with rounding
// ============================================================================

module fft_twiddle_quarter (
  input  logic               clk,
  input  logic signed [16:0] in_real,
  input  logic signed [16:0] in_imag,
  input  logic               in_swap,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // Swap the components for -j
  logic signed [16:0] data_real_q;
  logic signed [16:0] data_imag_q;
  logic               negate_q;

  always_ff @(posedge clk) begin
    negate_q <= in_swap;
    if (in_swap) begin
      data_real_q <= in_imag;
      data_imag_q <= in_real;
    end else begin
      data_real_q <= in_real;
      data_imag_q <= in_imag;
    end
  end

  // Halve with round to nearest even. The negated half uses
  // -(h + c) = ~h + !c, so one incrementer serves both signs.
  logic signed [16:0] real_half;
  logic signed [16:0] imag_half;
  logic               real_carry;
  logic               imag_carry;
  logic signed [16:0] real_value;
  logic signed [16:0] imag_value;

  assign real_half  = data_real_q >>> 1;
  assign imag_half  = negate_q ? ~(data_imag_q >>> 1) : data_imag_q >>> 1;
  assign real_carry = data_real_q[0] & data_real_q[1];
  assign imag_carry = negate_q ^ (data_imag_q[0] & data_imag_q[1]);
  assign real_value = real_half + 17'(real_carry);
  assign imag_value = imag_half + 17'(imag_carry);

  // Saturate
  always_ff @(posedge clk) begin
    if (real_value[16] != real_value[15]) begin
      out_real <= real_value[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      out_real <= real_value[15:0];
    end
    if (imag_value[16] != imag_value[15]) begin
      out_imag <= imag_value[16] ? 16'sh8000 : 16'sh7fff;
    end else begin
      out_imag <= imag_value[15:0];
    end
  end

endmodule
