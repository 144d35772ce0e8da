// ============================================================================
// history_buffer.sv   Packet history in 16 banks, read latency 5
// ============================================================================

module history_buffer #(
  parameter int LANES = 4,
  parameter int TAG_W = 16
) (
  input  logic                 clk,
  input  logic                 read_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // quotients from the ratio unit
  input  logic                 quot_valid,
  input  logic [1:0]           quot_pair,
  input  logic [5:0]           quot_group,
  input  logic [4:0]           quot_slot,
  input  logic [15:0]          quot_i,
  input  logic [15:0]          quot_q,
  output logic                 write_busy,

  // first word of a beat at its SRAM edge
  output logic                 first_word_write,
  output logic [5:0]           first_word_group,
  output logic [4:0]           first_word_slot,

  // sweep reads
  input  logic                 rd_valid,
  input  logic [4:0]           rd_slot,
  input  logic [8:0]           rd_first_stream,
  input  logic [TAG_W-1:0]     rd_tag,
  output logic                 rd_data_valid,
  output logic [LANES*16-1:0]  rd_data_i,
  output logic [LANES*16-1:0]  rd_data_q,
  output logic [TAG_W-1:0]     rd_tag_out,
  output logic                 read_busy
);

  // rd_valid in cycle t gives rd_data_valid in cycle t + READ_LATENCY
  localparam int READ_LATENCY = 5;
  localparam int BANKS        = 16;
  localparam int CHANNELS     = BANKS / 2;

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  // Lane j reads stream s = first + j from word s >> 1, half s & 1. The
  // words of one cycle are consecutive, so their banks are distinct.
  logic [LANES-1:0][3:0] lane_bank;
  logic [LANES-1:0]      lane_half;
  logic [LANES-1:0][7:0] lane_address;
  logic [BANKS-1:0]      read_banks_next;
  logic [BANKS-1:0][7:0] read_address_next;

  always_comb begin
    read_banks_next   = '0;
    read_address_next = '0;
    for (int j = 0; j < LANES; j++) begin
      // Streams from 256 on are idle lanes, so the word index wraps
      /* verilator lint_off UNUSEDSIGNAL */
      logic [8:0] stream;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [6:0] word;
      stream          = rd_first_stream + 9'(j);
      word            = stream[7:1];
      lane_bank[j]    = word[3:0] + rd_slot[3:0];
      lane_half[j]    = stream[0];
      lane_address[j] = {rd_slot, word[6:4]};
      for (int b = 0; b < BANKS; b++) begin
        if (lane_bank[j] == 4'(b)) begin
          read_banks_next[b]   = rd_valid;
          read_address_next[b] = read_address_next[b] | lane_address[j];
        end
      end
    end
  end

  logic                  decode_valid;
  logic [BANKS-1:0]      decode_banks;
  logic [BANKS-1:0][7:0] decode_address;
  logic [LANES*4-1:0]    decode_lane_bank;
  logic [LANES-1:0]      decode_lane_half;
  logic [TAG_W-1:0]      decode_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_banks <= '0;
    end else begin
      decode_valid <= rd_valid;
      decode_banks <= read_banks_next;
    end
  end

  always_ff @(posedge read_clk) begin
    decode_address   <= read_address_next;
    decode_lane_bank <= lane_bank;
    decode_lane_half <= lane_half;
    decode_tag       <= rd_tag;
  end

  // --------------------------------------------------------------------------
  // Write path clock
  // --------------------------------------------------------------------------

  // Reads load sram_address too, so decode_valid keeps the gate open for them
  logic [1:0] entry_valid;
  logic       hold_valid;
  logic       write_clk;
  logic       write_clock_enable;

  assign write_clock_enable = quot_valid | hold_valid | (|entry_valid) | decode_valid | ~rst_n;

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // --------------------------------------------------------------------------
  // Write queue
  // --------------------------------------------------------------------------

  logic [1:0]       entry_issue;
  logic [1:0][15:0] entry_bank;
  logic [1:0][7:0]  entry_address;
  logic [1:0][63:0] entry_data;
  logic [1:0]       entry_first;
  logic [1:0][5:0]  entry_group;
  logic [1:0][4:0]  entry_slot;

  history_write_queue u_write_queue (
    .clk           (clk),
    .data_clk      (write_clk),
    .rst_n         (rst_n),
    .quot_valid    (quot_valid),
    .quot_pair     (quot_pair),
    .quot_group    (quot_group),
    .quot_slot     (quot_slot),
    .quot_i        (quot_i),
    .quot_q        (quot_q),
    .read_banks    (decode_banks),
    .entry_valid   (entry_valid),
    .entry_issue   (entry_issue),
    .entry_bank    (entry_bank),
    .entry_address (entry_address),
    .entry_data    (entry_data),
    .entry_first   (entry_first),
    .entry_group   (entry_group),
    .entry_slot    (entry_slot),
    .hold_valid    (hold_valid)
  );

  // --------------------------------------------------------------------------
  // SRAM input registers near the band
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]       write_from_0;
  logic [BANKS-1:0]       write_from_1;
  logic [BANKS-1:0]       sram_enable;
  logic [BANKS-1:0]       sram_write;
  logic [BANKS-1:0][7:0]  sram_address;
  logic [BANKS-1:0][63:0] sram_data;

  assign write_from_0 = entry_bank[0] & {BANKS{entry_issue[0]}};
  assign write_from_1 = entry_bank[1] & {BANKS{entry_issue[1]}};

  // Reads have priority; the queue already holds a write off a read bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write  <= '0;
    end else begin
      sram_enable <= decode_banks | write_from_0 | write_from_1;
      sram_write  <= ~decode_banks & (write_from_0 | write_from_1);
    end
  end

  always_ff @(posedge write_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (decode_banks[b]) begin
        sram_address[b] <= decode_address[b];
      end else if (write_from_0[b]) begin
        sram_address[b] <= entry_address[0];
        sram_data[b]    <= entry_data[0];
      end else if (write_from_1[b]) begin
        sram_address[b] <= entry_address[1];
        sram_data[b]    <= entry_data[1];
      end
    end
  end

  // Lane selects and tag travel with the reads
  logic                 lookup_valid;
  logic [LANES*4-1:0]   lookup_bank;
  logic [LANES-1:0]     lookup_half;
  logic [TAG_W-1:0]     lookup_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= decode_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    lookup_bank <= decode_lane_bank;
    lookup_half <= decode_lane_half;
    lookup_tag  <= decode_tag;
  end

  // --------------------------------------------------------------------------
  // First word of a beat, high in the cycle that ends with its SRAM edge
  // --------------------------------------------------------------------------

  logic [1:0] first_issue;

  assign first_issue = entry_issue & entry_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_word_write <= 1'b0;
    end else begin
      first_word_write <= |first_issue;
    end
  end

  always_ff @(posedge write_clk) begin
    if (first_issue[1]) begin
      first_word_group <= entry_group[1];
      first_word_slot  <= entry_slot[1];
    end else if (first_issue[0]) begin
      first_word_group <= entry_group[0];
      first_word_slot  <= entry_slot[0];
    end
  end

  assign write_busy = hold_valid || |entry_valid || |sram_write;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][63:0] bank_data;

  // A bank is clocked only at the edges that read or write it, and on
  // every edge while the domain is in reset
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    history_sram u_bank (
      .clk          (clk),
      .clock_enable (sram_enable[b] | ~rst_n),
      .test_enable  (scan_en),
      .chip_enable  (sram_enable[b]),
      .write_enable (sram_write[b]),
      .address      (sram_address[b]),
      .write_data   (sram_data[b]),
      .read_data    (bank_data[b])
    );
  end

  // --------------------------------------------------------------------------
  // Bank mux: first level per SRAM pair, second at the lane end
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0][LANES*32-1:0] channel_data;
  logic                              read_mux_busy;

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    history_channel_mux #(
      .LANES   (LANES),
      .CHANNEL (c)
    ) u_channel (
      .clk          (read_clk),
      .lookup_valid (lookup_valid),
      .lookup_bank  (lookup_bank),
      .lookup_half  (lookup_half),
      .even_data    (bank_data[2*c]),
      .odd_data     (bank_data[2*c+1]),
      .channel_data (channel_data[c])
    );
  end

  history_read_mux #(
    .LANES    (LANES),
    .CHANNELS (CHANNELS),
    .TAG_W    (TAG_W)
  ) u_read_mux (
    .clk           (clk),
    .data_clk      (read_clk),
    .rst_n         (rst_n),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .channel_data  (channel_data),
    .rd_data_valid (rd_data_valid),
    .rd_data_i     (rd_data_i),
    .rd_data_q     (rd_data_q),
    .rd_tag_out    (rd_tag_out),
    .busy          (read_mux_busy)
  );

  assign read_busy = decode_valid | lookup_valid | read_mux_busy;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A queued write waits at most three cycles (two at four lanes or fewer)
  let entry_held(e, age) = $past(entry_valid[e] && !entry_issue[e], age);

  for (genvar e = 0; e < 2; e++) begin : gen_wait_check
    wait_check : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(entry_held(e, 1) && entry_held(e, 2) && entry_held(e, 3) && entry_held(e, 4))
    ) else $error("history write waited more than 3 cycles");
  end

  bank_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    (decode_banks & (write_from_0 | write_from_1)) == '0
  ) else $error("history write issued to a bank that a read takes");

  write_gate_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    !write_clock_enable |-> !quot_valid && decode_banks == '0 && entry_issue == '0
  ) else $error("history write path loads behind a closed clock gate");

  latency_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    rd_data_valid == $past(rd_valid, READ_LATENCY)
  ) else $error("history read latency differs from READ_LATENCY");

endmodule
