// ============================================================================
// config_sync.sv   Committed configuration transfer to the core
// ============================================================================

module config_sync (
  input  logic         hclk,
  input  logic         hclk_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [15:0]  staging_alpha,
  input  logic [15:0]  staging_beta,
  input  logic [255:0] staging_mask,
  input  logic         commit,
  output logic         commit_busy,

  input  logic         sweep_start,
  output logic         config_loaded,
  output logic [15:0]  active_alpha,
  output logic [15:0]  active_beta,
  output logic [255:0] active_mask
);

  localparam int SET_WIDTH = 288;

  localparam logic [SET_WIDTH-1:0] DEFAULT_SET = {{256{1'b1}}, 16'h0800, 16'h4000};

  logic ack_q;
  logic loaded_q;

  // ==========================================================================
  // hclk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Committed set
  // --------------------------------------------------------------------------

  logic                 busy_q;
  logic                 commit_accept;
  logic                 committed_clk;
  logic [SET_WIDTH-1:0] committed_q;

  assign commit_accept = commit & ~busy_q;

  clock_gate u_committed_gate (
    .clk         (hclk),
    .enable      (commit_accept | ~hclk_rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!hclk_rst_n) begin
      committed_q <= DEFAULT_SET;
    end else begin
      committed_q <= {staging_mask, staging_beta, staging_alpha};
    end
  end

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic loaded_sync;
  logic request_q;
  logic returning_q;
  logic resend_q;
  logic carries_commit_q;
  logic send_start;

  bit_sync u_ack_sync (
    .clk      (hclk),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  bit_sync u_loaded_sync (
    .clk      (hclk),
    .data_in  (loaded_q),
    .data_out (loaded_sync)
  );

  // A set is sent for a commit, once after the own reset, and whenever the
  // core asks for one. A new transfer waits until the last acknowledge has
  // returned to zero.
  assign send_start = hclk_rst_n & ~request_q & ~returning_q & ~ack_sync
                    & (busy_q | resend_q | ~loaded_sync);

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request_q        <= 1'b0;
      returning_q      <= 1'b0;
      busy_q           <= 1'b0;
      resend_q         <= 1'b1;
      carries_commit_q <= 1'b0;
    end else begin
      if (send_start) begin
        request_q        <= 1'b1;
        resend_q         <= 1'b0;
        carries_commit_q <= busy_q;
      end else if (request_q && ack_sync) begin
        request_q   <= 1'b0;
        returning_q <= 1'b1;
      end else if (returning_q && !ack_sync) begin
        returning_q <= 1'b0;
      end

      // A commit taken while an older set is in flight keeps COMMIT_BUSY
      // until its own transfer is acknowledged.
      if (commit_accept) begin
        busy_q <= 1'b1;
      end else if (request_q && ack_sync && carries_commit_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign commit_busy = busy_q;

  // --------------------------------------------------------------------------
  // Transmit register
  // --------------------------------------------------------------------------

  // The set in flight has its own register, so a commit can update the
  // committed set at once. It has no reset and changes only at a transfer
  // start, so it stays stable while the core may still sample it after an
  // hclk reset has dropped the request.
  logic                 transmit_clk;
  logic [SET_WIDTH-1:0] transmit_q;

  clock_gate u_transmit_gate (
    .clk         (hclk),
    .enable      (send_start),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  always_ff @(posedge transmit_clk) begin
    transmit_q <= committed_q;
  end

  // ==========================================================================
  // core_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------

  logic request_sync;
  logic sample;

  bit_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  assign sample = core_rst_n & request_sync & ~ack_q;

  // The core's level request is the inverse of loaded_q, which stays low from
  // the reset release until a set arrives.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q    <= 1'b0;
      loaded_q <= 1'b0;
    end else if (sample) begin
      ack_q    <= 1'b1;
      loaded_q <= 1'b1;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end
  end

  assign config_loaded = loaded_q;

  // --------------------------------------------------------------------------
  // Shadow and active sets
  // --------------------------------------------------------------------------

  logic                 shadow_clk;
  logic                 active_clk;
  logic [SET_WIDTH-1:0] shadow_q;
  logic [SET_WIDTH-1:0] active_q;

  clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  // Crossing data, qualified by request_sync
  always_ff @(posedge shadow_clk) begin
    shadow_q <= transmit_q;
  end

  clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (sweep_start),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_q <= shadow_q;
  end

  assign active_alpha = active_q[15:0];
  assign active_beta  = active_q[31:16];
  assign active_mask  = active_q[287:32];

endmodule
