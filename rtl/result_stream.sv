// ============================================================================
// result_stream.sv   Record beats onto the result AXI4-Stream
// ============================================================================

module result_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_clock_enable,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        rec_last,
  output logic        rec_ready,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  output logic        record_done
);

  // Skid register, so that rec_ready is a flop and not res_tready
  logic        skid_valid_q;
  logic [63:0] skid_data_q;
  logic        skid_last_q;
  logic        take;
  logic        output_free;

  assign rec_ready   = !skid_valid_q;
  assign take        = rec_valid && !skid_valid_q;
  assign output_free = !res_tvalid || res_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      res_tvalid   <= 1'b0;
      res_tlast    <= 1'b0;
      record_done  <= 1'b0;
    end else begin
      if (output_free) begin
        res_tvalid   <= skid_valid_q || take;
        res_tlast    <= skid_valid_q ? skid_last_q : rec_last && take;
        skid_valid_q <= 1'b0;
      end else if (take) begin
        skid_valid_q <= 1'b1;
      end
      record_done <= res_tvalid && res_tready && res_tlast;
    end
  end

  // --------------------------------------------------------------------------
  // Data clock
  // --------------------------------------------------------------------------

  // res_tdata follows rec_data whenever the output is free, valid or not, and
  // rec_data changes only on an edge of the record clock. The gate therefore
  // stays open for one cycle after each such edge.
  logic record_changed_q;
  logic data_clk;
  logic data_clock_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_changed_q <= 1'b1;
    end else begin
      record_changed_q <= record_clock_enable | scan_en;
    end
  end

  assign data_clock_enable = rec_valid | skid_valid_q | res_tvalid | record_changed_q | ~rst_n;

  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (output_free) begin
      res_tdata <= skid_valid_q ? skid_data_q : rec_data;
    end
    if (take && !output_free) begin
      skid_data_q <= rec_data;
      skid_last_q <= rec_last;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  data_gate_check : assert property (
    @(posedge clk) disable iff (!rst_n)
    !data_clock_enable |-> !take && !skid_valid_q && res_tdata === rec_data
  ) else $error("result_stream: output data changes behind a closed clock gate");

endmodule
