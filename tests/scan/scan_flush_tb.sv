// ============================================================================
// scan_flush_tb.sv   Flush patterns through every scan chain
// ============================================================================

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS     = 16;
  localparam int  MARGIN     = 16;
  localparam int  MAX_LENGTH = 4096;
  localparam real PERIOD     = 10.0;

  // Segments of every chain's stream. Each is twice the longest chain plus a
  // margin, so that a chain up to twice its stitched length is still measured.
  localparam int SEGMENT_ZERO        = 0;
  localparam int SEGMENT_WALKING_ONE = 1;
  localparam int SEGMENT_ALTERNATE   = 2;
  localparam int SEGMENT_INVERSE     = 3;
  localparam int SEGMENTS            = 4;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [127:0] csi_tdata;
  logic         csi_tvalid;
  logic         csi_tlast;
  logic         csi_tuser;
  logic         csi_tready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;

  genzano_dve dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .csi_tdata  (csi_tdata),
    .csi_tvalid (csi_tvalid),
    .csi_tlast  (csi_tlast),
    .csi_tuser  (csi_tuser),
    .csi_tready (csi_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (res_tready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq)
  );

  // ==========================================================================
  // Chains as stitched
  // ==========================================================================

  int stitched_length   [CHAINS];
  int stitched_inverted [CHAINS];
  int stitched_lockups  [CHAINS];
  int segment_length;
  int total_cycles;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    length;
    int    inverted;
    int    lockups;
    int    longest;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FLUSH FAIL no +chains= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FLUSH FAIL cannot open %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      stitched_length[index] = -1;
    end
    while ($fscanf(file, "%d %d %d %d", chain, length, inverted, lockups) == 4) begin
      stitched_length[chain]   = length;
      stitched_inverted[chain] = inverted;
      stitched_lockups[chain]  = lockups;
    end
    $fclose(file);

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (stitched_length[index] < 1 || stitched_length[index] > MAX_LENGTH) begin
        $fatal(1, "SCAN FLUSH FAIL chain %0d has no usable length in %s", index, path);
      end
      if (stitched_length[index] > longest) begin
        longest = stitched_length[index];
      end
    end
    segment_length = 2 * longest + MARGIN;
    total_cycles   = SEGMENTS * segment_length;
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Neighbouring chains shift opposite phases, and each chain's walking one
  // enters in a cycle of its own, so a link between two chains is seen too
  function automatic logic pattern_bit(int chain, int cycle);
    int segment;
    int offset;

    segment = cycle / segment_length;
    offset  = cycle % segment_length;
    case (segment)
      SEGMENT_ZERO:        return 1'b0;
      SEGMENT_WALKING_ONE: return offset == chain;
      SEGMENT_ALTERNATE:   return offset[0] ^ chain[0];
      default:             return !(offset[0] ^ chain[0]);
    endcase
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [CHAINS-1:0] observed [SEGMENTS * (2 * MAX_LENGTH + MARGIN)];

  // Both clocks at one period in one phase. The scan inputs change and the
  // outputs are sampled in the low phase, so every sample holds the chains'
  // state after the edges before it.
  task automatic shift();
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD / 4);
      observed[cycle] = scan_out;
      #(PERIOD / 4);
      core_clk = 1'b1;
      hclk     = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      hclk     = 1'b0;
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures;
  int measured_length [CHAINS];

  // The chain is full of zeros at the end of the first segment, so the output
  // then gives the chain's inversion, and the walking one its length
  task automatic check_chain(int chain);
    int   walking_start;
    logic inverted;
    int   length;
    int   mismatches;
    int   first_mismatch;
    logic expected;

    walking_start = SEGMENT_WALKING_ONE * segment_length;
    inverted      = observed[walking_start - 1][chain];
    length        = -1;
    for (int cycle = walking_start + chain; cycle < walking_start + segment_length; cycle++) begin
      if (observed[cycle][chain] != inverted) begin
        length = cycle - walking_start - chain;
        break;
      end
    end

    // Once filled, the output must be the input stream exactly the stitched
    // length later, so no flop on the chain was reset or skipped in the shift
    mismatches     = 0;
    first_mismatch = -1;
    for (int cycle = stitched_length[chain]; cycle < total_cycles; cycle++) begin
      expected = pattern_bit(chain, cycle - stitched_length[chain]) ^ stitched_inverted[chain][0];
      if (observed[cycle][chain] !== expected) begin
        if (mismatches == 0) begin
          first_mismatch = cycle;
        end
        mismatches++;
      end
    end

    measured_length[chain] = length;
    $display("chain %2d  length %5d  stitched %5d  %s  lockups %0d  mismatches %0d",
             chain, length, stitched_length[chain], inverted ? "inverted" : "true    ",
             stitched_lockups[chain], mismatches);
    if (length != stitched_length[chain]) begin
      $display("SCAN FLUSH FAIL chain %0d measures %0d flops, stitched with %0d",
               chain, length, stitched_length[chain]);
      failures++;
    end
    if (mismatches > 0) begin
      $display("SCAN FLUSH FAIL chain %0d: %0d of %0d cycles off the pattern, first at cycle %0d",
               chain, mismatches, total_cycles - stitched_length[chain], first_mismatch);
      failures++;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    read_chains();

    // Shift mode, both reset pins inactive and the functional inputs idle
    core_clk   = 1'b0;
    hclk       = 1'b0;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    csi_tdata  = '0;
    csi_tvalid = 1'b0;
    csi_tlast  = 1'b0;
    csi_tuser  = 1'b0;
    res_tready = 1'b0;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = '0;
    hwrite     = 1'b0;
    hsize      = '0;
    hburst     = '0;
    hprot      = '0;
    hwdata     = '0;
    hready     = 1'b1;

    shift();

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    // Balanced chains differ by one flop at most
    if (measured_length.max()[0] - measured_length.min()[0] > 1) begin
      $display("SCAN FLUSH FAIL chains measure %0d to %0d flops",
               measured_length.min()[0], measured_length.max()[0]);
      failures++;
    end
    $display("%0d cycles of %0.1f ns, segments of %0d cycles", total_cycles, PERIOD, segment_length);
    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL %0d checks failed", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
