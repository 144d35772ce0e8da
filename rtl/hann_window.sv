// ============================================================================
// hann_window.sv   Periodic Hann window on one complex sample
// ============================================================================

module hann_window (
  input  logic               clk,
  input  logic [4:0]         in_index,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // Sample and coefficient
  logic signed [15:0] sample_real_q;
  logic signed [15:0] sample_imag_q;
  logic [15:0]        weight_q;

  always_ff @(posedge clk) begin
    sample_real_q <= in_real;
    sample_imag_q <= in_imag;
    weight_q      <= dve_tables_pkg::hann_lookup(in_index);
  end

  // Products on the two coefficient bytes
  logic signed [8:0]  weight_high;
  logic signed [8:0]  weight_low;
  logic signed [24:0] real_high_q;
  logic signed [24:0] real_low_q;
  logic signed [24:0] imag_high_q;
  logic signed [24:0] imag_low_q;

  assign weight_high = $signed({1'b0, weight_q[15:8]});
  assign weight_low  = $signed({1'b0, weight_q[7:0]});

  always_ff @(posedge clk) begin
    real_high_q <= sample_real_q * weight_high;
    real_low_q  <= sample_real_q * weight_low;
    imag_high_q <= sample_imag_q * weight_high;
    imag_low_q  <= sample_imag_q * weight_low;
  end

  // Full product plus half an LSB of the result
  localparam logic signed [30:0] HALF = 31'sd16384;

  logic signed [30:0] real_sum_q;
  logic signed [30:0] imag_sum_q;

  always_ff @(posedge clk) begin
    real_sum_q <= (31'(real_high_q) <<< 8) + 31'(real_low_q) + HALF;
    imag_sum_q <= (31'(imag_high_q) <<< 8) + 31'(imag_low_q) + HALF;
  end

  // Round to nearest even; the product never leaves 16 bits
  logic real_tie;
  logic imag_tie;

  assign real_tie = real_sum_q[14:0] == '0;
  assign imag_tie = imag_sum_q[14:0] == '0;

  always_ff @(posedge clk) begin
    out_real <= {real_sum_q[30:16], real_sum_q[15] & ~real_tie};
    out_imag <= {imag_sum_q[30:16], imag_sum_q[15] & ~imag_tie};
  end

endmodule
