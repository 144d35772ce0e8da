// ============================================================================
// ratio_reciprocal.sv   Seeded Newton reciprocal of the divisor mantissa
// ============================================================================

module ratio_reciprocal
  import dve_tables_pkg::*;
(
  input  logic        clk,
  input  logic [15:0] mantissa,
  output logic [14:0] reciprocal
);

  // --------------------------------------------------------------------------
  // Seed
  // --------------------------------------------------------------------------

  logic [15:0] seed_mantissa_q;
  logic [14:0] seed_q;
  // Every seed is below 2^15
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] seed_value;
  /* verilator lint_on UNUSEDSIGNAL */

  assign seed_value = seed_lookup(mantissa[14:9]);

  always_ff @(posedge clk) begin
    seed_mantissa_q <= mantissa;
    seed_q          <= seed_value[14:0];
  end

  // --------------------------------------------------------------------------
  // Newton error term
  // --------------------------------------------------------------------------

  // T = M * S in halves of the seed
  logic [23:0] product_low_q;
  logic [16:0] product_high_q;
  logic [14:0] error_seed_q;
  logic [23:0] product_low;
  logic [16:0] product_high;

  assign product_low  = seed_mantissa_q * seed_q[7:0];
  assign product_high = 17'(seed_mantissa_q * seed_q[14:8]);

  always_ff @(posedge clk) begin
    product_low_q  <= product_low;
    product_high_q <= product_high;
    error_seed_q   <= seed_q;
  end

  // T lies within 2^23 of 2^30 for each of the 32768 mantissas with its seed,
  // so E16 = 2^15 + delta with delta = floor((2^30 - T) / 2^15) in -254..254.
  // Only T mod 2^25 is formed, and the second multiply is S * delta.
  logic [24:0] product_sum;
  logic signed [9:0] delta_q;
  logic [14:0] step_seed_q;

  assign product_sum = {1'b0, product_low_q} + {product_high_q, 8'b0};

  always_ff @(posedge clk) begin
    delta_q     <= 10'((25'd0 - product_sum) >> 15);
    step_seed_q <= error_seed_q;
  end

  // --------------------------------------------------------------------------
  // Newton correction
  // --------------------------------------------------------------------------

  // S * delta in halves of delta
  logic signed [20:0] correction_low_q;
  logic signed [20:0] correction_high_q;
  logic [14:0] correction_seed_q;
  logic signed [20:0] correction_low;
  logic signed [20:0] correction_high;

  assign correction_low  = $signed({1'b0, step_seed_q}) * $signed({1'b0, delta_q[4:0]});
  assign correction_high = $signed({1'b0, step_seed_q}) * $signed(delta_q[9:5]);

  always_ff @(posedge clk) begin
    correction_low_q  <= correction_low;
    correction_high_q <= correction_high;
    correction_seed_q <= step_seed_q;
  end

  // R = floor(S * (2^15 + delta) / 2^15) = S + floor(S * delta / 2^15)
  logic signed [25:0] correction_sum;
  logic [14:0] reciprocal_value;

  assign correction_sum   = 26'(correction_low_q) + (26'(correction_high_q) <<< 5);
  assign reciprocal_value = correction_seed_q + 15'(correction_sum >>> 15);

  always_ff @(posedge clk) begin
    reciprocal <= reciprocal_value;
  end

endmodule
