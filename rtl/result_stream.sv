// ============================================================================
// result_stream.sv   Record beats onto the result AXI4-Stream
// ============================================================================

module result_stream (
  input  logic        clk,
  input  logic        rst_n,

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

  always_ff @(posedge clk) begin
    if (output_free) begin
      res_tdata <= skid_valid_q ? skid_data_q : rec_data;
    end
    if (take && !output_free) begin
      skid_data_q <= rec_data;
      skid_last_q <= rec_last;
    end
  end

endmodule
