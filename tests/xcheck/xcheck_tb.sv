// ============================================================================
// xcheck_tb.sv   Known outputs after reset from an unknown start
// ============================================================================

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD  = 0.7407;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real HCLK_OFFSET  = 1.1;
  localparam int  RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  SETTLE       = 100;
  localparam int  BEATS        = 64;
  localparam int  SWEEP_LIMIT  = 8000;
  localparam int  REPORT_LIMIT = 10;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_GAINS      = 12'h020;
  localparam logic [31:0] ID_VALUE        = 32'h4456_4531;
  localparam logic [31:0] GAINS_RESET     = 32'h0800_4000;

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

  // The block is the only slave on the bus
  assign hready = hreadyout;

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
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int failures;
  bit checking;
  int core_samples;
  int hclk_samples;
  int beats;

  function automatic void fail(string reason);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %s at %0.3f ns", reason, $realtime);
    end
  endfunction

  // Outputs change after the rising edges, so they are sampled at the
  // falling ones
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(csi_tready)) fail($sformatf("csi_tready is %b", csi_tready));
      if ($isunknown(res_tvalid)) fail($sformatf("res_tvalid is %b", res_tvalid));
      if ($isunknown(res_tlast))  fail($sformatf("res_tlast is %b", res_tlast));
      if (res_tvalid === 1'b1 && $isunknown(res_tdata)) begin
        fail($sformatf("res_tdata is %h while res_tvalid is set", res_tdata));
      end
    end
  end

  bit read_phase;

  always @(posedge hclk) begin
    if (hready === 1'b1) begin
      read_phase <= hsel && htrans[1] && !hwrite;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      if ($isunknown(hreadyout)) fail($sformatf("hreadyout is %b", hreadyout));
      if ($isunknown(hresp))     fail($sformatf("hresp is %b", hresp));
      if ($isunknown(irq))       fail($sformatf("irq is %b", irq));
      if (read_phase && hreadyout === 1'b1 && hresp === 1'b0 && $isunknown(hrdata)) begin
        fail($sformatf("hrdata is %h at the end of a read", hrdata));
      end
    end
  end

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================

  // One transfer at a time, driven at the falling edges. A phase ends at the
  // rising edge after a falling one with hready high.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic response);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'd2;
    while (hready !== 1'b1) @(negedge hclk);

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : '0;
    while (hready !== 1'b1) @(negedge hclk);
    rdata    = hrdata;
    response = hresp;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    logic        response;

    ahb_transfer(1'b0, address, '0, rdata, response);
    if (response !== 1'b0 || rdata !== expected) begin
      fail($sformatf("read of %h gave %h with hresp %b, expected %h", address, rdata, response, expected));
    end
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        response;

    ahb_transfer(1'b1, address, data, rdata, response);
    if (response !== 1'b0) begin
      fail($sformatf("write of %h to %h gave hresp %b", data, address, response));
    end
  endtask

  // ==========================================================================
  // CSI packet
  // ==========================================================================

  // One well-formed packet, which ends a hop where asked
  task automatic send_packet(bit hop_end);
    for (int group = 0; group < BEATS; group++) begin
      @(negedge core_clk);
      csi_tvalid = 1'b1;
      csi_tlast  = (group == BEATS - 1);
      csi_tuser  = hop_end && (group == BEATS - 1);
      for (int chain = 0; chain < 4; chain++) begin
        csi_tdata[32 * chain +: 32] = {16'(100 + 7 * group + chain), 16'(3000 - 11 * group)};
      end
      while (csi_tready !== 1'b1) @(negedge core_clk);
      beats++;
    end
    @(negedge core_clk);
    csi_tvalid = 1'b0;
    csi_tlast  = 1'b0;
    csi_tuser  = 1'b0;
  endtask

  int records;

  always @(posedge core_clk) begin
    if (res_tvalid === 1'b1 && res_tready === 1'b1 && res_tlast === 1'b1) begin
      records <= records + 1;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    failures     = 0;
    checking     = 1'b0;
    core_samples = 0;
    hclk_samples = 0;
    beats        = 0;
    records      = 0;
    read_phase   = 1'b0;

    // Functional mode with idle inputs and both resets low
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    csi_tdata  = '0;
    csi_tvalid = 1'b0;
    csi_tlast  = 1'b0;
    csi_tuser  = 1'b0;
    res_tready = 1'b1;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hburst     = '0;
    hprot      = '0;
    hwdata     = '0;

    // Both resets for their minimum length, set by the slower clock
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    checking   = 1'b1;

    repeat (IDLE_CYCLES) @(posedge hclk);

    expect_read(ADDR_ID, ID_VALUE);
    expect_read(ADDR_GAINS, GAINS_RESET);
    expect_read(ADDR_STATUS, 32'd0);
    write_okay(ADDR_IRQ_ENABLE, 32'd1);
    expect_read(ADDR_IRQ_ENABLE, 32'd1);
    send_packet(1'b0);
    expect_read(ADDR_STATUS, 32'd0);

    // A hop end starts a sweep, whose record and interrupt must be known too
    send_packet(1'b1);
    fork
      wait (records > 0);
      repeat (SWEEP_LIMIT) @(posedge core_clk);
    join_any
    disable fork;
    if (records == 0) begin
      fail("no result record after the hop end");
    end
    repeat (SETTLE) @(posedge hclk);
    if (irq !== 1'b1) begin
      fail($sformatf("irq is %b after the sweep", irq));
    end
    expect_read(ADDR_STATUS, 32'd1);
    write_okay(ADDR_STATUS, 32'd1);

    repeat (SETTLE) @(posedge hclk);

    $display("checked %0d core_clk and %0d hclk cycles after the reset release, %0d beats sent, %0d records",
             core_samples, hclk_samples, beats, records);

    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d checks failed", failures);
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
