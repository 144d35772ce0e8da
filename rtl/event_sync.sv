// ============================================================================
// event_sync.sv   Toggle synchronizer for one-bit events
// ============================================================================

module event_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,

  input  logic target_clk,
  input  logic target_rst_n,
  input  logic source_running,
  output logic target_pulse
);

  // --------------------------------------------------------------------------
  // Source toggle
  // --------------------------------------------------------------------------

  logic toggle_q;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      toggle_q <= 1'b0;
    end else if (source_pulse) begin
      toggle_q <= ~toggle_q;
    end
  end

  // --------------------------------------------------------------------------
  // Target edge detect
  // --------------------------------------------------------------------------

  logic toggle_sync;
  logic toggle_delay_q;
  logic reference_q;
  logic pulse_q;

  bit_sync u_toggle_sync (
    .clk      (target_clk),
    .data_in  (toggle_q),
    .data_out (toggle_sync)
  );

  // The toggle takes one stage more than the two-flop source_running path.
  // A toggle cleared by the source's reset, or set just after its release,
  // therefore reaches the compare no earlier than the reset state does.
  always_ff @(posedge target_clk) begin
    toggle_delay_q <= toggle_sync;
    reference_q    <= toggle_delay_q;
  end

  // Reference reload
  // The reference follows the toggle in every cycle. Changes seen during the
  // own reset or while the source is in reset are dropped, not delivered.
  always_ff @(posedge target_clk) begin
    if (!target_rst_n) begin
      pulse_q <= 1'b0;
    end else begin
      pulse_q <= source_running & (toggle_delay_q ^ reference_q);
    end
  end

  assign target_pulse = pulse_q;

endmodule
