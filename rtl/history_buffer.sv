// ============================================================================
// history_buffer.sv   Sixteen-bank quotient history with corner turn
// ============================================================================

module history_buffer #(
  parameter int LANES = 4,
  parameter int TAG_W = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 quot_valid,
  input  logic [1:0]           quot_pair,
  input  logic [5:0]           quot_group,
  input  logic [4:0]           quot_slot,
  input  logic [15:0]          quot_i,
  input  logic [15:0]          quot_q,
  output logic                 write_busy,
  output logic                 first_word_write,
  output logic [5:0]           first_word_group,
  output logic [4:0]           first_word_slot,

  input  logic                 rd_valid,
  input  logic [4:0]           rd_slot,
  input  logic [8:0]           rd_first_stream,
  input  logic [TAG_W-1:0]     rd_tag,
  output logic                 rd_data_valid,
  output logic [LANES*16-1:0]  rd_data_i,
  output logic [LANES*16-1:0]  rd_data_q,
  output logic [TAG_W-1:0]     rd_tag_out
);

  // Request to data: bank select, SRAM input register, SRAM, channel mux, lane mux
  localparam int READ_LATENCY = 4;
  localparam int BANKS        = 16;
  localparam int CHANNELS     = 4;
  localparam int READ_WORDS   = 3;
  localparam int QUEUE_DEPTH  = 4;

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  // Pairs 2h and 2h+1 arrive on consecutive cycles and form word 2g+h
  logic [31:0] low_half_q;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_high;

  always_ff @(posedge clk) begin
    if (quot_valid && !quot_pair[0]) begin
      low_half_q <= {quot_q, quot_i};
    end
  end

  assign word_ready = quot_valid & quot_pair[0];
  assign word_data  = {quot_q, quot_i, low_half_q};
  assign word_high  = quot_pair[1];

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  logic [63:0] queue_data  [QUEUE_DEPTH];
  logic [5:0]  queue_group [QUEUE_DEPTH];
  logic [4:0]  queue_slot  [QUEUE_DEPTH];
  logic        queue_high  [QUEUE_DEPTH];
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [2:0]  queue_count_q;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_empty;

  assign queue_push  = word_ready;
  assign queue_empty = (queue_count_q == 3'd0);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail_q]  <= word_data;
      queue_group[queue_tail_q] <= quot_group;
      queue_slot[queue_tail_q]  <= quot_slot;
      queue_high[queue_tail_q]  <= word_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 2'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // Word w = 2g + h of slot k lives in bank (w + k) mod 16 at address {k, w[6:4]}
  logic [6:0] head_word;
  logic [3:0] head_bank;
  logic [7:0] head_address;

  assign head_word    = {queue_group[queue_head_q], queue_high[queue_head_q]};
  assign head_bank    = head_word[3:0] + queue_slot[queue_head_q][3:0];
  assign head_address = {queue_slot[queue_head_q], head_word[6:4]};

  // --------------------------------------------------------------------------
  // Read bank selection
  // --------------------------------------------------------------------------

  // A round reads the words of LANES consecutive streams in one slot; they
  // are consecutive in w, so they fall in distinct banks and channels.
  logic [6:0]  read_word    [READ_WORDS];
  logic        read_word_on [READ_WORDS];
  logic [3:0]  read_bank    [READ_WORDS];
  logic [8:0]  last_stream;

  assign last_stream = rd_first_stream + 9'(LANES - 1);

  always_comb begin
    for (int j = 0; j < READ_WORDS; j++) begin
      read_word[j]    = rd_first_stream[7:1] + 7'(j);
      read_word_on[j] = rd_valid
                        && (9'(j) <= (last_stream >> 1) - (rd_first_stream >> 1))
                        && ({1'b0, rd_first_stream[8:1]} + 9'(j) < 9'd128);
      read_bank[j]    = read_word[j][3:0] + rd_slot[3:0];
    end
  end

  logic [BANKS-1:0] bank_read;
  logic [7:0]       bank_read_address [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b]         = 1'b0;
      bank_read_address[b] = '0;
      for (int j = 0; j < READ_WORDS; j++) begin
        if (read_word_on[j] && read_bank[j] == 4'(b)) begin
          bank_read[b]         = 1'b1;
          bank_read_address[b] = {rd_slot, read_word[j][6:4]};
        end
      end
    end
  end

  // Reads have priority; the head write waits while its bank is read
  assign queue_pop = !queue_empty && !bank_read[head_bank];

  // --------------------------------------------------------------------------
  // SRAM input registers and banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0] bank_enable_q;
  logic [BANKS-1:0] bank_write_q;
  logic [BANKS-1:0] bank_read_q;
  logic [7:0]       bank_address_q [BANKS];
  logic [63:0]      bank_data_q    [BANKS];
  logic [63:0]      bank_read_data [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q  <= '0;
      bank_read_q   <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write_q[b]  <= queue_pop && head_bank == 4'(b);
        bank_read_q[b]   <= bank_read[b];
        bank_enable_q[b] <= bank_read[b] || (queue_pop && head_bank == 4'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_read[b]) begin
        bank_address_q[b] <= bank_read_address[b];
      end else if (queue_pop && head_bank == 4'(b)) begin
        bank_address_q[b] <= head_address;
        bank_data_q[b]    <= queue_data[queue_head_q];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    history_sram u_bank (
      .clk          (clk),
      .chip_enable  (bank_enable_q[b]),
      .write_enable (bank_write_q[b]),
      .address      (bank_address_q[b]),
      .write_data   (bank_data_q[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // First word of a beat, flagged in the cycle whose closing edge writes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_word_write <= 1'b0;
    end else begin
      first_word_write <= queue_pop && !queue_high[queue_head_q];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      first_word_group <= queue_group[queue_head_q];
      first_word_slot  <= queue_slot[queue_head_q];
    end
  end

  assign write_busy = quot_valid || !queue_empty || (bank_write_q != '0);

  // --------------------------------------------------------------------------
  // Lane selects, carried with the read
  // --------------------------------------------------------------------------

  // Lane i takes stream s0 + i from word (s0 + i) >> 1, half (s0 + i) & 1
  logic [1:0] lane_channel [LANES];
  logic       lane_half    [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] offset;
      offset          = {2'd0, rd_first_stream[0]} + 3'(i);
      lane_half[i]    = offset[0];
      lane_channel[i] = read_bank[offset[2:1]][1:0];
    end
  end

  logic [1:0]       lane_channel_q1 [LANES];
  logic [1:0]       lane_channel_q2 [LANES];
  logic             lane_half_q1    [LANES];
  logic             lane_half_q2    [LANES];
  logic [BANKS-1:0] bank_read_q2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_channel_q1[i] <= lane_channel[i];
      lane_channel_q2[i] <= lane_channel_q1[i];
      lane_half_q1[i]    <= lane_half[i];
      lane_half_q2[i]    <= lane_half_q1[i];
    end
    bank_read_q2 <= bank_read_q;
  end

  // --------------------------------------------------------------------------
  // First mux level, in the channel between facing banks
  // --------------------------------------------------------------------------

  // Channel c serves banks c, c+4, c+8 and c+12, at most one of them per read
  logic [63:0] channel_data_q [CHANNELS];
  logic [1:0]  lane_channel_q3 [LANES];
  logic        lane_half_q3    [LANES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [63:0] selected;
      selected = '0;
      for (int m = 0; m < BANKS / CHANNELS; m++) begin
        selected = selected | (bank_read_data[c + 4*m] & {64{bank_read_q2[c + 4*m]}});
      end
      channel_data_q[c] <= selected;
    end
    for (int i = 0; i < LANES; i++) begin
      lane_channel_q3[i] <= lane_channel_q2[i];
      lane_half_q3[i]    <= lane_half_q2[i];
    end
  end

  // --------------------------------------------------------------------------
  // Second mux level, at the lane inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [63:0] word;
      word = channel_data_q[lane_channel_q3[i]];
      if (lane_half_q3[i]) begin
        rd_data_i[i*16 +: 16] <= word[47:32];
        rd_data_q[i*16 +: 16] <= word[63:48];
      end else begin
        rd_data_i[i*16 +: 16] <= word[15:0];
        rd_data_q[i*16 +: 16] <= word[31:16];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Valid and tag pipeline
  // --------------------------------------------------------------------------

  logic [READ_LATENCY-1:0] read_valid_q;
  logic [TAG_W-1:0]        read_tag_q [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[READ_LATENCY-2:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_tag_q[0] <= rd_tag;
    for (int s = 1; s < READ_LATENCY; s++) begin
      read_tag_q[s] <= read_tag_q[s-1];
    end
  end

  assign rd_data_valid = read_valid_q[READ_LATENCY-1];
  assign rd_tag_out    = read_tag_q[READ_LATENCY-1];

  // --------------------------------------------------------------------------
  // Write wait bound
  // --------------------------------------------------------------------------

  // The 18-cycle write budget allows the head write three cycles of waiting
  let head_blocked(age) = $past(!queue_empty && !queue_pop, age);

  write_wait_bound : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(!queue_empty && !queue_pop && head_blocked(1) && head_blocked(2) && head_blocked(3))
  ) else $error("history write waited more than three cycles for its bank");

endmodule
