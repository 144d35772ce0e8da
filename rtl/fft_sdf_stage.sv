// ============================================================================
// fft_sdf_stage.sv   Radix-2 single-path delay-feedback FFT stage
// ============================================================================

module fft_sdf_stage #(
  parameter int STAGE   = 0,
  parameter int LATENCY = 20
) (
  input  logic               clk,
  input  logic [4-STAGE:0]   position,
  input  logic signed [15:0] in_real,
  input  logic signed [15:0] in_imag,
  output logic signed [15:0] out_real,
  output logic signed [15:0] out_imag
);

  localparam int SPAN = 16 >> STAGE;
  localparam int TWIDDLE_LATENCY = (STAGE < 2) ? 4 : (STAGE == 2) ? 5 : 2;

  if (LATENCY != SPAN + TWIDDLE_LATENCY) begin : gen_latency_check
    $error("fft_sdf_stage: LATENCY does not match the stage");
  end

  // First or second half of a block of 2 * SPAN samples
  logic second_half;

  assign second_half = position[4 - STAGE];

  // Delay line
  logic signed [16:0] delay_real [SPAN];
  logic signed [16:0] delay_imag [SPAN];
  logic signed [16:0] tail_real;
  logic signed [16:0] tail_imag;

  always_ff @(posedge clk) begin
    for (int k = 0; k < SPAN - 1; k++) begin
      delay_real[k] <= delay_real[k + 1];
      delay_imag[k] <= delay_imag[k + 1];
    end
    delay_real[SPAN - 1] <= tail_real;
    delay_imag[SPAN - 1] <= tail_imag;
  end

  // Butterfly. In the first half of a block the line takes the input and
  // returns the differences of the previous block. In the second half it
  // returns the first-half samples and takes the new differences.
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [16:0] path_real;
  logic signed [16:0] path_imag;

  assign sum_real        = delay_real[0] + 17'(in_real);
  assign sum_imag        = delay_imag[0] + 17'(in_imag);
  assign difference_real = delay_real[0] - 17'(in_real);
  assign difference_imag = delay_imag[0] - 17'(in_imag);

  assign tail_real = second_half ? difference_real : 17'(in_real);
  assign tail_imag = second_half ? difference_imag : 17'(in_imag);
  assign path_real = second_half ? sum_real : delay_real[0];
  assign path_imag = second_half ? sum_imag : delay_imag[0];

  // Twiddle multiply. Sums take twiddle 0, which halves them with the same
  // rounding as the specified (a + b) / 2.
  if (STAGE < 2) begin : gen_general
    logic [3:0] twiddle;

    assign twiddle = second_half ? 4'd0 : 4'(position[3-STAGE:0]) << STAGE;

    fft_twiddle_general u_twiddle (
      .clk        (clk),
      .in_real    (path_real),
      .in_imag    (path_imag),
      .in_twiddle (twiddle),
      .out_real   (out_real),
      .out_imag   (out_imag)
    );
  end else if (STAGE == 2) begin : gen_eighth
    logic [1:0] turn;

    assign turn = second_half ? 2'd0 : position[1:0];

    fft_twiddle_eighth u_twiddle (
      .clk      (clk),
      .in_real  (path_real),
      .in_imag  (path_imag),
      .in_turn  (turn),
      .out_real (out_real),
      .out_imag (out_imag)
    );
  end else begin : gen_quarter
    logic swap;

    if (STAGE == 3) begin : gen_swap
      assign swap = !second_half && position[0];
    end else begin : gen_no_swap
      assign swap = 1'b0;
    end

    fft_twiddle_quarter u_twiddle (
      .clk      (clk),
      .in_real  (path_real),
      .in_imag  (path_imag),
      .in_swap  (swap),
      .out_real (out_real),
      .out_imag (out_imag)
    );
  end

endmodule
