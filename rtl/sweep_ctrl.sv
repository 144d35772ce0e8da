// ============================================================================
// sweep_ctrl.sv   Sweep start, read rounds and lane framing
// ============================================================================

module sweep_ctrl #(
  parameter int LANES = 4,
  parameter int TAG_W = 16
) (
  input  logic                   clk,
  input  logic                   read_clk,
  input  logic                   rst_n,

  input  logic                   hop_end,
  input  logic [4:0]             window_oldest,
  input  logic [31:0]            window_valid,
  input  logic                   write_path_busy,
  input  logic                   record_done,
  input  logic                   config_loaded,

  output logic [6:0]             group_limit,

  output logic                   sweep_start,
  output logic                   sweep_busy,
  output logic [15:0]            sweep_number,
  output logic [5:0]             sweep_valid_slots,

  output logic                   rd_valid,
  output logic [4:0]             rd_slot,
  output logic [8:0]             rd_first_stream,
  output logic [TAG_W-1:0]       rd_tag,

  input  logic                   rd_data_valid,
  input  logic [LANES*16-1:0]    rd_data_i,
  input  logic [LANES*16-1:0]    rd_data_q,
  input  logic [TAG_W-1:0]       rd_tag_out,

  output logic                   lane_valid,
  output logic [4:0]             lane_index,
  output logic [8:0]             lane_first_stream,
  output logic [LANES-1:0]       lane_active,
  output logic [LANES*16-1:0]    lane_i,
  output logic [LANES*16-1:0]    lane_q,
  output logic                   lane_last_round,

  output logic                   reading,
  output logic                   read_active
);

  // Tag fields: last round, slot valid, first stream, sample index
  localparam int TAG_BITS = 16;

  if (LANES < 2 || LANES > 5) begin : gen_lanes_check
    $error("sweep_ctrl: LANES must be 2 to 5");
  end

  if (TAG_W != TAG_BITS) begin : gen_tag_check
    $error("sweep_ctrl: TAG_W must be 16");
  end

  // --------------------------------------------------------------------------
  // Pending sweep
  // --------------------------------------------------------------------------

  logic        pending_q;
  logic [4:0]  pending_oldest_q;
  logic [31:0] pending_valid_q;
  logic [3:0]  pending_count_q [4];
  logic        start;
  logic        running_q;

  assign start = pending_q & ~write_path_busy & ~running_q & config_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (hop_end) begin
      pending_q <= 1'b1;
    end else if (start) begin
      pending_q <= 1'b0;
    end
  end

  // Window and valid-slot count captured with the hop end
  always_ff @(posedge read_clk) begin
    if (hop_end) begin
      pending_oldest_q <= window_oldest;
      pending_valid_q  <= window_valid;
      for (int b = 0; b < 4; b++) begin
        pending_count_q[b] <= 4'($countones(window_valid[8 * b +: 8]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Running sweep
  // --------------------------------------------------------------------------

  logic        start_q;
  logic        reading_q;
  logic [4:0]  oldest_q;
  logic [31:0] slot_valid_q;
  logic [5:0]  valid_slots_q;
  logic [15:0] number_q;
  logic        running_next;

  assign running_next = start | (running_q & ~record_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q   <= 1'b0;
      running_q <= 1'b0;
      number_q  <= 16'd0;
    end else begin
      start_q   <= start;
      running_q <= running_next;
      if (running_q && record_done) begin
        number_q <= number_q + 16'd1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (start) begin
      oldest_q      <= pending_oldest_q;
      slot_valid_q  <= pending_valid_q;
      valid_slots_q <= 6'(pending_count_q[0]) + 6'(pending_count_q[1])
                     + 6'(pending_count_q[2]) + 6'(pending_count_q[3]);
    end
  end

  assign sweep_start       = start_q;
  assign sweep_busy        = running_q;
  assign sweep_number      = number_q;
  assign sweep_valid_slots = valid_slots_q;
  assign reading           = reading_q;

  // --------------------------------------------------------------------------
  // Read rounds
  // --------------------------------------------------------------------------

  // The first stream of a round equals the number of streams already read
  logic [4:0] index_q;
  logic [8:0] first_stream_q;
  logic       last_round;
  logic [4:0] slot;

  assign last_round = ({1'b0, first_stream_q} + 10'(LANES)) >= 10'd256;
  assign slot       = oldest_q + index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q      <= 1'b0;
      index_q        <= 5'd0;
      first_stream_q <= 9'd0;
    end else if (start) begin
      reading_q      <= 1'b1;
      index_q        <= 5'd0;
      first_stream_q <= 9'd0;
    end else if (reading_q) begin
      index_q <= index_q + 5'd1;
      if (index_q == 5'd31) begin
        first_stream_q <= first_stream_q + 9'(LANES);
        if (last_round) begin
          reading_q <= 1'b0;
        end
      end
    end
  end

  // Requests
  logic             rd_valid_q;
  logic [4:0]       rd_slot_q;
  logic [8:0]       rd_first_stream_q;
  logic [TAG_W-1:0] rd_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= reading_q;
    end
  end

  always_ff @(posedge read_clk) begin
    rd_slot_q         <= slot;
    rd_first_stream_q <= first_stream_q;
    rd_tag_q          <= {last_round, slot_valid_q[slot], first_stream_q, index_q};
  end

  assign rd_valid        = rd_valid_q;
  assign rd_slot         = rd_slot_q;
  assign rd_first_stream = rd_first_stream_q;
  assign rd_tag          = rd_tag_q;

  // --------------------------------------------------------------------------
  // Interlock limit
  // --------------------------------------------------------------------------

  // Groups that every running or pending sweep has read. A pending sweep
  // counts as nothing read, and so does the hop end that creates it.
  logic [6:0] limit_q;
  logic [6:0] limit_next;

  always_comb begin
    if (hop_end || pending_q) begin
      limit_next = 7'd0;
    end else if (reading_q) begin
      limit_next = first_stream_q[8:2];
    end else begin
      limit_next = 7'd64;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_q <= 7'd64;
    end else begin
      limit_q <= limit_next;
    end
  end

  assign group_limit = limit_q;

  // --------------------------------------------------------------------------
  // Lane samples
  // --------------------------------------------------------------------------

  logic       tag_last_round;
  logic       tag_slot_valid;
  logic [8:0] tag_first_stream;
  logic [4:0] tag_index;

  assign {tag_last_round, tag_slot_valid, tag_first_stream, tag_index} = rd_tag_out;

  logic                lane_valid_q;
  logic [4:0]          lane_index_q;
  logic [8:0]          lane_first_stream_q;
  logic [LANES-1:0]    lane_active_q;
  logic [LANES*16-1:0] lane_i_q;
  logic [LANES*16-1:0] lane_q_q;
  logic                lane_last_round_q;
  logic [LANES-1:0]    active;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      active[j] = ({1'b0, tag_first_stream} + 10'(j)) < 10'd256;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= rd_data_valid;
    end
  end

  // Invalid slots and idle lanes read as zero
  always_ff @(posedge read_clk) begin
    lane_index_q        <= tag_index;
    lane_first_stream_q <= tag_first_stream;
    lane_active_q       <= active;
    lane_last_round_q   <= tag_last_round;
    for (int j = 0; j < LANES; j++) begin
      lane_i_q[16 * j +: 16] <= (tag_slot_valid && active[j]) ? rd_data_i[16 * j +: 16] : 16'd0;
      lane_q_q[16 * j +: 16] <= (tag_slot_valid && active[j]) ? rd_data_q[16 * j +: 16] : 16'd0;
    end
  end

  assign lane_valid        = lane_valid_q;
  assign lane_index        = lane_index_q;
  assign lane_first_stream = lane_first_stream_q;
  assign lane_active       = lane_active_q;
  assign lane_i            = lane_i_q;
  assign lane_q            = lane_q_q;
  assign lane_last_round   = lane_last_round_q;

  // --------------------------------------------------------------------------
  // Read clock enable
  // --------------------------------------------------------------------------

  assign read_active = hop_end | pending_q | running_q | reading_q | rd_valid_q | lane_valid_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  pending_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(hop_end && pending_q)
  ) else $error("sweep_ctrl: hop end while a sweep is pending");

endmodule
