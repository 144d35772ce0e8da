// ============================================================================
// genzano_dve_idle_tb.sv   Idle-window testbench of the estimator
// ============================================================================

module genzano_dve_idle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dve_ref_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_PARAMS     = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT     = 12'h010;
  localparam logic [11:0] ADDR_OVERRUN    = 12'h014;
  localparam logic [11:0] ADDR_GAINS      = 12'h020;
  localparam logic [11:0] ADDR_MASK       = 12'h040;
  localparam logic [11:0] ADDR_PROFILE    = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4456_4531;

  localparam real HCLK_PERIOD = 2.5;
  localparam real RESET_NS    = 20.0;
  localparam real IDLE_NS     = 20500.0;
  localparam real WATCHDOG_NS = 60000.0;

  // Limits the specification leaves open, chosen well above the expected figures
  localparam int AHB_WAIT_LIMIT    = 64;
  localparam int BEAT_WAIT_LIMIT   = 256;
  localparam int READY_AFTER_RESET = 16;
  localparam int IRQ_AFTER_RESET   = 8;
  localparam int IRQ_WAIT_LIMIT    = 400;

  localparam int FIRST_HOP_PACKETS  = 6;
  localparam int SECOND_HOP_PACKETS = 4;

  string test_name;
  int    seed;
  real   core_period;
  int    failures;
  int    lanes;

  // ==========================================================================
  // Clocks and ports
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

  initial begin
    test_name   = "idle";
    seed        = 1;
    core_period = 0.7407;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
  end

  initial begin : core_clock
    real edge_time;
    core_clk  = 1'b0;
    edge_time = 0.0;
    #0.001;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  // Odd start phase, so that the two clocks drift against each other
  initial begin : fabric_clock
    real edge_time;
    hclk      = 1'b0;
    edge_time = 0.377;
    #(edge_time);
    forever begin
      edge_time = edge_time + HCLK_PERIOD / 2.0;
      #(edge_time - $realtime);
      hclk = ~hclk;
    end
  end

  // One slave on the bus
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
  // Reporting
  // ==========================================================================

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
    $error("%s", reason);
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
    $finish;
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  dve_history  history;
  dve_tracker  tracker;
  dve_config_t active_setting;
  dve_window   windows [$];
  longint      hop_end_cycles [$];
  dve_result   last_result;

  bit          judging;
  longint      core_cycle;
  longint      hclk_cycle;
  int          core_reset_edges;
  int          core_release_edges;
  int          since_transfer;
  int          beats_accepted;
  int          sweep_number;
  int          records_seen;
  int          records_checked;
  logic [63:0] record_beats [4];
  int          record_length;
  longint      last_hop_end_cycle;
  longint      ready_rise_cycle;

  bit          idle_active;
  longint      ready_free_until;
  longint      ready_release_cycle;
  bit          ready_after_release_seen;
  logic        irq_expected;
  longint      irq_free_until;

  initial begin
    history            = new();
    tracker            = new();
    active_setting     = reset_config();
    last_result        = null;
    judging            = 0;
    core_cycle         = 0;
    hclk_cycle         = 0;
    core_reset_edges   = 0;
    core_release_edges = 0;
    since_transfer     = 3;
    beats_accepted     = 0;
    sweep_number       = 0;
    records_seen       = 0;
    records_checked    = 0;
    record_length      = 0;
    last_hop_end_cycle = -1;
    ready_rise_cycle   = -1;
    idle_active        = 0;
    ready_free_until   = 0;
    ready_release_cycle = 0;
    ready_after_release_seen = 1;
    irq_expected       = 1'b0;
    irq_free_until     = 0;
    failures           = 0;
    lanes              = 0;
  end

  function automatic int reading_cycles();
    return ((256 + lanes - 1) / lanes) * 32;
  endfunction

  // ==========================================================================
  // Record check
  // ==========================================================================

  function automatic string field_report(dve_result expected, logic [63:0] beats [4]);
    string text;
    text = "";
    if (beats[0][15:0] != expected.beats[0][15:0]) begin
      text = {text, $sformatf(" sweep number %0d (expected %0d)", beats[0][15:0], expected.beats[0][15:0])};
    end
    if (beats[0][23:16] != expected.beats[0][23:16]) begin
      text = {text, $sformatf(" peak bin %0d (expected %0d)", $signed(beats[0][23:16]), expected.peak_bin)};
    end
    if (beats[0][31:24] != expected.beats[0][31:24]) begin
      text = {text, $sformatf(" valid slots %0d (expected %0d)", beats[0][31:24], expected.valid_count)};
    end
    if (beats[0][63:32] != expected.beats[0][63:32]) begin
      text = {text, $sformatf(" fraction word %h (expected %h)", beats[0][63:32], expected.beats[0][63:32])};
    end
    if (beats[1] != expected.beats[1]) begin
      text = {text, $sformatf(" peak power %h (expected %h)", beats[1], expected.beats[1])};
    end
    if (beats[2][31:0] != expected.beats[2][31:0]) begin
      text = {text, $sformatf(" position %0d (expected %0d)", $signed(beats[2][31:0]), expected.position)};
    end
    if (beats[2][63:32] != expected.beats[2][63:32]) begin
      text = {text, $sformatf(" velocity %0d (expected %0d)", $signed(beats[2][63:32]), expected.velocity)};
    end
    if (beats[3] != expected.beats[3]) begin
      text = {text, $sformatf(" rate word %h (expected %h)", beats[3], expected.beats[3])};
    end
    return text;
  endfunction

  function automatic void check_record();
    dve_window window;
    dve_result expected;
    longint    hop_end;
    longint    latency;

    records_seen++;
    if (windows.size() == 0) begin
      fail($sformatf("record without a hop end: %h %h %h %h",
                     record_beats[0], record_beats[1], record_beats[2], record_beats[3]));
      return;
    end
    window   = windows.pop_front();
    hop_end  = hop_end_cycles.pop_front();
    expected = sweep_result(window, active_setting, tracker, sweep_number);

    if (expected.beats[0] !== record_beats[0] || expected.beats[1] !== record_beats[1] ||
        expected.beats[2] !== record_beats[2] || expected.beats[3] !== record_beats[3]) begin
      fail($sformatf("record %0d differs from the model:%s", sweep_number, field_report(expected, record_beats)));
    end else begin
      records_checked++;
    end

    // Fill bound of the throughput section
    latency = core_cycle - hop_end;
    if (latency > reading_cycles() + 256) begin
      fail($sformatf("record %0d came %0d cycles after its hop end, more than %0d", sweep_number, latency,
                     reading_cycles() + 256));
    end
    if (ready_rise_cycle < 0) begin
      fail($sformatf("csi_tready still low at the end of record %0d", sweep_number));
    end

    note($sformatf("record %0d: peak %0d fraction %0d power %0d slots %0d velocity %0d rate %0d, %0d cycles after its hop end",
                   expected.sweep_number, expected.peak_bin, expected.fraction, expected.peak_power,
                   expected.valid_count, expected.velocity, expected.rate, latency));
    tracker.take(expected.velocity, expected.rate);
    sweep_number++;
    last_result = expected;
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  always @(posedge core_clk) begin : core_monitor
    dve_window window;
    core_cycle = core_cycle + 1;

    if (!core_rst_n) begin
      core_reset_edges   = core_reset_edges + 1;
      core_release_edges = 0;
      since_transfer     = 3;
      record_length      = 0;
      if (judging && core_reset_edges > 1) begin
        if (csi_tready !== 1'b0) begin
          fail("csi_tready not low during a core reset");
        end
        if (res_tvalid !== 1'b0) begin
          fail("res_tvalid not low during a core reset");
        end
      end
    end else begin
      core_reset_edges   = 0;
      core_release_edges = core_release_edges + 1;

      // Ready after reset and after a transfer
      if (judging && core_release_edges <= 2 && csi_tready !== 1'b0) begin
        fail($sformatf("csi_tready high in cycle %0d after the core reset release", core_release_edges));
      end
      if (csi_tready === 1'b1 && since_transfer < 3) begin
        fail($sformatf("csi_tready high %0d cycles after a transfer", since_transfer + 1));
      end
      if (since_transfer < 3) begin
        since_transfer = since_transfer + 1;
      end
      if (csi_tready === 1'b1 && ready_rise_cycle < 0) begin
        ready_rise_cycle = core_cycle;
        if (last_hop_end_cycle >= 0) begin
          note($sformatf("csi_tready high again %0d cycles after the hop end", core_cycle - last_hop_end_cycle));
        end
      end
      if (csi_tready === 1'b1 && !ready_after_release_seen) begin
        ready_after_release_seen = 1;
        note($sformatf("csi_tready high %0d cycles after the core reset release", core_cycle - ready_release_cycle));
      end

      // CSI transfer into the model
      if (csi_tvalid === 1'b1 && csi_tready === 1'b1) begin
        since_transfer = 0;
        beats_accepted++;
        window = history.accept(csi_tdata, csi_tlast, csi_tuser);
        if (window != null) begin
          windows.push_back(window);
          hop_end_cycles.push_back(core_cycle);
          last_hop_end_cycle = core_cycle;
          ready_rise_cycle   = -1;
          note($sformatf("hop end, %0d packets, %0d valid slots", history.packets, window.valid_count));
        end
      end

      // Record beats
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        if (record_length < 4) begin
          record_beats[record_length] = res_tdata;
        end
        record_length = record_length + 1;
        if (res_tlast === 1'b1) begin
          if (record_length != 4) begin
            fail($sformatf("record of %0d beats", record_length));
          end else begin
            check_record();
          end
          record_length = 0;
        end else if (record_length == 4) begin
          fail("no res_tlast on the fourth beat of a record");
        end
      end

      // Idle ports
      if (idle_active) begin
        if (csi_tready !== 1'b1 && core_cycle > ready_free_until) begin
          fail("csi_tready low in the idle window");
        end
        if (res_tvalid !== 1'b0) begin
          fail("res_tvalid not low in the idle window");
        end
      end
    end
  end

  // A core reset drops the history, the tracker and every window in flight
  always @(negedge core_rst_n) begin : core_reset_model
    if (judging) begin
      history.reset();
      tracker.reset();
      windows.delete();
      hop_end_cycles.delete();
      sweep_number     = 0;
      ready_free_until = 64'h7fff_ffff_ffff_ffff;
      irq_expected     = 1'b0;
      irq_free_until   = hclk_cycle + IRQ_AFTER_RESET;
    end
  end

  always @(posedge core_rst_n) begin : core_release_model
    if (judging) begin
      ready_free_until         = core_cycle + READY_AFTER_RESET;
      ready_release_cycle      = core_cycle;
      ready_after_release_seen = 0;
    end
  end

  // ==========================================================================
  // Fabric-side monitor
  // ==========================================================================

  logic irq_seen;

  always @(posedge hclk) begin : hclk_monitor
    hclk_cycle = hclk_cycle + 1;
    if (idle_active && irq !== irq_seen) begin
      note($sformatf("irq %b in the idle window", irq));
    end
    irq_seen = irq;
    if (idle_active) begin
      if (hreadyout !== 1'b1) begin
        fail("hreadyout not high in the idle window");
      end
      if (hresp !== 1'b0) begin
        fail("hresp not OKAY in the idle window");
      end
      if (hclk_cycle > irq_free_until && irq !== irq_expected) begin
        fail($sformatf("irq is %b in the idle window, expected %b", irq, irq_expected));
      end
    end
  end

  // The hclk reset takes irq low from its first edge
  always @(negedge hresetn) begin : hclk_reset_model
    if (judging) begin
      irq_expected   = 1'b0;
      irq_free_until = hclk_cycle + 1;
    end
  end

  always @(posedge hresetn) begin : hclk_release_model
    if (judging) begin
      active_setting = reset_config();
    end
  end

  // ==========================================================================
  // CSI source
  // ==========================================================================

  int  packets_sent;
  real doppler_bins;

  function automatic logic [15:0] clamp16(real value);
    int rounded;
    rounded = round_real(value);
    if (rounded > 32767) begin
      rounded = 32767;
    end
    if (rounded < -32768) begin
      rounded = -32768;
    end
    return rounded[15:0];
  endfunction

  // Chain 0 turns by doppler_bins and chain 2 the other way over 32 packets
  function automatic logic [127:0] csi_beat(int packet, int group);
    logic [127:0] beat;
    real          pi;
    real          amplitude;
    real          phase;
    pi = 3.14159265358979323846;
    for (int chain = 0; chain < 4; chain++) begin
      amplitude = 2000.0 + 900.0 * ((3 * group + 5 * chain) % 13);
      phase     = 0.21 * group * (chain + 2) + 0.8 * chain;
      if (chain == 0) begin
        phase = phase + 2.0 * pi * doppler_bins * packet / 32.0;
      end
      if (chain == 2) begin
        phase = phase - 2.0 * pi * 0.6 * doppler_bins * packet / 32.0;
      end
      beat[32 * chain +: 16]      = clamp16(amplitude * $cos(phase) + real'(int'($urandom_range(300)) - 150));
      beat[32 * chain + 16 +: 16] = clamp16(amplitude * $sin(phase) + real'(int'($urandom_range(300)) - 150));
    end
    return beat;
  endfunction

  // Full packets back to back, the last one ending the hop
  task automatic send_hop(int packets);
    int accepted_before;
    int waits;
    @(negedge core_clk);
    /* verilator unroll_disable */
    for (int packet = 0; packet < packets; packet++) begin
      /* verilator unroll_disable */
      for (int group = 0; group < 64; group++) begin
        csi_tdata       = csi_beat(packets_sent, group);
        csi_tlast       = (group == 63);
        csi_tuser       = (group == 63) && (packet == packets - 1);
        csi_tvalid      = 1'b1;
        accepted_before = beats_accepted;
        waits           = 0;
        while (beats_accepted == accepted_before && waits <= BEAT_WAIT_LIMIT) begin
          @(negedge core_clk);
          waits++;
        end
        if (beats_accepted == accepted_before) begin
          fail($sformatf("beat %0d of packet %0d not accepted within %0d cycles", group, packet, BEAT_WAIT_LIMIT));
          csi_tvalid = 1'b0;
          return;
        end

        // No sweep runs, so the first beat of a hop meets csi_tready high
        if (packet == 0 && group == 0 && waits != 1) begin
          fail($sformatf("first beat of the hop waited %0d cycles for csi_tready", waits - 1));
        end
      end
      packets_sent++;
    end
    csi_tvalid = 1'b0;
    csi_tdata  = '0;
    csi_tlast  = 1'b0;
    csi_tuser  = 1'b0;
  endtask

  task automatic wait_records(int count);
    longint start;
    start = core_cycle;
    while (records_seen < count) begin
      @(negedge core_clk);
      if (core_cycle - start > 2 * reading_cycles() + 1024) begin
        fail($sformatf("%0d records of %0d after %0d cycles", records_seen, count, core_cycle - start));
        return;
      end
    end
  endtask

  task automatic core_cycles(int count);
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge core_clk);
    end
  endtask

  task automatic hclk_cycles(int count);
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge hclk);
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // One transfer without pipelining. Outputs are registered, so the value
  // seen at a falling edge is the one that the next rising edge samples.
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    rdata = '0;
    error = 1'b1;
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'd2;
    waits  = 0;
    while (hready !== 1'b1) begin
      @(negedge hclk);
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("address phase at %h not taken", address));
        return;
      end
    end

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    waits  = 0;
    while (hready !== 1'b1) begin
      @(negedge hclk);
      if (++waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("data phase at %h not completed after %0d cycles", address, waits));
        return;
      end
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_access(1, address, data, rdata, error);
    if (error) begin
      fail($sformatf("write to %h ended with ERROR", address));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, '0, data, error);
    if (error) begin
      fail($sformatf("read of %h ended with ERROR", address));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Register sequences
  // ==========================================================================

  task automatic program_config(dve_config_t settings);
    logic [31:0] status;
    reg_write(ADDR_GAINS, {settings.beta[15:0], settings.alpha[15:0]});
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      reg_write(ADDR_MASK + 12'(4 * word), settings.mask[32 * word +: 32]);
    end
    reg_write(ADDR_COMMIT, 32'h1);

    // Hop ends after COMMIT_BUSY reads 0 use this set
    status = 32'h2;
    /* verilator unroll_disable */
    for (int poll = 0; poll < 100 && status[1]; poll++) begin
      reg_read(ADDR_STATUS, status);
    end
    if (status[1]) begin
      fail("COMMIT_BUSY still set after 100 reads");
    end
    active_setting = settings;
  endtask

  task automatic wait_irq(logic level, string what);
    int waits;
    waits = 0;
    while (irq !== level && waits < IRQ_WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    if (irq !== level) begin
      fail($sformatf("%s: irq not %b after %0d hclk cycles", what, level, IRQ_WAIT_LIMIT));
    end
  endtask

  // Doppler bin b - 16 is FFT bin (b + 16) mod 32; a null result reads as zero
  task automatic check_profile(dve_result expected, string what);
    logic [31:0]     low;
    logic [31:0]     high;
    longint unsigned value;
    longint unsigned wanted;
    int              wrong;
    wrong = 0;
    /* verilator unroll_disable */
    for (int bin = 0; bin < 32; bin++) begin
      reg_read(ADDR_PROFILE + 12'(8 * bin), low);
      reg_read(ADDR_PROFILE + 12'(8 * bin + 4), high);
      if (high[31:8] != 0) begin
        fail($sformatf("%s: PROFILE_HI%0d reads %h", what, bin, high));
      end
      value  = {high[7:0], low};
      wanted = (expected == null) ? 0 : expected.profile[(bin + 16) % 32];
      if (value != wanted) begin
        if (wrong == 0) begin
          fail($sformatf("%s: Doppler bin %0d reads %0d, expected %0d", what, bin - 16, value, wanted));
        end
        wrong++;
      end
    end
  endtask

  // SWEEP_DONE, COMMIT_BUSY, CORE_RESET and OVERRUN
  task automatic check_status(bit sweep_done, string what);
    reg_expect(ADDR_STATUS, {29'h0, 1'b0, 1'b0, sweep_done}, 32'h7, {what, " STATUS"});
    reg_expect(ADDR_OVERRUN, 32'h0, 32'hFFFF, {what, " OVERRUN"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_up();
    logic [31:0] params;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    csi_tvalid = 1'b0;
    csi_tdata  = '0;
    csi_tlast  = 1'b0;
    csi_tuser  = 1'b0;
    res_tready = 1'b1;
    hsel       = 1'b0;
    haddr      = '0;
    htrans     = 2'b00;
    hwrite     = 1'b0;
    hsize      = 3'd2;
    hburst     = 3'd0;
    hprot      = 4'b0011;
    hwdata     = '0;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;

    // Both resets at power-on, released hclk first
    #(2.0 * RESET_NS);
    judging = 1;
    hresetn = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    hclk_cycles(4);

    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    reg_read(ADDR_PARAMS, params);
    lanes = params[3:0];
    if (lanes < 2 || lanes > 5) begin
      fail($sformatf("PARAMS reports %0d lanes", lanes));
      lanes = 2;
    end
  endtask

  // Reset pulses of the minimum length, from an arbitrary phase of both clocks
  task automatic core_reset_pulse();
    note("core reset");
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic hclk_reset_pulse();
    note("hclk reset");
    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
  endtask

  // ==========================================================================
  // Idle window
  // ==========================================================================

  task automatic idle_window(string kind);
    real start_time;
    real end_time;
    hclk_cycles(8);
    start_time  = $realtime;
    idle_active = 1;
    $display("FIGURE idle_start_ns %0d", $rtoi($ceil(start_time)));

    case (kind)
      "core_reset": begin
        #(IDLE_NS / 2.0 + 0.173);
        core_reset_pulse();
        #(IDLE_NS / 2.0);
      end
      "hclk_reset": begin
        #(IDLE_NS / 2.0 + 0.173);
        hclk_reset_pulse();
        #(IDLE_NS / 2.0);
      end
      default: begin
        #(IDLE_NS);
      end
    endcase

    @(negedge core_clk);
    end_time    = $realtime;
    idle_active = 0;
    $display("FIGURE idle_end_ns %0d", $rtoi($floor(end_time)));
    if (!ready_after_release_seen) begin
      fail("csi_tready did not rise after the core reset");
    end
    if (end_time - start_time < 20000.0) begin
      fail($sformatf("idle window of %0.1f ns", end_time - start_time));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // One hop, an idle window with an optional reset, and a second hop
  task automatic test_idle(string kind);
    dve_config_t settings;

    settings.alpha = $urandom_range(65535);
    settings.beta  = $urandom_range(65535);
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      settings.mask[32 * word +: 32] = $urandom() | $urandom();
    end
    program_config(settings);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // First hop and its read-back
    doppler_bins = 3.0 + $urandom_range(40) / 10.0;
    send_hop(FIRST_HOP_PACKETS);
    wait_records(1);
    wait_irq(1'b1, "first sweep");
    check_status(1, "first sweep");
    check_profile(last_result, "first sweep");

    // The held copy keeps irq high into the idle window before a reset
    if (kind == "") begin
      reg_write(ADDR_STATUS, 32'h1);
      hclk_cycles(2);
      check_status(0, "released");
      irq_expected = 1'b0;
    end else begin
      irq_expected = 1'b1;
    end
    irq_free_until = 0;
    if (irq !== irq_expected) begin
      fail($sformatf("irq is %b before the idle window, expected %b", irq, irq_expected));
    end

    idle_window(kind);

    // State after the window
    case (kind)
      "core_reset": begin
        check_status(0, "after core reset");
        reg_expect(ADDR_GAINS, {settings.beta[15:0], settings.alpha[15:0]}, '1, "GAINS after core reset");
        check_profile(null, "after core reset");
      end
      "hclk_reset": begin
        check_status(0, "after hclk reset");
        reg_expect(ADDR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after hclk reset");
        reg_expect(ADDR_GAINS, {BETA_RESET[15:0], ALPHA_RESET[15:0]}, '1, "GAINS after hclk reset");
        reg_expect(ADDR_MASK, 32'hFFFF_FFFF, '1, "STREAM_MASK0 after hclk reset");
        reg_write(ADDR_IRQ_ENABLE, 32'h1);
      end
      default: begin
        check_status(0, "after idle");
      end
    endcase
    if (irq !== 1'b0) begin
      fail("irq high after the idle window");
    end

    // Second hop
    doppler_bins = doppler_bins + 0.7;
    send_hop(SECOND_HOP_PACKETS);
    wait_records(2);
    wait_irq(1'b1, "second sweep");
    check_status(1, "second sweep");
    check_profile(last_result, "second sweep");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    #0.1;
    void'($urandom(seed));
    packets_sent = 0;
    doppler_bins = 0.0;
    start_up();
    note($sformatf("test %s, seed %0d, core period %0.4f ns, %0d lanes", test_name, seed, core_period, lanes));

    case (test_name)
      "idle":            test_idle("");
      "idle_core_reset": test_idle("core_reset");
      "idle_hclk_reset": test_idle("hclk_reset");
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(20);
    if (windows.size() != 0) begin
      fail($sformatf("%0d hop ends without a record", windows.size()));
    end
    if (records_checked != 2) begin
      fail($sformatf("%0d records checked, expected 2", records_checked));
    end
    note($sformatf("%0d beats, %0d records checked, %0d failures", beats_accepted, records_checked, failures));
    if (failures != 0) begin
      $display("BENCH FAIL %0d checks failed", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
