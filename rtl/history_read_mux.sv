// ============================================================================
// history_read_mux.sv   Second bank-mux level at the lane end
// ============================================================================

module history_read_mux #(
  parameter int LANES    = 4,
  parameter int CHANNELS = 8,
  parameter int TAG_W    = 16
) (
  input  logic                              clk,
  input  logic                              data_clk,
  input  logic                              rst_n,

  input  logic                              lookup_valid,
  input  logic [TAG_W-1:0]                  lookup_tag,

  input  logic [CHANNELS-1:0][LANES*32-1:0] channel_data,

  output logic                              rd_data_valid,
  output logic [LANES*16-1:0]               rd_data_i,
  output logic [LANES*16-1:0]               rd_data_q,
  output logic [TAG_W-1:0]                  rd_tag_out,
  output logic                              busy
);

  // --------------------------------------------------------------------------
  // Valid and tag follow the SRAM read and the first level
  // --------------------------------------------------------------------------

  logic             read_valid;
  logic             channel_valid;
  logic [TAG_W-1:0] read_tag;
  logic [TAG_W-1:0] channel_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      channel_valid <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_valid    <= lookup_valid;
      channel_valid <= read_valid;
      rd_data_valid <= channel_valid;
    end
  end

  assign busy = read_valid | channel_valid | rd_data_valid;

  always_ff @(posedge data_clk) begin
    read_tag    <= lookup_tag;
    channel_tag <= read_tag;
    rd_tag_out  <= channel_tag;
  end

  // --------------------------------------------------------------------------
  // Channels not selected drive zero, so the second level is an OR
  // --------------------------------------------------------------------------

  logic [LANES*32-1:0] merged;

  always_comb begin
    merged = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      merged = merged | channel_data[c];
    end
  end

  always_ff @(posedge data_clk) begin
    for (int j = 0; j < LANES; j++) begin
      rd_data_i[16*j +: 16] <= merged[32*j +: 16];
      rd_data_q[16*j +: 16] <= merged[32*j+16 +: 16];
    end
  end

endmodule
