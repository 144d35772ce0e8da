// ============================================================================
// doppler_lane.sv   Window, 32-point FFT and power of one stream
// ============================================================================

module doppler_lane #(
  parameter int TAG_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [4:0]       in_index,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [4:0]       out_bin,
  output logic [31:0]      out_power,
  output logic [TAG_W-1:0] out_tag
);

  // Register counts. Offsets below count from the window input register.
  localparam int WINDOW_LATENCY    = 4;
  localparam int STAGE_LATENCY [5] = '{20, 12, 9, 4, 3};
  localparam int POWER_LATENCY     = 2;
  localparam int TAG_OFFSET        = 23;

  function automatic int stage_offset(int stage);
    int offset;
    offset = WINDOW_LATENCY - 1;
    for (int t = 0; t < stage; t++) begin
      offset = offset + STAGE_LATENCY[t];
    end
    return offset;
  endfunction

  localparam int OUTPUT_OFFSET = stage_offset(5) + POWER_LATENCY;

  function automatic logic [4:0] bit_reverse(logic [4:0] value);
    for (int b = 0; b < 5; b++) begin
      bit_reverse[b] = value[4 - b];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Sample position and valid pipeline
  // --------------------------------------------------------------------------

  // The FFT runs every cycle so that the last stream of a sweep drains, and
  // the position keeps counting after the last sample. The samples of a sweep
  // must therefore come back to back, and a new sweep must not start before
  // the previous one has left the lane.
  logic [4:0]             position_q;
  logic [OUTPUT_OFFSET:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
      valid_q    <= '0;
    end else begin
      position_q <= in_valid ? in_index : position_q + 5'd1;
      valid_q    <= {valid_q[OUTPUT_OFFSET-1:0], in_valid};
    end
  end

  assign out_valid = valid_q[OUTPUT_OFFSET];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_bin <= '0;
    end else begin
      out_bin <= bit_reverse(position_q - 5'(OUTPUT_OFFSET - 1));
    end
  end

  // Stream tag, handed on at position 0 so that a register never holds it
  // for more than one stream period
  logic [TAG_W-1:0] tag_input_q;
  logic [TAG_W-1:0] tag_middle_q;
  logic             tag_middle_load;
  logic             tag_output_load;

  assign tag_middle_load = valid_q[TAG_OFFSET] && position_q == 5'(TAG_OFFSET);
  assign tag_output_load = valid_q[OUTPUT_OFFSET - 1] && position_q == 5'(OUTPUT_OFFSET - 1);

  always_ff @(posedge clk) begin
    if (in_valid && in_index == '0) begin
      tag_input_q <= in_tag;
    end
    if (tag_middle_load) begin
      tag_middle_q <= tag_input_q;
    end
    if (tag_output_load) begin
      out_tag <= tag_middle_q;
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  logic signed [15:0] stage_real [6];
  logic signed [15:0] stage_imag [6];

  hann_window u_window (
    .clk      (clk),
    .in_index (in_index),
    .in_real  (in_i),
    .in_imag  (in_q),
    .out_real (stage_real[0]),
    .out_imag (stage_imag[0])
  );

  for (genvar t = 0; t < 5; t++) begin : gen_stage
    localparam int WIDTH = 5 - t;

    logic [WIDTH-1:0] stage_position;

    assign stage_position = WIDTH'(position_q - 5'(stage_offset(t)));

    fft_sdf_stage #(
      .STAGE   (t),
      .LATENCY (STAGE_LATENCY[t])
    ) u_stage (
      .clk      (clk),
      .position (stage_position),
      .in_real  (stage_real[t]),
      .in_imag  (stage_imag[t]),
      .out_real (stage_real[t + 1]),
      .out_imag (stage_imag[t + 1])
    );
  end

  power_stage u_power (
    .clk       (clk),
    .in_real   (stage_real[5]),
    .in_imag   (stage_imag[5]),
    .out_power (out_power)
  );

endmodule
