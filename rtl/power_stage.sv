// ============================================================================
// power_stage.sv   Squared magnitude of an FFT bin
// ============================================================================

module power_stage (
  input  logic               clk,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic [31:0]        out_power
);

  // Squares split on the bytes of the second factor
  logic signed [8:0]  real_high;
  logic signed [8:0]  real_low;
  logic signed [8:0]  imag_high;
  logic signed [8:0]  imag_low;
  logic signed [24:0] real_high_q;
  logic signed [24:0] real_low_q;
  logic signed [24:0] imag_high_q;
  logic signed [24:0] imag_low_q;

  assign real_high = 9'($signed(in_real[15:8]));
  assign real_low  = $signed({1'b0, in_real[7:0]});
  assign imag_high = 9'($signed(in_imag[15:8]));
  assign imag_low  = $signed({1'b0, in_imag[7:0]});

  always_ff @(posedge clk) begin
    real_high_q <= in_real * real_high;
    real_low_q  <= in_real * real_low;
    imag_high_q <= in_imag * imag_high;
    imag_low_q  <= in_imag * imag_low;
  end

  // Sum of squares, at most 2^31, so the low 32 bits are exact
  always_ff @(posedge clk) begin
    out_power <= (32'(real_high_q) << 8) + 32'(real_low_q) + (32'(imag_high_q) << 8) + 32'(imag_low_q);
  end

endmodule
