// ============================================================================
// peak_tracker.sv   Peak search, interpolation, tracker and record
// ============================================================================

module peak_tracker (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          profile_done,
  input  logic [1279:0] profile,
  input  logic [15:0]   alpha,
  input  logic [15:0]   beta,
  input  logic [15:0]   sweep_number,
  input  logic [5:0]    sweep_valid_slots,

  output logic          rec_valid,
  output logic [63:0]   rec_data,
  output logic          rec_last,
  input  logic          rec_ready
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    NEIGHBOURS,
    SPREAD,
    DIVIDE,
    MEASURE,
    TRACK,
    RECORD
  } state_t;

  state_t     state_q;
  logic [4:0] count_q;

  // --------------------------------------------------------------------------
  // Profile read
  // --------------------------------------------------------------------------

  // Scan index i is Doppler bin i - 16, which is FFT bin i ^ 16
  logic [4:0]  best_index_q;
  logic [4:0]  read_index;
  logic [4:0]  read_bin;
  logic [39:0] read_value_q;

  always_comb begin
    case (state_q)
      NEIGHBOURS: read_index = count_q[0] ? best_index_q - 5'd1 : best_index_q + 5'd1;
      default:    read_index = count_q;
    endcase
  end

  assign read_bin = read_index ^ 5'd16;

  always_ff @(posedge clk) begin
    read_value_q <= profile[40 * int'(read_bin) +: 40];
  end

  // --------------------------------------------------------------------------
  // Peak search
  // --------------------------------------------------------------------------

  // Strictly greater in rising Doppler order keeps the lowest bin on a tie
  logic        compare_q;
  logic [4:0]  compare_index_q;
  logic [39:0] best_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= state_q == SCAN;
    end
  end

  always_ff @(posedge clk) begin
    compare_index_q <= count_q;
    if (compare_q && (compare_index_q == '0 || read_value_q > best_value_q)) begin
      best_value_q <= read_value_q;
      best_index_q <= compare_index_q;
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------

  // Peak over its left (u) and right (v) neighbours, taken circularly
  logic [39:0] rise_q;
  logic [39:0] fall_q;
  logic        rise_wins_q;
  logic [40:0] total;
  logic [40:0] rise_minus_fall;
  logic [39:0] fall_minus_rise;
  logic [39:0] gap;
  logic        flat;

  always_ff @(posedge clk) begin
    if (state_q == NEIGHBOURS && count_q == 5'd2) begin
      rise_q <= best_value_q - read_value_q;
    end
    if (state_q == NEIGHBOURS && count_q == 5'd3) begin
      fall_q <= best_value_q - read_value_q;
    end
  end

  assign total           = {1'b0, rise_q} + {1'b0, fall_q};
  assign rise_minus_fall = {1'b0, rise_q} - {1'b0, fall_q};
  assign fall_minus_rise = fall_q - rise_q;
  assign gap             = rise_minus_fall[40] ? fall_minus_rise : rise_minus_fall[39:0];
  assign flat            = rise_q == '0 && fall_q == '0;

  always_ff @(posedge clk) begin
    if (state_q == SPREAD) begin
      rise_wins_q <= !rise_minus_fall[40];
    end
  end

  // Fraction, RNE(|u - v| * 2^14 / (u + v)), zero when u + v = 0
  logic        divide_start;
  logic        divide_done;
  logic [14:0] divide_quotient;

  assign divide_start = state_q == SPREAD && !flat;

  peak_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (gap),
    .divisor  (total),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  // Measured position
  logic signed [4:0]  peak_doppler;
  logic signed [15:0] fraction_q;
  logic signed [31:0] measured_q;

  assign peak_doppler = {~best_index_q[4], best_index_q[3:0]};

  always_ff @(posedge clk) begin
    if (state_q == SPREAD && flat) begin
      fraction_q <= '0;
    end else if (state_q == DIVIDE && divide_done) begin
      fraction_q <= rise_wins_q ? 16'(divide_quotient) : -16'(divide_quotient);
    end
    if (state_q == MEASURE) begin
      measured_q <= (32'(peak_doppler) <<< 15) + 32'(fraction_q);
    end
  end

  // --------------------------------------------------------------------------
  // Tracker
  // --------------------------------------------------------------------------

  logic               track_done;
  logic signed [31:0] velocity;
  logic signed [31:0] rate;

  alpha_beta_tracker u_tracker (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (state_q == TRACK && count_q == '0),
    .position (measured_q),
    .alpha    (alpha),
    .beta     (beta),
    .done     (track_done),
    .velocity (velocity),
    .rate     (rate)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [15:0] sweep_number_q;
  logic [5:0]  valid_slots_q;

  always_ff @(posedge clk) begin
    if (state_q == IDLE && profile_done) begin
      sweep_number_q <= sweep_number;
      valid_slots_q  <= sweep_valid_slots;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          count_q <= '0;
          if (profile_done) begin
            state_q <= SCAN;
          end
        end
        SCAN: begin
          count_q <= count_q + 5'd1;
          if (count_q == 5'd31) begin
            state_q <= NEIGHBOURS;
          end
        end
        NEIGHBOURS: begin
          count_q <= count_q + 5'd1;
          if (count_q == 5'd3) begin
            state_q <= SPREAD;
          end
        end
        SPREAD: begin
          state_q <= flat ? MEASURE : DIVIDE;
        end
        DIVIDE: begin
          if (divide_done) begin
            state_q <= MEASURE;
          end
        end
        MEASURE: begin
          count_q <= '0;
          state_q <= TRACK;
        end
        TRACK: begin
          count_q <= 5'd1;
          if (track_done) begin
            count_q <= '0;
            state_q <= RECORD;
          end
        end
        default: begin
          if (rec_ready) begin
            count_q <= count_q + 5'd1;
            if (count_q == 5'd3) begin
              state_q <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------

  logic [7:0] peak_bin;

  assign peak_bin  = 8'(peak_doppler);
  assign rec_valid = state_q == RECORD;
  assign rec_last  = rec_valid && count_q == 5'd3;

  always_comb begin
    case (count_q[1:0])
      2'd0:    rec_data = {16'd0, fraction_q, 2'd0, valid_slots_q, peak_bin, sweep_number_q};
      2'd1:    rec_data = {24'd0, best_value_q};
      2'd2:    rec_data = {velocity, measured_q};
      default: rec_data = {32'd0, rate};
    endcase
  end

endmodule
