// ============================================================================
// ratio_unit.sv   Antenna-pair quotients, one per cycle
// ============================================================================

module ratio_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  // Bits 127:64 only pass through the turning input register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   beat_group,
  input  logic [4:0]   beat_slot,

  output logic         quot_valid,
  output logic [1:0]   quot_pair,
  output logic [5:0]   quot_group,
  output logic [4:0]   quot_slot,
  output logic [15:0]  quot_i,
  output logic [15:0]  quot_q,

  output logic         ratio_busy
);

  localparam int STAGES = 11;

  // --------------------------------------------------------------------------
  // Pair sequence
  // --------------------------------------------------------------------------

  // One-hot pair index, back at pair 0 four cycles after each beat
  logic [3:0] select_q;
  logic       enter_valid;
  logic [1:0] enter_pair;

  assign enter_valid = beat_valid | ~select_q[0];
  assign enter_pair  = {select_q[3] | select_q[2], select_q[3] | select_q[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 4'b0001;
    end else if (enter_valid) begin
      select_q <= {select_q[2:0], select_q[3]};
    end
  end

  // The input register turns by one chain per cycle, so chain p of pair p is
  // always in bits 31:0 and chain p + 1 in bits 63:32
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign a_i = beat_data[15:0];
  assign a_q = beat_data[31:16];
  assign b_i = beat_data[47:32];
  assign b_q = beat_data[63:48];

  // --------------------------------------------------------------------------
  // Pipeline clock
  // --------------------------------------------------------------------------

  // Only valid_q and select_q run on the free clock. The gate opens for a
  // pair on the edge that takes it into stage 1 and stays open until the
  // last valid stage has moved on, so no quotient waits behind it.
  logic [STAGES:1] valid_q;
  logic            pipeline_clk;
  logic            pipeline_clock_enable;

  assign pipeline_clock_enable = enter_valid | (|valid_q) | ~rst_n;

  clock_gate u_pipeline_clock_gate (
    .clk         (clk),
    .enable      (pipeline_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic [1:0] pair_q  [STAGES:1];
  logic [5:0] group_q [STAGES:1];
  logic [4:0] slot_q  [STAGES:1];
  logic       zero_q  [STAGES-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], enter_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    pair_q[1]  <= enter_pair;
    group_q[1] <= beat_group;
    slot_q[1]  <= beat_slot;
    zero_q[1]  <= (b_i == 16'sd0) && (b_q == 16'sd0);
    for (int s = 2; s <= STAGES; s++) begin
      pair_q[s]  <= pair_q[s - 1];
      group_q[s] <= group_q[s - 1];
      slot_q[s]  <= slot_q[s - 1];
    end
    for (int s = 2; s < STAGES; s++) begin
      zero_q[s] <= zero_q[s - 1];
    end
  end

  assign ratio_busy = |valid_q;

  // --------------------------------------------------------------------------
  // Stage 1: partial products
  // --------------------------------------------------------------------------

  // Each product is split on the second factor into a signed high byte and an
  // unsigned low byte, and the halves are summed in stage 2.
  logic signed [23:0] pr_ii_low_q;
  logic signed [23:0] pr_ii_high_q;
  logic signed [23:0] pr_qq_low_q;
  logic signed [23:0] pr_qq_high_q;
  logic signed [23:0] pi_qi_low_q;
  logic signed [23:0] pi_qi_high_q;
  logic signed [23:0] pi_iq_low_q;
  logic signed [23:0] pi_iq_high_q;
  logic signed [23:0] d_ii_low_q;
  logic signed [23:0] d_ii_high_q;
  logic signed [23:0] d_qq_low_q;
  logic signed [23:0] d_qq_high_q;

  logic signed [8:0] b_i_low;
  logic signed [7:0] b_i_high;
  logic signed [8:0] b_q_low;
  logic signed [7:0] b_q_high;

  assign b_i_low  = $signed({1'b0, b_i[7:0]});
  assign b_i_high = b_i[15:8];
  assign b_q_low  = $signed({1'b0, b_q[7:0]});
  assign b_q_high = b_q[15:8];

  always_ff @(posedge pipeline_clk) begin
    pr_ii_low_q  <= a_i * b_i_low;
    pr_ii_high_q <= a_i * b_i_high;
    pr_qq_low_q  <= a_q * b_q_low;
    pr_qq_high_q <= a_q * b_q_high;
    pi_qi_low_q  <= a_q * b_i_low;
    pi_qi_high_q <= a_q * b_i_high;
    pi_iq_low_q  <= a_i * b_q_low;
    pi_iq_high_q <= a_i * b_q_high;
    d_ii_low_q   <= b_i * b_i_low;
    d_ii_high_q  <= b_i * b_i_high;
    d_qq_low_q   <= b_q * b_q_low;
    d_qq_high_q  <= b_q * b_q_high;
  end

  // --------------------------------------------------------------------------
  // Stage 2: conjugate product and |b|^2
  // --------------------------------------------------------------------------

  logic signed [32:0] real_product_q;
  logic signed [32:0] imag_product_q;
  logic [31:0] divisor_q;

  always_ff @(posedge pipeline_clk) begin
    real_product_q <= 33'(pr_ii_low_q) + (33'(pr_ii_high_q) <<< 8)
                    + 33'(pr_qq_low_q) + (33'(pr_qq_high_q) <<< 8);
    imag_product_q <= 33'(pi_qi_low_q) + (33'(pi_qi_high_q) <<< 8)
                    - 33'(pi_iq_low_q) - (33'(pi_iq_high_q) <<< 8);
    divisor_q      <= 32'(d_ii_low_q) + (32'(d_ii_high_q) <<< 8)
                    + 32'(d_qq_low_q) + (32'(d_qq_high_q) <<< 8);
  end

  // --------------------------------------------------------------------------
  // Stage 3: coarse normalize
  // --------------------------------------------------------------------------

  // D is shifted left in steps of 16, 8 and 4 here and by the last 0 to 3
  // places in stage 4, because one stage cannot hold all five steps.
  logic [31:1] normal_16;
  logic [31:9] normal_8;
  logic [31:13] normal_4;
  logic [4:2]  coarse_zeros;

  assign coarse_zeros[4] = (divisor_q[31:16] == 16'd0);
  assign normal_16       = coarse_zeros[4] ? {divisor_q[15:0], 15'd0} : divisor_q[31:1];
  assign coarse_zeros[3] = (normal_16[31:24] == 8'd0);
  assign normal_8        = coarse_zeros[3] ? normal_16[23:1] : normal_16[31:9];
  assign coarse_zeros[2] = (normal_8[31:28] == 4'd0);
  assign normal_4        = coarse_zeros[2] ? normal_8[27:9] : normal_8[31:13];

  logic [31:13] coarse_q;
  logic [4:2]   coarse_zeros_q;
  logic signed [32:0] real_normal_q;
  logic signed [32:0] imag_normal_q;

  always_ff @(posedge pipeline_clk) begin
    coarse_q       <= normal_4;
    coarse_zeros_q <= coarse_zeros;
    real_normal_q  <= real_product_q;
    imag_normal_q  <= imag_product_q;
  end

  // --------------------------------------------------------------------------
  // Stage 4: fine normalize
  // --------------------------------------------------------------------------

  // M = D * 2^(15 - e) with e = 31 - leading zeros
  logic [1:0]   fine_zeros;
  logic [31:15] normal_2;
  logic [15:0]  mantissa;

  assign fine_zeros[1] = (coarse_q[31:30] == 2'd0);
  assign normal_2      = fine_zeros[1] ? coarse_q[29:13] : coarse_q[31:15];
  assign fine_zeros[0] = ~normal_2[31];
  assign mantissa      = fine_zeros[0] ? normal_2[30:15] : normal_2[31:16];

  // --------------------------------------------------------------------------
  // Stages 4 to 8: reciprocal
  // --------------------------------------------------------------------------

  logic [14:0] reciprocal;

  ratio_reciprocal u_reciprocal (
    .clk        (pipeline_clk),
    .mantissa   (mantissa),
    .reciprocal (reciprocal)
  );

  // --------------------------------------------------------------------------
  // Stage 4: scale the conjugate product
  // --------------------------------------------------------------------------

  // X' = floor(X * 2^11 / 2^e). The shift by the coarse part of e comes first,
  // so the fine part, known later, sets only the last two levels.
  logic signed [43:0] real_coarse;
  logic signed [43:0] imag_coarse;
  logic signed [43:0] real_scaled;
  logic signed [43:0] imag_scaled;
  logic [4:2] coarse_exponent;
  logic [1:0] fine_exponent;
  logic real_fits;
  logic imag_fits;

  assign coarse_exponent = ~coarse_zeros_q;
  assign fine_exponent   = ~fine_zeros;
  assign real_coarse     = $signed({real_normal_q, 11'd0}) >>> {coarse_exponent, 2'b00};
  assign imag_coarse     = $signed({imag_normal_q, 11'd0}) >>> {coarse_exponent, 2'b00};
  assign real_scaled     = real_coarse >>> fine_exponent;
  assign imag_scaled     = imag_coarse >>> fine_exponent;
  assign real_fits       = (real_scaled[43:16] == {28{real_scaled[43]}});
  assign imag_fits       = (imag_scaled[43:16] == {28{imag_scaled[43]}});

  logic signed [16:0] real_part_q [8:4];
  logic signed [16:0] imag_part_q [8:4];
  logic real_clamp_q    [STAGES-1:4];
  logic imag_clamp_q    [STAGES-1:4];
  logic real_negative_q [STAGES-1:4];
  logic imag_negative_q [STAGES-1:4];

  always_ff @(posedge pipeline_clk) begin
    real_part_q[4]     <= real_scaled[16:0];
    imag_part_q[4]     <= imag_scaled[16:0];
    real_clamp_q[4]    <= ~real_fits;
    imag_clamp_q[4]    <= ~imag_fits;
    real_negative_q[4] <= real_normal_q[32];
    imag_negative_q[4] <= imag_normal_q[32];
    for (int s = 5; s <= 8; s++) begin
      real_part_q[s] <= real_part_q[s - 1];
      imag_part_q[s] <= imag_part_q[s - 1];
    end
    for (int s = 5; s < STAGES; s++) begin
      real_clamp_q[s]    <= real_clamp_q[s - 1];
      imag_clamp_q[s]    <= imag_clamp_q[s - 1];
      real_negative_q[s] <= real_negative_q[s - 1];
      imag_negative_q[s] <= imag_negative_q[s - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: quotient partial products
  // --------------------------------------------------------------------------

  // R is 16383..32766, so its high half has seven bits
  logic signed [8:0] reciprocal_low;
  logic signed [7:0] reciprocal_high;
  logic signed [25:0] real_low_q;
  logic signed [25:0] real_high_q;
  logic signed [25:0] imag_low_q;
  logic signed [25:0] imag_high_q;

  assign reciprocal_low  = $signed({1'b0, reciprocal[7:0]});
  assign reciprocal_high = $signed({1'b0, reciprocal[14:8]});

  always_ff @(posedge pipeline_clk) begin
    real_low_q  <= real_part_q[8] * reciprocal_low;
    real_high_q <= real_part_q[8] * reciprocal_high;
    imag_low_q  <= imag_part_q[8] * reciprocal_low;
    imag_high_q <= imag_part_q[8] * reciprocal_high;
  end

  // --------------------------------------------------------------------------
  // Stage 10: quotient products
  // --------------------------------------------------------------------------

  logic signed [32:0] real_full_q;
  logic signed [32:0] imag_full_q;

  always_ff @(posedge pipeline_clk) begin
    real_full_q <= 33'(real_low_q) + (33'(real_high_q) <<< 8);
    imag_full_q <= 33'(imag_low_q) + (33'(imag_high_q) <<< 8);
  end

  // --------------------------------------------------------------------------
  // Stage 11: round and saturate
  // --------------------------------------------------------------------------

  // RNE(Y / 2^15) saturated to 16 bits
  function automatic logic [15:0] round_saturate(input logic [32:0] product);
    logic [18:0] rounded;
    logic        round_up;
    round_up = product[14] & ((product[13:0] != 14'd0) | product[15]);
    rounded  = {product[32], product[32:15]} + {18'd0, round_up};
    if (rounded[18:15] == {4{rounded[18]}}) begin
      round_saturate = rounded[15:0];
    end else begin
      round_saturate = rounded[18] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  logic [15:0] real_rounded;
  logic [15:0] imag_rounded;

  assign real_rounded = round_saturate(real_full_q);
  assign imag_rounded = round_saturate(imag_full_q);

  logic [15:0] real_result;
  logic [15:0] imag_result;

  always_comb begin
    if (zero_q[STAGES-1]) begin
      real_result = 16'h7fff;
      imag_result = 16'h0000;
    end else begin
      real_result = real_rounded;
      imag_result = imag_rounded;
      if (real_clamp_q[STAGES-1]) begin
        real_result = real_negative_q[STAGES-1] ? 16'h8000 : 16'h7fff;
      end
      if (imag_clamp_q[STAGES-1]) begin
        imag_result = imag_negative_q[STAGES-1] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    quot_i <= real_result;
    quot_q <= imag_result;
  end

  assign quot_valid = valid_q[STAGES];
  assign quot_pair  = pair_q[STAGES];
  assign quot_group = group_q[STAGES];
  assign quot_slot  = slot_q[STAGES];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  beat_spacing_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(beat_valid && !select_q[0])
  ) else $error("ratio_unit: beat arrived before the previous beat's four pairs entered");

  pipeline_gate_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pipeline_clock_enable |-> !beat_valid && select_q[0] && valid_q == '0
  ) else $error("ratio_unit: quotient presented to a closed pipeline clock gate");

endmodule
