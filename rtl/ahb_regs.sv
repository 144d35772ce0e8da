// ============================================================================
// ahb_regs.sv   AHB-Lite slave and register map
// ============================================================================

module ahb_regs #(
  parameter int LANES = 4
) (
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  // The slave ignores the byte offset, BUSY transfers, burst and protection
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         core_running,

  output logic [15:0]  staging_alpha,
  output logic [15:0]  staging_beta,
  output logic [255:0] staging_mask,
  output logic         commit,
  input  logic         commit_busy,

  input  logic         sweep_done_event,
  input  logic         overrun_event,
  output logic         release_event,

  output logic         profile_start,
  output logic [4:0]   profile_bin,
  input  logic         profile_done,
  input  logic         profile_error,
  input  logic [39:0]  profile_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Word addresses, haddr[11:2]
  localparam logic [9:0] ID_WORD         = 10'h000;
  localparam logic [9:0] PARAMS_WORD     = 10'h001;
  localparam logic [9:0] STATUS_WORD     = 10'h002;
  localparam logic [9:0] IRQ_ENABLE_WORD = 10'h003;
  localparam logic [9:0] COMMIT_WORD     = 10'h004;
  localparam logic [9:0] OVERRUN_WORD    = 10'h005;
  localparam logic [9:0] GAINS_WORD      = 10'h008;
  localparam logic [6:0] MASK_BLOCK      = 7'h02;     // 0x040 to 0x05C
  localparam logic [3:0] PROFILE_BLOCK   = 4'h1;      // 0x100 to 0x1FC

  localparam logic [31:0] ID_VALUE = 32'h4456_4531;

  localparam logic [15:0] ALPHA_RESET = 16'h4000;
  localparam logic [15:0] BETA_RESET  = 16'h0800;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       bus_request;
  logic       phase_next;
  logic       phase_valid_q;
  logic       phase_write_q;
  logic       phase_word_ok_q;
  logic [9:0] phase_word_q;

  assign bus_request = hsel & htrans[1];
  assign phase_next  = hready ? bus_request : phase_valid_q;

  // The valid flag is cleared by the hresetn pin itself, so that nothing is
  // recorded while the pin is low. From the first edge after the pin rises it
  // takes address phases. The pin's release is timed against hclk at this
  // flop and at hreadyout_q, which samples the pin (interface, section 8.3).
  always_ff @(posedge hclk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      phase_valid_q <= 1'b0;
    end else begin
      phase_valid_q <= phase_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (hready) begin
      phase_write_q   <= hwrite;
      phase_word_ok_q <= (hsize == 3'd2);
      phase_word_q    <= haddr[11:2];
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PROFILE,
    PHASE_ERROR
  } phase_state_t;

  phase_state_t state_q;
  logic         hreadyout_q;
  logic         ready;
  logic         hresp_q;
  logic [31:0]  hrdata_q;
  logic [7:0]   high_q;
  logic         profile_start_q;
  logic         mask_word;
  logic         profile_low_word;
  logic         profile_high_word;
  logic         start;
  logic         write_strobe;
  logic [31:0]  read_value;

  assign mask_word         = (phase_word_q[9:3] == MASK_BLOCK);
  assign profile_low_word  = (phase_word_q[9:6] == PROFILE_BLOCK) & ~phase_word_q[0];
  assign profile_high_word = (phase_word_q[9:6] == PROFILE_BLOCK) & phase_word_q[0];

  // Reads and errors wait one cycle and are decoded from the address flops.
  // Writes complete without a wait state and take hwdata at the closing edge.
  // hreadyout_q drives hreadyout, so the port changes only at an hclk edge.
  // In reset it is high from the first edge after the pin falls. The
  // synchronized reset stays low through the second edge after the pin rises,
  // and an access taken at either edge is held with hreadyout_q low until the
  // first edge after the internal release, where it starts.
  assign ready        = hreadyout_q;
  assign start        = phase_valid_q & ~ready & (state_q == PHASE_IDLE);
  assign write_strobe = rst_n & phase_valid_q & phase_write_q & phase_word_ok_q & ready;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state_q         <= PHASE_IDLE;
      hreadyout_q     <= ~(rst_pin_n & phase_next);
      hresp_q         <= 1'b0;
      hrdata_q        <= 32'd0;
      high_q          <= 8'd0;
      profile_start_q <= 1'b0;
    end else begin
      profile_start_q <= 1'b0;
      case (state_q)
        PHASE_IDLE: begin
          if (hready) begin
            hreadyout_q <= ~(bus_request & (~hwrite | (hsize != 3'd2)));
            hresp_q     <= 1'b0;
          end else if (start) begin
            if (!phase_word_ok_q) begin
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
              state_q     <= PHASE_ERROR;
            end else if (phase_write_q) begin
              hreadyout_q <= 1'b1;
            end else if (profile_low_word && !core_running) begin
              hreadyout_q <= 1'b0;
              hresp_q     <= 1'b1;
              state_q     <= PHASE_ERROR;
            end else if (profile_low_word) begin
              hreadyout_q     <= 1'b0;
              profile_start_q <= 1'b1;
              state_q         <= PHASE_PROFILE;
            end else begin
              hrdata_q    <= read_value;
              hreadyout_q <= 1'b1;
            end
          end
        end

        PHASE_PROFILE: begin
          if (profile_error) begin
            hresp_q <= 1'b1;
            state_q <= PHASE_ERROR;
          end else if (profile_done) begin
            hrdata_q    <= profile_data[31:0];
            high_q      <= profile_data[39:32];
            hreadyout_q <= 1'b1;
            state_q     <= PHASE_IDLE;
          end
        end

        // Second cycle of the error response
        default: begin
          hreadyout_q <= 1'b1;
          state_q     <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign hreadyout     = hreadyout_q;
  assign hresp         = hresp_q;
  assign hrdata        = hrdata_q;
  assign profile_start = profile_start_q;
  assign profile_bin   = phase_word_q[5:1];

  // --------------------------------------------------------------------------
  // Status, interrupt and overrun count
  // --------------------------------------------------------------------------

  logic        irq_enable_q;
  logic        sweep_done_q;
  logic        irq_q;
  logic [15:0] overrun_q;
  logic        status_clear;
  logic        overrun_clear;

  assign status_clear  = write_strobe & (phase_word_q == STATUS_WORD) & hwdata[0] & sweep_done_q;
  assign overrun_clear = write_strobe & (phase_word_q == OVERRUN_WORD);

  // SWEEP_DONE is cleared while the core is in reset, because the core then
  // holds no profile. A new sweep-done event wins over a clear in the same
  // cycle, and that clear sends no release.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_enable_q <= 1'b0;
      sweep_done_q <= 1'b0;
      irq_q        <= 1'b0;
      overrun_q    <= 16'd0;
    end else begin
      irq_q <= sweep_done_q & irq_enable_q;

      if (write_strobe && phase_word_q == IRQ_ENABLE_WORD) begin
        irq_enable_q <= hwdata[0];
      end

      if (!core_running) begin
        sweep_done_q <= 1'b0;
      end else if (sweep_done_event) begin
        sweep_done_q <= 1'b1;
      end else if (status_clear) begin
        sweep_done_q <= 1'b0;
      end

      if (overrun_clear) begin
        overrun_q <= {15'd0, overrun_event};
      end else if (overrun_event && overrun_q != 16'hFFFF) begin
        overrun_q <= overrun_q + 16'd1;
      end
    end
  end

  assign irq           = irq_q;
  assign release_event = status_clear & ~sweep_done_event & core_running;
  assign commit        = write_strobe & (phase_word_q == COMMIT_WORD) & hwdata[0];

  // --------------------------------------------------------------------------
  // Staging set
  // --------------------------------------------------------------------------

  logic             staging_write;
  logic             staging_clk;
  logic [15:0]      alpha_q;
  logic [15:0]      beta_q;
  logic [7:0][31:0] mask_q;

  assign staging_write = write_strobe & ((phase_word_q == GAINS_WORD) | mask_word);

  clock_gate u_staging_gate (
    .clk         (hclk),
    .enable      (staging_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  // The gate opens only for reset or a staging write, so the last branch
  // below is a GAINS write.
  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      alpha_q <= ALPHA_RESET;
      beta_q  <= BETA_RESET;
      mask_q  <= '1;
    end else if (mask_word) begin
      mask_q[phase_word_q[2:0]] <= hwdata;
    end else begin
      alpha_q <= hwdata[15:0];
      beta_q  <= hwdata[31:16];
    end
  end

  assign staging_alpha = alpha_q;
  assign staging_beta  = beta_q;
  assign staging_mask  = mask_q;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    read_value = 32'd0;
    case (phase_word_q)
      ID_WORD:         read_value = ID_VALUE;
      PARAMS_WORD:     read_value = {28'd0, 4'(LANES)};
      STATUS_WORD:     read_value = {29'd0, ~core_running, commit_busy, sweep_done_q};
      IRQ_ENABLE_WORD: read_value = {31'd0, irq_enable_q};
      OVERRUN_WORD:    read_value = {16'd0, overrun_q};
      GAINS_WORD:      read_value = {beta_q, alpha_q};
      default:         read_value = 32'd0;
    endcase
    if (mask_word) begin
      read_value = mask_q[phase_word_q[2:0]];
    end
    if (profile_high_word) begin
      read_value = {24'd0, high_q};
    end
  end

endmodule
