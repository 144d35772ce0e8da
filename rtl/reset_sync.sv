// ============================================================================
// reset_sync.sv   Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In scan mode the pin drives the reset directly, so a shifted 0 never resets a domain.
  // The bypass feeds the other domain's synchronizer, where a ?: would be mapped glitch-free
  // with a consensus term that passes the pin in functional mode. Kept terms hold it to AND-OR.
  (* keep *) logic pin_term;
  (* keep *) logic sync_term;

  assign pin_term  = scan_mode & rst_in_n;
  assign sync_term = !scan_mode & stage2_q;
  assign rst_out_n = pin_term | sync_term;

endmodule
