// ============================================================================
// combiner.sv   Masked sum of lane powers into the Doppler profile
// ============================================================================

module combiner #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                sweep_start,
  input  logic                lane_valid,
  input  logic [4:0]          lane_bin,
  input  logic [LANES*32-1:0] lane_power,
  input  logic [8:0]          lane_first_stream,
  input  logic [LANES-1:0]    lane_active,
  input  logic                lane_last_round,
  input  logic [255:0]        stream_mask,

  output logic                profile_done,
  output logic [32*40-1:0]    profile
);

  localparam int LEVELS = $clog2(LANES);
  localparam int DEPTH  = LEVELS + 2;

  function automatic logic [4:0] bit_reverse(logic [4:0] value);
    for (int b = 0; b < 5; b++) begin
      bit_reverse[b] = value[4 - b];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  // Lanes emit bins in bit-reversed order, so the FFT position counts 0 to 31
  logic       valid_q    [DEPTH];
  logic [4:0] position_q [DEPTH];
  logic       last_q     [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < DEPTH; s++) begin
        valid_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= lane_valid;
      for (int s = 1; s < DEPTH; s++) begin
        valid_q[s] <= valid_q[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    position_q[0] <= bit_reverse(lane_bin);
    last_q[0]     <= lane_last_round;
    for (int s = 1; s < DEPTH; s++) begin
      position_q[s] <= position_q[s - 1];
      last_q[s]     <= last_q[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Stream mask
  // --------------------------------------------------------------------------

  logic [31:0] power_q  [LANES];
  logic [7:0]  stream_q [LANES];
  logic        active_q [LANES];

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      power_q[j]  <= lane_power[32 * j +: 32];
      stream_q[j] <= 8'(lane_first_stream + 9'(j));
      active_q[j] <= lane_active[j];
    end
  end

  // --------------------------------------------------------------------------
  // Lane sum
  // --------------------------------------------------------------------------

  // Level 0 holds the masked powers. Each level adds pairs and passes an odd
  // one through.
  localparam int SUM_W = 32 + LEVELS;

  logic [SUM_W-1:0] level_q [LEVELS+1][LANES];

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      level_q[0][j] <= (active_q[j] && stream_mask[stream_q[j]]) ? SUM_W'(power_q[j]) : '0;
    end
  end

  for (genvar l = 1; l <= LEVELS; l++) begin : gen_level
    localparam int INPUTS  = (LANES + (1 << (l - 1)) - 1) >> (l - 1);
    localparam int OUTPUTS = (INPUTS + 1) / 2;

    always_ff @(posedge clk) begin
      for (int j = 0; j < OUTPUTS; j++) begin
        if (2 * j + 1 < INPUTS) begin
          level_q[l][j] <= level_q[l - 1][2 * j] + level_q[l - 1][2 * j + 1];
        end else begin
          level_q[l][j] <= level_q[l - 1][2 * j];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------

  // The 32 sums rotate by one place per bin, so the head always holds the
  // sum of the arriving position and no read multiplexer is needed. After a
  // whole stream slot p holds position p again. The first stream of a sweep
  // writes its powers without adding the old head, which clears the profile.
  logic [39:0] bin_sum [32];
  logic        add_valid;
  logic [4:0]  add_position;
  logic        fresh_q;

  assign add_valid    = valid_q[DEPTH - 1];
  assign add_position = position_q[DEPTH - 1];

  always_ff @(posedge clk) begin
    if (add_valid) begin
      for (int p = 0; p < 31; p++) begin
        bin_sum[p] <= bin_sum[p + 1];
      end
      bin_sum[31] <= (fresh_q ? 40'd0 : bin_sum[0]) + 40'(level_q[LEVELS][0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q      <= 1'b1;
      profile_done <= 1'b0;
    end else begin
      if (sweep_start) begin
        fresh_q <= 1'b1;
      end else if (add_valid && add_position == 5'd31) begin
        fresh_q <= 1'b0;
      end
      profile_done <= add_valid && add_position == 5'd31 && last_q[DEPTH - 1];
    end
  end

  // Natural bin k stands in slot bitrev(k)
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      profile[40 * k +: 40] = bin_sum[bit_reverse(5'(k))];
    end
  end

endmodule
