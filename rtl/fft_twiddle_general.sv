// ============================================================================
// fft_twiddle_general.sv   Table twiddle multiply with rounding
// ============================================================================

module fft_twiddle_general (
  input  logic               clk,
  input  logic signed [16:0] in_real,
  input  logic signed [16:0] in_imag,
  input  logic [3:0]         in_twiddle,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // Butterfly result and twiddle
  logic signed [16:0] data_real_q;
  logic signed [16:0] data_imag_q;
  logic signed [15:0] cosine_q;
  logic signed [15:0] sine_q;

  always_ff @(posedge clk) begin
    data_real_q <= in_real;
    data_imag_q <= in_imag;
    cosine_q    <= dve_tables_pkg::twiddle_cos(in_twiddle);
    sine_q      <= dve_tables_pkg::twiddle_sin(in_twiddle);
  end

  // Products on the twiddle bytes, signed high byte and unsigned low byte
  logic signed [8:0]  cosine_high;
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sine_high;
  logic signed [8:0]  sine_low;
  logic signed [24:0] real_cosine_high_q;
  logic signed [24:0] real_cosine_low_q;
  logic signed [24:0] imag_sine_high_q;
  logic signed [24:0] imag_sine_low_q;
  logic signed [24:0] real_sine_high_q;
  logic signed [24:0] real_sine_low_q;
  logic signed [24:0] imag_cosine_high_q;
  logic signed [24:0] imag_cosine_low_q;

  assign cosine_high = 9'($signed(cosine_q[15:8]));
  assign cosine_low  = $signed({1'b0, cosine_q[7:0]});
  assign sine_high   = 9'($signed(sine_q[15:8]));
  assign sine_low    = $signed({1'b0, sine_q[7:0]});

  always_ff @(posedge clk) begin
    real_cosine_high_q <= data_real_q * cosine_high;
    real_cosine_low_q  <= data_real_q * cosine_low;
    imag_sine_high_q   <= data_imag_q * sine_high;
    imag_sine_low_q    <= data_imag_q * sine_low;
    real_sine_high_q   <= data_real_q * sine_high;
    real_sine_low_q    <= data_real_q * sine_low;
    imag_cosine_high_q <= data_imag_q * cosine_high;
    imag_cosine_low_q  <= data_imag_q * cosine_low;
  end

  // Complex product plus half an LSB of the result
  localparam logic signed [33:0] HALF = 34'sd16384;

  logic signed [33:0] real_sum_q;
  logic signed [33:0] imag_sum_q;

  always_ff @(posedge clk) begin
    real_sum_q <= ((34'(real_cosine_high_q) - 34'(imag_sine_high_q)) <<< 8)
                + 34'(real_cosine_low_q) - 34'(imag_sine_low_q) + HALF;
    imag_sum_q <= ((34'(real_sine_high_q) + 34'(imag_cosine_high_q)) <<< 8)
                + 34'(real_sine_low_q) + 34'(imag_cosine_low_q) + HALF;
  end

  // Round to nearest even and saturate
  logic real_tie;
  logic imag_tie;
  logic real_over;
  logic real_under;
  logic imag_over;
  logic imag_under;

  assign real_tie   = real_sum_q[14:0] == '0;
  assign imag_tie   = imag_sum_q[14:0] == '0;
  assign real_over  = !real_sum_q[33] && real_sum_q[32:30] != 3'b000;
  assign real_under = real_sum_q[33] && real_sum_q[32:30] != 3'b111;
  assign imag_over  = !imag_sum_q[33] && imag_sum_q[32:30] != 3'b000;
  assign imag_under = imag_sum_q[33] && imag_sum_q[32:30] != 3'b111;

  always_ff @(posedge clk) begin
    if (real_over) begin
      out_real <= 16'sh7fff;
    end else if (real_under) begin
      out_real <= 16'sh8000;
    end else begin
      out_real <= {real_sum_q[30:16], real_sum_q[15] & ~real_tie};
    end
    if (imag_over) begin
      out_imag <= 16'sh7fff;
    end else if (imag_under) begin
      out_imag <= 16'sh8000;
    end else begin
      out_imag <= {imag_sum_q[30:16], imag_sum_q[15] & ~imag_tie};
    end
  end

endmodule
