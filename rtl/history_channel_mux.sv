// ============================================================================
// history_channel_mux.sv   First bank-mux level for one SRAM pair
// ============================================================================

module history_channel_mux #(
  parameter int LANES   = 4,
  parameter int CHANNEL = 0
) (
  input  logic                  clk,

  input  logic                  lookup_valid,
  input  logic [LANES*4-1:0]    lookup_bank,
  input  logic [LANES-1:0]      lookup_half,

  input  logic [63:0]           even_data,
  input  logic [63:0]           odd_data,

  output logic [LANES*32-1:0]   channel_data
);

  // --------------------------------------------------------------------------
  // Selects, registered alongside the SRAM read
  // --------------------------------------------------------------------------

  // One-hot per lane: even low, even high, odd low, odd high, or none
  logic [LANES-1:0][3:0] select_next;
  logic [LANES-1:0][3:0] select;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [3:0] bank;
      logic       even_hit;
      logic       odd_hit;
      bank = lookup_bank[4*j +: 4];
      even_hit = lookup_valid && bank == 4'(2 * CHANNEL);
      odd_hit  = lookup_valid && bank == 4'(2 * CHANNEL + 1);
      select_next[j][0] = even_hit && !lookup_half[j];
      select_next[j][1] = even_hit && lookup_half[j];
      select_next[j][2] = odd_hit && !lookup_half[j];
      select_next[j][3] = odd_hit && lookup_half[j];
    end
  end

  always_ff @(posedge clk) begin
    select <= select_next;
  end

  // --------------------------------------------------------------------------
  // SRAM clock-to-output, one AND-OR level, register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      channel_data[32*j +: 32] <= ({32{select[j][0]}} & even_data[31:0])
                                | ({32{select[j][1]}} & even_data[63:32])
                                | ({32{select[j][2]}} & odd_data[31:0])
                                | ({32{select[j][3]}} & odd_data[63:32]);
    end
  end

endmodule
