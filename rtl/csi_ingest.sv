// ============================================================================
// csi_ingest.sv   CSI input register, packet framing and slot state
// ============================================================================

module csi_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] csi_tdata,
  input  logic         csi_tvalid,
  input  logic         csi_tlast,
  input  logic         csi_tuser,
  output logic         csi_tready,

  input  logic [6:0]   group_limit,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [5:0]   beat_group,
  output logic [4:0]   beat_slot,
  output logic         hop_end,
  output logic [4:0]   window_oldest,
  output logic [31:0]  window_valid,
  output logic         ingest_busy
);

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------

  logic       ready_q;
  logic       accept;
  logic       holding_q;
  logic [1:0] phase_q;
  logic [5:0] group_q;
  logic [4:0] slot_q;
  logic       ready_next;

  assign accept     = csi_tvalid & ready_q;
  assign csi_tready = ready_q;

  // The ratio unit takes the four pairs from the input register on the four
  // edges after the accepting one. ready stays low for three cycles after an
  // accept, so the next beat can land on the edge that takes pair 3.
  assign ready_next = ~accept
                    & (~holding_q | phase_q[1])
                    & ({1'b0, group_q} < group_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      holding_q <= 1'b0;
      phase_q   <= 2'd0;
    end else begin
      ready_q <= ready_next;
      if (accept) begin
        holding_q <= 1'b1;
        phase_q   <= 2'd0;
      end else if (holding_q) begin
        holding_q <= (phase_q != 2'd3);
        phase_q   <= phase_q + 2'd1;
      end
    end
  end

  assign ingest_busy = holding_q;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [127:0] data_q;
  logic [5:0]   beat_group_q;
  logic [4:0]   beat_slot_q;

  // The enable comes straight from csi_tvalid, so a beat is never presented
  // to a closed gate. holding_q keeps the gate open while the register turns.
  logic input_clk;
  logic input_clock_enable;

  assign input_clock_enable = csi_tvalid | holding_q | ~rst_n;

  clock_gate u_input_clock_gate (
    .clk         (clk),
    .enable      (input_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // The register turns by one chain on each of the four edges that feed the
  // ratio unit, so chains p and p + 1 of pair p always sit in the low 64 bits.
  // This keeps a pair multiplexer out of the first multiply stage. After the
  // fourth turn the beat is back in its received order.
  always_ff @(posedge input_clk) begin
    if (accept) begin
      data_q <= csi_tdata;
    end else if (holding_q) begin
      data_q <= {data_q[31:0], data_q[127:32]};
    end
  end

  always_ff @(posedge input_clk) begin
    if (accept) begin
      beat_group_q <= group_q;
      beat_slot_q  <= slot_q;
    end
  end

  assign beat_data  = data_q;
  assign beat_group = beat_group_q;
  assign beat_slot  = beat_slot_q;

  // --------------------------------------------------------------------------
  // Packet framing
  // --------------------------------------------------------------------------

  logic [31:0] slot_valid_q;
  logic        valid_q;
  logic        hop_end_q;
  logic        packet_end;
  logic        well_formed;

  assign packet_end  = csi_tlast | (group_q == 6'd63);
  assign well_formed = csi_tlast & (group_q == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_q      <= 6'd0;
      slot_q       <= 5'd0;
      slot_valid_q <= '0;
      valid_q      <= 1'b0;
      hop_end_q    <= 1'b0;
    end else begin
      valid_q   <= accept;
      hop_end_q <= accept & csi_tlast & csi_tuser;
      if (accept) begin
        group_q <= packet_end ? 6'd0 : group_q + 6'd1;
        if (packet_end) begin
          slot_q               <= slot_q + 5'd1;
          slot_valid_q[slot_q] <= well_formed;
        end else if (group_q == 6'd0) begin
          slot_valid_q[slot_q] <= 1'b0;
        end
      end
    end
  end

  assign beat_valid    = valid_q;
  assign hop_end       = hop_end_q;
  assign window_oldest = slot_q;
  assign window_valid  = slot_valid_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  input_gate_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    !input_clock_enable |-> !accept && !holding_q
  ) else $error("csi_ingest: input register loads behind a closed clock gate");

endmodule
