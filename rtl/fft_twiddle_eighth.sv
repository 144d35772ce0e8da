// ============================================================================
// fft_twiddle_eighth.sv   Twiddle multiply by eighth turns of the circle
// ============================================================================

module fft_twiddle_eighth (
  input  logic               clk,
  input  logic signed [16:0] in_real,
  input  logic signed [16:0] in_imag,
  input  logic [1:0]         in_turn,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  // Butterfly result and turn (twiddle index / 4)
  logic signed [16:0] data_real_q;
  logic signed [16:0] data_imag_q;
  logic [1:0]         turn_q;

  always_ff @(posedge clk) begin
    data_real_q <= in_real;
    data_imag_q <= in_imag;
    turn_q      <= in_turn;
  end

  // Operands of the two constant multiplies. Odd turns scale by 11585
  // (cos 45 degrees in Q2.14), even turns by 16384.
  logic signed [17:0] real_plus_imag;
  logic signed [17:0] imag_minus_real;
  logic signed [17:0] minus_real;
  logic signed [17:0] negative_sum;
  logic signed [17:0] operand_real_q;
  logic signed [17:0] operand_imag_q;
  logic               scaled_q;

  assign real_plus_imag  = 18'(data_real_q) + 18'(data_imag_q);
  assign imag_minus_real = 18'(data_imag_q) - 18'(data_real_q);
  assign minus_real      = -18'(data_real_q);
  assign negative_sum    = minus_real - 18'(data_imag_q);

  always_ff @(posedge clk) begin
    scaled_q <= turn_q[0];
    case (turn_q)
      2'd0: begin
        operand_real_q <= 18'(data_real_q);
        operand_imag_q <= 18'(data_imag_q);
      end
      2'd1: begin
        operand_real_q <= real_plus_imag;
        operand_imag_q <= imag_minus_real;
      end
      2'd2: begin
        operand_real_q <= 18'(data_imag_q);
        operand_imag_q <= minus_real;
      end
      default: begin
        operand_real_q <= imag_minus_real;
        operand_imag_q <= negative_sum;
      end
    endcase
  end

  // Constant products split at bit 8 (11585 = 45 * 256 + 65)
  logic signed [24:0] real_high_q;
  logic signed [24:0] real_low_q;
  logic signed [24:0] imag_high_q;
  logic signed [24:0] imag_low_q;

  always_ff @(posedge clk) begin
    if (scaled_q) begin
      real_high_q <= operand_real_q * 7'sd45;
      real_low_q  <= operand_real_q * 8'sd65;
      imag_high_q <= operand_imag_q * 7'sd45;
      imag_low_q  <= operand_imag_q * 8'sd65;
    end else begin
      real_high_q <= 25'(operand_real_q) <<< 6;
      real_low_q  <= '0;
      imag_high_q <= 25'(operand_imag_q) <<< 6;
      imag_low_q  <= '0;
    end
  end

  // Full product real_plus_imag half an LSB of the result
  localparam logic signed [33:0] HALF = 34'sd16384;

  logic signed [33:0] real_sum_q;
  logic signed [33:0] imag_sum_q;

  always_ff @(posedge clk) begin
    real_sum_q <= (34'(real_high_q) <<< 8) + 34'(real_low_q) + HALF;
    imag_sum_q <= (34'(imag_high_q) <<< 8) + 34'(imag_low_q) + HALF;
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
