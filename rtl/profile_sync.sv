// ============================================================================
// profile_sync.sv   Profile read-back buffer and its crossings
// ============================================================================

module profile_sync (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          hclk_running,
  input  logic          scan_en,
  input  logic [1279:0] profile,
  input  logic          profile_done,

  input  logic          hclk,
  input  logic          hclk_rst_n,
  input  logic          core_running,
  input  logic          read_start,
  input  logic [4:0]    read_bin,
  output logic          read_done,
  output logic          read_error,
  output logic [39:0]   read_data,
  input  logic          release_event,
  output logic          sweep_done_event,
  output logic          overrun_event
);

  logic       ack_q;
  logic       request_q;
  logic [4:0] bin_q;

  // ==========================================================================
  // core_clk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Copy or skip at profile_done
  // --------------------------------------------------------------------------

  logic release_core;
  logic held_q;
  logic loaded_q;
  logic held_now;
  logic copy;
  logic skip;

  event_sync u_release_sync (
    .source_clk     (hclk),
    .source_rst_n   (hclk_rst_n),
    .source_pulse   (release_event),
    .target_clk     (core_clk),
    .target_rst_n   (core_rst_n),
    .source_running (hclk_running),
    .target_pulse   (release_core)
  );

  // A release in the same cycle as profile_done counts first
  assign held_now = held_q & ~release_core;
  assign copy     = core_rst_n & hclk_running & profile_done & ~held_now;
  assign skip     = core_rst_n & hclk_running & profile_done & held_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_q   <= 1'b0;
      loaded_q <= 1'b0;
    end else begin
      if (!hclk_running) begin
        held_q <= 1'b0;
      end else if (copy) begin
        held_q <= 1'b1;
      end else if (release_core) begin
        held_q <= 1'b0;
      end
      if (copy) begin
        loaded_q <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-back buffer
  // --------------------------------------------------------------------------

  logic              buffer_clk;
  logic [31:0][39:0] buffer_q;

  clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_q <= profile;
  end

  // --------------------------------------------------------------------------
  // Read response
  // --------------------------------------------------------------------------

  logic        request_sync;
  logic        respond;
  logic [4:0]  fft_bin;
  logic [39:0] response_q;

  bit_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  assign respond = core_rst_n & request_sync & ~ack_q;

  // Doppler bin b - 16 is FFT bin b xor 16
  assign fft_bin = {~bin_q[4], bin_q[3:0]};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
    end else if (respond) begin
      ack_q <= 1'b1;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Crossing data, qualified by request_sync
  always_ff @(posedge core_clk) begin
    if (respond) begin
      response_q <= loaded_q ? buffer_q[fft_bin] : 40'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Events to hclk
  // --------------------------------------------------------------------------

  event_sync u_sweep_done_sync (
    .source_clk     (core_clk),
    .source_rst_n   (core_rst_n),
    .source_pulse   (copy),
    .target_clk     (hclk),
    .target_rst_n   (hclk_rst_n),
    .source_running (core_running),
    .target_pulse   (sweep_done_event)
  );

  event_sync u_overrun_sync (
    .source_clk     (core_clk),
    .source_rst_n   (core_rst_n),
    .source_pulse   (skip),
    .target_clk     (hclk),
    .target_rst_n   (hclk_rst_n),
    .source_running (core_running),
    .target_pulse   (overrun_event)
  );

  // ==========================================================================
  // hclk domain
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Read request
  // --------------------------------------------------------------------------

  logic        ack_sync;
  logic        wanted;
  logic        pending_q;
  logic        done_q;
  logic        error_q;
  logic [39:0] data_q;

  bit_sync u_ack_sync (
    .clk      (hclk),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  assign wanted = read_start | pending_q;

  // A read that meets a core reset, before or during the handshake, ends
  // with an error. The request drops at once, and the next one waits until
  // the acknowledge has returned to zero.
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      done_q    <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      done_q  <= 1'b0;
      error_q <= 1'b0;
      if (wanted && !core_running) begin
        pending_q <= 1'b0;
        request_q <= 1'b0;
        error_q   <= 1'b1;
      end else if (request_q && ack_sync) begin
        pending_q <= 1'b0;
        request_q <= 1'b0;
        done_q    <= 1'b1;
      end else if (wanted && !request_q && !ack_sync) begin
        pending_q <= 1'b1;
        request_q <= 1'b1;
      end else if (read_start) begin
        pending_q <= 1'b1;
      end
    end
  end

  // The bin changes only while the request is low
  always_ff @(posedge hclk) begin
    if (read_start) begin
      bin_q <= read_bin;
    end
  end

  // Crossing data, qualified by ack_sync
  always_ff @(posedge hclk) begin
    if (request_q && ack_sync) begin
      data_q <= response_q;
    end
  end

  assign read_done  = done_q;
  assign read_error = error_q;
  assign read_data  = data_q;

endmodule
