// ============================================================================
// history_sram.sv   One 256x64 history bank
// ============================================================================

module history_sram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro draws its clock pin's energy on every edge, enabled or not
  logic bank_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (bank_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
