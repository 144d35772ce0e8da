// ============================================================================
// history_write_queue.sv   Word assembly and two-entry write queue
// ============================================================================

module history_write_queue (
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst_n,

  input  logic             quot_valid,
  input  logic [1:0]       quot_pair,
  input  logic [5:0]       quot_group,
  input  logic [4:0]       quot_slot,
  input  logic [15:0]      quot_i,
  input  logic [15:0]      quot_q,

  input  logic [15:0]      read_banks,

  output logic [1:0]       entry_valid,
  output logic [1:0]       entry_issue,
  output logic [1:0][15:0] entry_bank,
  output logic [1:0][7:0]  entry_address,
  output logic [1:0][63:0] entry_data,
  output logic [1:0]       entry_first,
  output logic [1:0][5:0]  entry_group,
  output logic [1:0][4:0]  entry_slot,
  output logic             hold_valid
);

  // --------------------------------------------------------------------------
  // Pair 0 or 2 waits for its partner
  // --------------------------------------------------------------------------

  logic [15:0] hold_i;
  logic [15:0] hold_q;

  always_ff @(posedge data_clk) begin
    if (quot_valid && !quot_pair[0]) begin
      hold_i <= quot_i;
      hold_q <= quot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (quot_valid) begin
      hold_valid <= !quot_pair[0];
    end
  end

  // --------------------------------------------------------------------------
  // Completed word: w = 2g + h in bank (w + k) mod 16 at {k, w[6:4]}
  // --------------------------------------------------------------------------

  logic        word_done;
  logic [6:0]  new_word;
  logic [3:0]  new_bank_index;
  logic [15:0] new_bank;
  logic [7:0]  new_address;
  logic [63:0] new_data;

  assign word_done      = quot_valid && quot_pair[0];
  assign new_word       = {quot_group, quot_pair[1]};
  assign new_bank_index = new_word[3:0] + quot_slot[3:0];
  assign new_bank       = 16'd1 << new_bank_index;
  assign new_address    = {quot_slot, new_word[6:4]};
  assign new_data       = {quot_q, quot_i, hold_q, hold_i};

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // An entry goes unless a read takes its bank at the same SRAM edge. Two
  // entries on one bank go oldest first, which costs the younger one cycle.
  logic older;
  logic same_bank;
  logic [1:0] read_blocked;

  assign same_bank = entry_valid[0] && entry_valid[1] && |(entry_bank[0] & entry_bank[1]);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      read_blocked[e] = |(entry_bank[e] & read_banks);
      entry_issue[e]  = entry_valid[e] && !read_blocked[e] && !(same_bank && older != e[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Capture into a free entry
  // --------------------------------------------------------------------------

  logic [1:0] entry_free;
  logic [1:0] capture;
  logic [1:0] entry_stays;

  assign entry_free  = ~entry_valid | entry_issue;
  assign entry_stays = entry_valid & ~entry_issue;
  assign capture[0]  = word_done && entry_free[0];
  assign capture[1]  = word_done && !entry_free[0] && entry_free[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      older       <= 1'b0;
    end else begin
      entry_valid <= capture | entry_stays;
      if (capture[0] && entry_stays[1]) begin
        older <= 1'b1;
      end else if (capture[1] && entry_stays[0]) begin
        older <= 1'b0;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    for (int e = 0; e < 2; e++) begin
      if (capture[e]) begin
        entry_bank[e]    <= new_bank;
        entry_address[e] <= new_address;
        entry_data[e]    <= new_data;
        entry_first[e]   <= !quot_pair[1];
        entry_group[e]   <= quot_group;
        entry_slot[e]    <= quot_slot;
      end
    end
  end

  // Two entries suffice because words arrive at least two cycles apart and
  // wait at most three
  overflow_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(word_done && entry_free == 2'b00)
  ) else $error("history write queue overflow");

endmodule
