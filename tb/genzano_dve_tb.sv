// ============================================================================
// genzano_dve_tb.sv   Self-checking testbench of the estimator
// ============================================================================

module genzano_dve_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dve_ref_pkg::*;

  // ==========================================================================
  // Run settings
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

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_STUCK   = 3;

  localparam int STYLE_DOPPLER  = 0;
  localparam int STYLE_RANDOM   = 1;
  localparam int STYLE_ZERO     = 2;
  localparam int STYLE_SATURATE = 3;
  localparam int STYLE_STRONG   = 4;
  localparam int STYLE_TONE     = 5;

  localparam real HCLK_PERIOD      = 2.5;
  localparam real RESET_MIN_NS     = 20.0;
  localparam real CONFIG_SETTLE_NS = 100.0;
  localparam int  START_MARGIN     = 120;
  localparam int  AHB_WAIT_LIMIT   = 200;

  string test_name;
  int    seed;
  real   core_period;
  bit    keep_going;
  real   timeout_us;
  int    failures;
  int    lanes;

  // ==========================================================================
  // Clocks, resets and ports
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
    test_name   = "workload";
    seed        = 1;
    core_period = 0.7407;
    timeout_us  = 120.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    keep_going = $test$plusargs("keep_going");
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

  // The fabric clock starts at an odd phase so that its edges drift against core_clk
  initial begin : fabric_clock
    real edge_time;
    hclk      = 1'b0;
    edge_time = 0.613;
    #(edge_time);
    forever begin
      edge_time = edge_time + HCLK_PERIOD / 2.0;
      #(edge_time - $realtime);
      hclk = ~hclk;
    end
  end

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
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
    if (!keep_going) begin
      $error("%s", reason);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  initial begin : watchdog
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.1f us", timeout_us));
    $finish;
  end

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    realtime     issued;
    dve_config_t settings;
  } config_event_t;

  dve_history    history;
  dve_tracker    tracker;
  dve_window     pending_windows [$];
  longint        pending_hop_cycle [$];
  realtime       pending_hop_time [$];
  bit            pending_required [$];
  dve_config_t   pending_required_setting [$];
  config_event_t config_log [$];
  dve_config_t   candidates [$];
  dve_result     completed [$];
  realtime       completed_time [$];
  longint        completed_sweep_cycles [$];

  longint        core_cycle;
  longint        hclk_cycle;
  int            core_reset_edges;
  int            since_accept;
  bit            csi_accepted;
  int            beats_accepted;
  int            hop_ends;
  longint        last_hop_cycle;
  longint        hop_interval_max;
  int            sweep_count;
  int            records_checked;
  int            records_seen;
  logic [63:0]   record_beats [4];
  int            record_length;
  longint        record_first_cycle;
  longint        last_record_cycle;
  realtime       last_record_time;
  realtime       core_release_time;
  int            core_reset_count;
  int            hclk_reset_count;
  bit            res_prev_stall;
  logic [63:0]   res_prev_data;
  logic          res_prev_last;
  longint        sweep_latency_last;
  longint        last_accept_cycle;
  longint        packet_start_cycles [$];
  bit            required_armed;
  dve_config_t   required_setting;

  // Read-back state as software should see it
  bit            copy_held;
  dve_result     copy_result;
  bit            sweep_done_expected;
  int            overrun_expected;
  bit            copy_uncertain;
  int            irq_enable_expected;
  dve_config_t   staging;

  initial begin
    history             = new();
    tracker             = new();
    core_cycle          = 0;
    hclk_cycle          = 0;
    core_reset_edges    = 0;
    since_accept        = 3;
    csi_accepted        = 0;
    beats_accepted      = 0;
    hop_ends            = 0;
    last_hop_cycle      = -1;
    hop_interval_max    = 0;
    sweep_count         = 0;
    records_checked     = 0;
    records_seen        = 0;
    record_length       = 0;
    last_record_cycle   = 0;
    last_record_time    = 0.0;
    core_release_time   = 0.0;
    core_reset_count    = 0;
    hclk_reset_count    = 0;
    res_prev_stall      = 0;
    sweep_latency_last  = 0;
    last_accept_cycle   = 0;
    required_armed      = 0;
    copy_held           = 0;
    copy_result         = null;
    sweep_done_expected = 0;
    overrun_expected    = 0;
    copy_uncertain      = 0;
    irq_enable_expected = 0;
    staging             = reset_config();
    profile_pipelined   = 0;
    failures            = 0;
    lanes               = 0;
  end

  // ==========================================================================
  // Core-side monitor and scoreboard
  // ==========================================================================

  function automatic void ingest_beat();
    dve_window window;
    longint    start_floor;
    int        rounds;

    // Tone group g waits until every running or pending sweep has read it
    if (pending_windows.size() > 1) begin
      fail($sformatf("beat of tone group %0d accepted while a sweep is pending", history.group));
    end else if (pending_windows.size() == 1) begin
      start_floor = (pending_hop_cycle[0] > last_record_cycle) ? pending_hop_cycle[0] : last_record_cycle;
      rounds      = (4 * (history.group + 1) + lanes - 1) / lanes;
      if (core_cycle - start_floor < rounds * 32) begin
        fail($sformatf("beat of tone group %0d accepted %0d cycles after its sweep could start, before %0d rounds",
                       history.group, core_cycle - start_floor, rounds));
      end
    end

    if (history.group == 0) begin
      packet_start_cycles.push_back(core_cycle);
    end
    window = history.accept(csi_tdata, csi_tlast, csi_tuser);
    beats_accepted++;
    last_accept_cycle = core_cycle;
    if (window != null) begin
      pending_windows.push_back(window);
      pending_hop_cycle.push_back(core_cycle);
      pending_hop_time.push_back($realtime);
      pending_required.push_back(required_armed);
      pending_required_setting.push_back(required_setting);
      required_armed = 0;
      if (last_hop_cycle >= 0 && core_cycle - last_hop_cycle > hop_interval_max) begin
        hop_interval_max = core_cycle - last_hop_cycle;
      end
      last_hop_cycle = core_cycle;
      hop_ends++;
      note($sformatf("hop end %0d, slot %0d packets %0d", hop_ends, history.slot, history.packets));
    end
  endfunction

  // Candidate settings of a sweep
  function automatic void collect_candidates(realtime hop_time, realtime start_bound);
    int base;
    candidates.delete();
    base = 0;
    for (int index = 0; index < config_log.size(); index++) begin
      if (config_log[index].issued <= hop_time - CONFIG_SETTLE_NS) begin
        base = index;
      end
    end
    for (int index = base; index < config_log.size(); index++) begin
      if (index == base || config_log[index].issued <= start_bound) begin
        candidates.push_back(config_log[index].settings);
      end
    end
  endfunction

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
    if (beats[0][47:32] != expected.beats[0][47:32]) begin
      text = {text, $sformatf(" fraction %0d (expected %0d)", $signed(beats[0][47:32]), expected.fraction)};
    end
    if (beats[0][63:48] != 16'h0) begin
      text = {text, $sformatf(" beat 0 unused bits %h", beats[0][63:48])};
    end
    if (beats[1] != expected.beats[1]) begin
      text = {text, $sformatf(" peak power %0d (expected %0d)", beats[1], expected.peak_power)};
    end
    if (beats[2][31:0] != expected.beats[2][31:0]) begin
      text = {text, $sformatf(" position %0d (expected %0d)", $signed(beats[2][31:0]), expected.position)};
    end
    if (beats[2][63:32] != expected.beats[2][63:32]) begin
      text = {text, $sformatf(" velocity %0d (expected %0d)", $signed(beats[2][63:32]), expected.velocity)};
    end
    if (beats[3] != expected.beats[3]) begin
      text = {text, $sformatf(" rate %h (expected %h)", beats[3], expected.beats[3])};
    end
    return text;
  endfunction

  function automatic void check_record();
    dve_window window;
    dve_result result;
    dve_result first;
    longint    hop_cycle;
    realtime   hop_time;
    realtime   start_bound;
    int        matched;
    bit        required;
    dve_config_t setting;

    records_seen++;
    if (pending_windows.size() == 0) begin
      fail($sformatf("record without a hop end: %h %h %h %h",
                     record_beats[0], record_beats[1], record_beats[2], record_beats[3]));
      return;
    end
    window    = pending_windows.pop_front();
    hop_cycle = pending_hop_cycle.pop_front();
    hop_time  = pending_hop_time.pop_front();
    required  = pending_required.pop_front();
    setting   = pending_required_setting.pop_front();

    // Latest start: after its hop, the previous record and a configuration
    start_bound = hop_time;
    if (last_record_time > start_bound) begin
      start_bound = last_record_time;
    end
    if (core_release_time + CONFIG_SETTLE_NS > start_bound) begin
      start_bound = core_release_time + CONFIG_SETTLE_NS;
    end
    start_bound = start_bound + START_MARGIN * core_period;
    collect_candidates(hop_time, start_bound);
    if (candidates.size() == 0) begin
      candidates.push_back(reset_config());
    end

    // A sweep whose setting the spec fixes gets that one only
    if (required) begin
      candidates.delete();
      candidates.push_back(setting);
    end

    matched = -1;
    first   = null;
    for (int index = candidates.size() - 1; index >= 0 && matched < 0; index--) begin
      result = sweep_result(window, candidates[index], tracker, sweep_count);
      if (first == null) begin
        first = result;
      end
      if (result.beats[0] == record_beats[0] && result.beats[1] == record_beats[1] &&
          result.beats[2] == record_beats[2] && result.beats[3] == record_beats[3]) begin
        matched = index;
      end
    end

    if (matched < 0) begin
      fail($sformatf("record %0d (hop at cycle %0d) differs from the model:%s", sweep_count, hop_cycle,
                     field_report(first, record_beats)));
      result = first;
    end else begin
      records_checked++;
    end
    tracker.take(result.velocity, result.rate);
    sweep_count++;

    sweep_latency_last = core_cycle - hop_cycle;
    completed.push_back(result);
    completed_time.push_back($realtime);
    completed_sweep_cycles.push_back(sweep_latency_last);
    note($sformatf("record %0d: peak %0d fraction %0d power %0d slots %0d velocity %0d, %0d cycles after its hop, setting %0d of %0d",
                   result.sweep_number, result.peak_bin, result.fraction, result.peak_power, result.valid_count,
                   result.velocity, sweep_latency_last, matched, candidates.size()));

    // Copy or skip
    if (!copy_uncertain && hresetn) begin
      if (!copy_held) begin
        copy_held           = 1;
        copy_result         = result;
        sweep_done_expected = 1;
      end else begin
        overrun_expected++;
      end
    end
    last_record_cycle = core_cycle;
    last_record_time  = $realtime;
  endfunction

  always @(posedge core_clk) begin : core_monitor
    core_cycle   = core_cycle + 1;
    csi_accepted = 0;
    if (!core_rst_n) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges > 1 && csi_tready === 1'b1) begin
        fail("csi_tready high during core reset");
      end
      if (core_reset_edges > 1 && res_tvalid === 1'b1) begin
        fail("res_tvalid high during core reset");
      end
      since_accept   = 3;
      res_prev_stall = 0;
      record_length  = 0;
    end else begin
      core_reset_edges = 0;

      // Ingest rules and model
      if (csi_tready && since_accept < 3) begin
        fail($sformatf("csi_tready high %0d cycles after an accepted beat", since_accept + 1));
      end
      if (since_accept < 3) begin
        since_accept = since_accept + 1;
      end
      if (csi_tvalid && csi_tready) begin
        csi_accepted = 1;
        since_accept = 0;
        ingest_beat();
      end

      // Result stream rules and records
      if (res_prev_stall && (res_tvalid !== 1'b1 || res_tdata !== res_prev_data || res_tlast !== res_prev_last)) begin
        fail("res_* changed while res_tvalid was high and res_tready low");
      end
      if (res_tvalid && res_tready) begin
        if (record_length == 0) begin
          record_first_cycle = core_cycle;
        end
        if (record_length < 4) begin
          record_beats[record_length] = res_tdata;
        end
        record_length = record_length + 1;
        if (res_tlast) begin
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
      res_prev_stall = res_tvalid && !res_tready;
      res_prev_data  = res_tdata;
      res_prev_last  = res_tlast;
    end
  end

  // Core reset drops every window and record in flight
  always @(negedge core_rst_n) begin : core_reset_model
    core_reset_count++;
    history.reset();
    tracker.reset();
    pending_windows.delete();
    pending_hop_cycle.delete();
    pending_hop_time.delete();
    pending_required.delete();
    pending_required_setting.delete();
    sweep_count    = 0;
    record_length  = 0;
    last_hop_cycle = -1;
    copy_held           = 0;
    copy_result         = null;
    sweep_done_expected = 0;
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  // ==========================================================================
  // CSI driver
  // ==========================================================================

  typedef struct {
    int style;
    int length;
    bit last_flag;
    bit hop_end;
    int delay;
    bit noisy_user;
    int packet;
    real tone;
  } csi_packet_t;

  csi_packet_t csi_packets [$];
  int          csi_group;
  bit          csi_presenting;
  bit          csi_flush;
  int          packets_queued;
  real         doppler_a;
  real         doppler_b;
  real         tone_bins;

  initial begin : csi_driver
    csi_tvalid     = 1'b0;
    csi_tdata      = '0;
    csi_tlast      = 1'b0;
    csi_tuser      = 1'b0;
    csi_presenting = 0;
    csi_flush      = 0;
    csi_group      = 0;
    forever begin
      @(negedge core_clk);
      if (csi_presenting && csi_accepted) begin
        csi_presenting = 0;
        csi_group      = csi_group + 1;
        if (csi_group == csi_packets[0].length) begin
          void'(csi_packets.pop_front());
          csi_group = 0;
        end
      end
      if (csi_flush) begin
        csi_packets.delete();
        csi_presenting = 0;
        csi_group      = 0;
        csi_flush      = 0;
      end
      if (!csi_presenting && csi_packets.size() > 0) begin
        if (csi_group == 0 && csi_packets[0].delay > 0) begin
          csi_packets[0].delay--;
        end else begin
          csi_presenting = 1;
          csi_tdata      = csi_beat(csi_packets[0].style, csi_packets[0].packet, csi_group, csi_packets[0].tone);
          csi_tlast      = (csi_group == csi_packets[0].length - 1) && csi_packets[0].last_flag;
          csi_tuser      = csi_tlast ? csi_packets[0].hop_end : (csi_packets[0].noisy_user ? 1'($urandom()) : 1'b0);
        end
      end
      csi_tvalid = csi_presenting;
      if (!csi_presenting) begin
        csi_tdata = {$urandom(), $urandom(), $urandom(), $urandom()};
        csi_tlast = 1'($urandom());
        csi_tuser = 1'($urandom());
      end
    end
  end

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

  // Chains 0 and 2 carry two Doppler shifts. In the tone style only chain 0
  // turns, by tone bins over 32 packets, and nothing is random, so pairs 1
  // and 2 stay constant from packet to packet.
  function automatic logic [127:0] csi_beat(int style, int packet, int group, real tone);
    logic [127:0] beat;
    real          amplitude;
    real          phase;
    real          pi;
    int           shift;
    pi = 3.14159265358979323846;
    for (int chain = 0; chain < 4; chain++) begin
      amplitude = 1500.0 + 1200.0 * ((group * 7 + chain * 13) % 11);
      if (style == STYLE_STRONG) begin
        amplitude = (chain % 2 == 0) ? 28000.0 : 2000.0;
      end
      phase     = 0.37 * group * (chain + 1) + 1.1 * chain;
      if (chain == 0) begin
        phase = phase + 2.0 * pi * doppler_a * packet / 32.0;
      end
      if (chain == 2) begin
        phase = phase - 2.0 * pi * doppler_b * packet / 32.0;
      end
      beat[32 * chain +: 16]      = clamp16(amplitude * $cos(phase) + real'(int'($urandom_range(400)) - 200));
      beat[32 * chain + 16 +: 16] = clamp16(amplitude * $sin(phase) + real'(int'($urandom_range(400)) - 200));
      case (style)
        STYLE_RANDOM: begin
          beat[32 * chain +: 32] = $urandom();
        end
        STYLE_TONE: begin
          phase = 0.37 * group * (chain + 1) + 1.1 * chain;
          if (chain == 0) begin
            phase = phase + 2.0 * pi * tone * packet / 32.0;
          end
          beat[32 * chain +: 16]      = clamp16(amplitude * $cos(phase));
          beat[32 * chain + 16 +: 16] = clamp16(amplitude * $sin(phase));
        end
        STYLE_ZERO: begin
          if ((group + chain) % 3 == 0) begin
            beat[32 * chain +: 32] = '0;
          end
        end
        STYLE_SATURATE: begin
          shift = $urandom_range(15);
          beat[32 * chain +: 16]      = 16'($signed(16'($urandom())) >>> shift);
          beat[32 * chain + 16 +: 16] = 16'($signed(16'($urandom())) >>> shift);
          if ((group + chain) % 5 == 0) begin
            beat[32 * chain +: 32] = {($urandom_range(1) != 0) ? 16'h8000 : 16'h7FFF, ($urandom_range(1) != 0) ? 16'h8000 : 16'h7FFF};
          end
          if ((group + chain) % 7 == 1) begin
            beat[32 * chain +: 32] = {16'($signed(2'($urandom()))), 16'($signed(2'($urandom())))};
          end
        end
        default: begin
        end
      endcase
    end
    return beat;
  endfunction

  // One packet; noisy_user sets tuser at random on beats without tlast
  function automatic void queue_packet(int style, int length, bit last_flag, bit hop_end, int delay, bit noisy_user);
    csi_packet_t packet;
    packet.style      = style;
    packet.length     = length;
    packet.last_flag  = last_flag;
    packet.hop_end    = hop_end;
    packet.delay      = delay;
    packet.noisy_user = noisy_user;
    packet.packet     = packets_queued;
    packet.tone       = tone_bins;
    csi_packets.push_back(packet);
    packets_queued++;
  endfunction

  function automatic void queue_hop(int packets, int style);
    for (int packet = 0; packet < packets; packet++) begin
      queue_packet(style, 64, 1, packet == packets - 1, 0, 0);
    end
  endfunction

  task automatic wait_csi_drained(int limit_cycles);
    longint start;
    start = core_cycle;
    while (csi_packets.size() > 0 || csi_presenting) begin
      @(negedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("CSI beats not accepted within %0d cycles (%0d packets left)", limit_cycles, csi_packets.size()));
        csi_flush = 1;
        @(negedge core_clk);
        return;
      end
    end
  endtask

  task automatic wait_records(int count, int limit_cycles);
    longint start;
    start = core_cycle;
    while (records_seen < count) begin
      @(negedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%0d records seen of %0d within %0d cycles", records_seen, count, limit_cycles));
        return;
      end
    end
  endtask

  // Every hop end gives its record
  task automatic drain(int limit_cycles);
    longint start;
    wait_csi_drained(limit_cycles);
    start = core_cycle;
    while (pending_windows.size() > 0) begin
      @(negedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("%0d hop ends without a record after %0d cycles", pending_windows.size(), limit_cycles));
        return;
      end
    end
  endtask

  // Loops are kept rolled (verilator unroll_disable), because the simulator
  // inlines every task call and would otherwise build one huge process.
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
  // Result stream ready
  // ==========================================================================

  int     res_ready_percent;
  longint res_stall_until;

  initial begin : result_ready
    res_ready_percent = 100;
    res_stall_until   = 0;
    res_tready        = 1'b0;
    forever begin
      @(negedge core_clk);
      res_tready = (core_cycle >= res_stall_until) && ($urandom_range(99) < res_ready_percent);
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          other;
    int          other_waits;
  } ahb_request_t;

  ahb_request_t ahb_list [$];
  logic [31:0]  ahb_rdata [$];
  int           ahb_status [$];
  int           ahb_waits [$];
  bit           ahb_lock;
  bit           ahb_start_now;
  bit           hready_mode;
  bit           ahb_dut_phase;
  bit           ahb_other_phase;
  logic         other_ready;
  logic         ahb_seen_ready;
  logic         ahb_seen_readyout;
  logic         ahb_seen_resp;
  logic [31:0]  ahb_seen_rdata;
  int           irq_low_cycles;

  // Interconnect ready mux (hready_mode 1: bus default high)
  assign hready = ahb_other_phase ? other_ready :
                  ahb_dut_phase   ? hreadyout   :
                  hready_mode     ? 1'b1        : hreadyout;

  initial begin
    ahb_lock        = 0;
    ahb_start_now   = 0;
    hready_mode     = 0;
    ahb_dut_phase   = 0;
    ahb_other_phase = 0;
    other_ready     = 1'b1;
    hsel            = 1'b0;
    haddr           = '0;
    htrans          = 2'b00;
    hwrite          = 1'b0;
    hsize           = 3'd2;
    hburst          = 3'd0;
    hprot           = 4'b0011;
    hwdata          = '0;
    irq_low_cycles  = 0;
  end

  always @(posedge hclk) begin : ahb_monitor
    hclk_cycle        = hclk_cycle + 1;
    ahb_seen_ready    = hready;
    ahb_seen_readyout = hreadyout;
    ahb_seen_resp     = hresp;
    ahb_seen_rdata    = hrdata;
    if (hresetn && irq_enable_expected == 0) begin
      irq_low_cycles = irq_low_cycles + 1;
      if (irq_low_cycles > 3 && irq === 1'b1) begin
        fail("irq high while IRQ_ENABLE is 0");
      end
    end else begin
      irq_low_cycles = 0;
    end
  end

  always @(negedge hresetn) begin : hclk_reset_model
    hclk_reset_count++;
    staging             = reset_config();
    copy_held           = 0;
    sweep_done_expected = 0;
    overrun_expected    = 0;
    irq_enable_expected = 0;
  end

  always @(posedge hresetn) begin
    config_event_t event_entry;
    event_entry.issued   = $realtime;
    event_entry.settings = reset_config();
    config_log.push_back(event_entry);
  end

  function automatic void drive_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr  = 12'($urandom());
    hsize  = 3'd2;
  endfunction

  function automatic void drive_address(int index);
    if (index >= ahb_list.size()) begin
      drive_idle();
      return;
    end
    hsel   = !ahb_list[index].other;
    haddr  = ahb_list[index].address;
    htrans = 2'b10;
    hwrite = ahb_list[index].write;
    hsize  = ahb_list[index].size;
    hburst = 3'($urandom());
    hprot  = 4'($urandom());
  endfunction

  bit ahb_go;

  // Pipelined transfer engine for ahb_list
  initial begin : ahb_master
    int  issue;
    int  phase;
    int  waits;
    int  other_left;
    bit  error_cycle;
    int  reset_mark;
    int  count;
    ahb_go = 0;
    forever begin
      wait (ahb_go);
      count    = ahb_list.size();
      ahb_rdata.delete();
      ahb_status.delete();
      ahb_waits.delete();
      for (int index = 0; index < count; index++) begin
        ahb_rdata.push_back('0);
        ahb_status.push_back(AHB_ABORTED);
        ahb_waits.push_back(0);
      end
      if (!ahb_start_now) begin
        @(negedge hclk);
      end
      ahb_start_now = 0;
      reset_mark    = hclk_reset_count;
      if (!hresetn) begin
        ahb_go = 0;
        continue;
      end

      issue       = 0;
      phase       = -1;
      waits       = 0;
      error_cycle = 0;
      other_left  = 0;
      drive_address(issue);
      forever begin
        @(negedge hclk);
        if (hclk_reset_count != reset_mark || !hresetn) begin
          break;
        end
        if (ahb_seen_ready) begin
          if (phase >= 0) begin
            ahb_waits[phase] = waits;
            if (ahb_list[phase].other) begin
              ahb_status[phase] = AHB_OKAY;
            end else begin
              ahb_rdata[phase]  = ahb_seen_rdata;
              ahb_status[phase] = ahb_seen_resp ? AHB_ERROR : AHB_OKAY;
              if (ahb_seen_resp && !error_cycle) begin
                fail($sformatf("ERROR response at %h without a first cycle with hreadyout low", ahb_list[phase].address));
              end
              if (!ahb_seen_resp && error_cycle) begin
                fail($sformatf("first ERROR cycle at %h ended with OKAY", ahb_list[phase].address));
              end
            end
          end
          phase = (issue < count) ? issue : -1;
          issue = issue + 1;
          waits       = 0;
          error_cycle = 0;
          ahb_dut_phase   = (phase >= 0) && !ahb_list[phase].other;
          ahb_other_phase = (phase >= 0) && ahb_list[phase].other;
          if (phase >= 0) begin
            hwdata      = ahb_list[phase].write ? ahb_list[phase].wdata : $urandom();
            other_left  = ahb_list[phase].other_waits;
            other_ready = (other_left == 0);
          end
          drive_address(issue);
          if (phase < 0) begin
            break;
          end
        end else begin
          waits = waits + 1;
          if (ahb_other_phase) begin
            other_left  = other_left - 1;
            other_ready = (other_left <= 0);
          end else if (ahb_dut_phase) begin
            if (ahb_seen_resp) begin
              if (error_cycle) begin
                fail($sformatf("ERROR response at %h longer than two cycles", ahb_list[phase].address));
              end
              error_cycle = 1;
            end else if (error_cycle) begin
              fail($sformatf("first ERROR cycle at %h followed by a wait state", ahb_list[phase].address));
            end
          end
          if (waits > AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB transfer at %h not completed after %0d cycles", (phase >= 0) ? ahb_list[phase].address : haddr, waits));
            if (phase >= 0) begin
              ahb_status[phase] = AHB_STUCK;
            end
            break;
          end
        end
      end
      ahb_dut_phase   = 0;
      ahb_other_phase = 0;
      other_ready     = 1'b1;
      drive_idle();
      ahb_go = 0;
    end
  end

  // Callers hold ahb_lock from filling ahb_list to reading the results
  task automatic ahb_take();
    while (ahb_lock) begin
      @(negedge hclk);
    end
    ahb_lock = 1;
    ahb_list.delete();
  endtask

  task automatic ahb_run();
    ahb_go = 1;
    wait (!ahb_go);
  endtask

  function automatic void ahb_add(bit write, logic [11:0] address, logic [31:0] wdata);
    ahb_request_t request;
    request.write       = write;
    request.address     = address;
    request.wdata       = wdata;
    request.size        = 3'd2;
    request.other       = 0;
    request.other_waits = 0;
    ahb_list.push_back(request);
  endfunction

  task automatic ahb_single(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output int status);
    ahb_take();
    ahb_add(write, address, wdata);
    ahb_list[0].size = size;
    ahb_run();
    rdata    = ahb_rdata[0];
    status   = ahb_status[0];
    ahb_lock = 0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int          status;
    ahb_single(1, address, data, 3'd2, rdata, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("write to %h completed with status %0d", address, status));
    end
    if (address == ADDR_IRQ_ENABLE && status == AHB_OKAY) begin
      irq_enable_expected = data[0];
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_single(0, address, '0, 3'd2, data, status);
    if (status != AHB_OKAY) begin
      fail($sformatf("read of %h completed with status %0d", address, status));
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
    end
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  task automatic wait_commit_idle(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[1]) begin
        return;
      end
    end
    fail($sformatf("%s: COMMIT_BUSY still set after 200 polls", what));
  endtask

  task automatic write_staging(dve_config_t settings);
    reg_write(ADDR_GAINS, {settings.beta[15:0], settings.alpha[15:0]});
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      reg_write(ADDR_MASK + 12'(4 * word), settings.mask[32 * word +: 32]);
    end
    staging = settings;
  endtask

  function automatic void log_config(dve_config_t settings);
    config_event_t event_entry;
    event_entry.issued   = $realtime;
    event_entry.settings = settings;
    config_log.push_back(event_entry);
  endfunction

  // A set counts as issued when its COMMIT write completes
  task automatic commit(string what);
    wait_commit_idle(what);
    reg_write(ADDR_COMMIT, 32'h1);
    log_config(staging);
  endtask

  task automatic program_config(dve_config_t settings, string what);
    write_staging(settings);
    commit(what);
    wait_commit_idle(what);
  endtask

  task automatic check_staging(string what);
    reg_expect(ADDR_GAINS, {staging.beta[15:0], staging.alpha[15:0]}, '1, {what, " GAINS"});
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      reg_expect(ADDR_MASK + 12'(4 * word), staging.mask[32 * word +: 32], '1, {what, " STREAM_MASK"});
    end
  endtask

  function automatic dve_config_t random_config(int pairs);
    dve_config_t settings;
    settings.alpha = $urandom_range(65535);
    settings.beta  = $urandom_range(65535);
    /* verilator unroll_disable */
    for (int word = 0; word < 8; word++) begin
      settings.mask[32 * word +: 32] = $urandom();
    end
    // Bit p of pairs forces the streams of antenna pair p
    for (int stream = 0; stream < 256; stream++) begin
      if (pairs[stream % 4]) begin
        settings.mask[stream] = 1'b1;
      end else if (pairs != 0) begin
        settings.mask[stream] = 1'b0;
      end
    end
    return settings;
  endfunction

  longint unsigned profile_read [32];
  bit              profile_pipelined;

  // Every other read of the profile is one pipelined sequence
  task automatic read_profile(output int errors);
    logic [31:0] low;
    logic [31:0] high;
    int          status_low;
    int          status_high;
    errors            = 0;
    profile_pipelined = !profile_pipelined;
    if (profile_pipelined) begin
      ahb_take();
      /* verilator unroll_disable */
      for (int bin = 0; bin < 32; bin++) begin
        ahb_add(0, ADDR_PROFILE + 12'(8 * bin), '0);
        ahb_add(0, ADDR_PROFILE + 12'(8 * bin + 4), '0);
      end
      ahb_run();
      ahb_lock = 0;
    end
    /* verilator unroll_disable */
    for (int bin = 0; bin < 32; bin++) begin
      if (profile_pipelined) begin
        low         = ahb_rdata[2 * bin];
        high        = ahb_rdata[2 * bin + 1];
        status_low  = ahb_status[2 * bin];
        status_high = ahb_status[2 * bin + 1];
      end else begin
        ahb_single(0, ADDR_PROFILE + 12'(8 * bin), '0, 3'd2, low, status_low);
        ahb_single(0, ADDR_PROFILE + 12'(8 * bin + 4), '0, 3'd2, high, status_high);
      end
      if (status_low != AHB_OKAY || status_high != AHB_OKAY) begin
        errors++;
        continue;
      end
      if (high[31:8] != 0) begin
        fail($sformatf("PROFILE_HI%0d reads %h, bits 31:8 set", bin, high));
      end
      profile_read[(bin + 16) % 32] = {high[7:0], low};
    end
  endtask

  // A null result means a buffer of zeros
  task automatic check_profile(dve_result expected, string what);
    int              errors;
    int              wrong;
    longint unsigned value;
    read_profile(errors);
    if (errors != 0) begin
      fail($sformatf("%s: %0d profile reads not OKAY", what, errors));
      return;
    end
    wrong = 0;
    /* verilator unroll_disable */
    for (int bin = 0; bin < 32; bin++) begin
      value = (expected == null) ? 0 : expected.profile[bin];
      if (profile_read[bin] != value) begin
        if (wrong < 4) begin
          fail($sformatf("%s: profile bin %0d reads %0d, expected %0d (sweep %0d)", what,
                         (bin >= 16) ? bin - 32 : bin, profile_read[bin], value,
                         (expected == null) ? -1 : expected.sweep_number));
        end
        wrong++;
      end
    end
  endtask

  // Read-back state check
  task automatic check_readback(string what, bit with_profile);
    logic [31:0] status;
    logic [31:0] overrun;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_OVERRUN, overrun);
    if (status[0] != sweep_done_expected) begin
      fail($sformatf("%s: SWEEP_DONE is %0d, expected %0d", what, status[0], sweep_done_expected));
    end
    if (status[2]) begin
      fail($sformatf("%s: CORE_RESET set outside a core reset", what));
    end
    if (overrun[15:0] != overrun_expected) begin
      fail($sformatf("%s: OVERRUN is %0d, expected %0d", what, overrun[15:0], overrun_expected));
    end
    hclk_cycles(3);
    if (irq !== (status[0] && irq_enable_expected[0])) begin
      fail($sformatf("%s: irq is %b with SWEEP_DONE %0d and IRQ_ENABLE %0d", what, irq, status[0], irq_enable_expected));
    end
    if (with_profile && status[0]) begin
      check_profile(copy_result, what);
    end
  endtask

  // SWEEP_DONE write-one-to-clear
  task automatic release_copy();
    reg_write(ADDR_STATUS, 32'h1);
    copy_held           = 0;
    sweep_done_expected = 0;
  endtask

  // Outcome of a copy that raced a release
  task automatic resolve_copy(dve_result racing, int overrun_before, string what);
    logic [31:0] status;
    logic [31:0] overrun;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_OVERRUN, overrun);
    copy_uncertain = 0;
    if (status[0]) begin
      if (overrun[15:0] != overrun_before) begin
        fail($sformatf("%s: SWEEP_DONE set and OVERRUN moved from %0d to %0d", what, overrun_before, overrun[15:0]));
      end
      copy_held           = 1;
      copy_result         = racing;
      sweep_done_expected = 1;
      note($sformatf("%s: the profile was copied", what));
      check_profile(racing, what);
    end else begin
      if (overrun[15:0] != overrun_before + 1) begin
        fail($sformatf("%s: SWEEP_DONE clear and OVERRUN %0d, expected %0d", what, overrun[15:0], overrun_before + 1));
      end
      copy_held           = 0;
      sweep_done_expected = 0;
      note($sformatf("%s: the copy was skipped", what));
    end
    overrun_expected = overrun[15:0];
  endtask

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  // A packet queued in reset waits at the release
  task automatic core_reset_pulse(real length_ns, bit packet_waiting);
    core_rst_n = 1'b0;
    csi_flush  = 1;
    @(negedge core_clk);
    @(negedge core_clk);
    if (packet_waiting) begin
      queue_packet(STYLE_DOPPLER, 64, 1, 1, 0, 0);
    end
    #(length_ns - 2.0 * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic hclk_reset_pulse(real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    hresetn = 1'b1;
  endtask


  task automatic start_up();
    logic [31:0] params;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    #0.2;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    #(30.0 + 0.1 * $urandom_range(20));
    hresetn = 1'b1;
    #(1.0 + 0.01 * $urandom_range(300));
    core_rst_n = 1'b1;
    hclk_cycles(6);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    reg_read(ADDR_PARAMS, params);
    lanes = params[3:0];
    if (lanes < 2 || lanes > 5) begin
      fail($sformatf("PARAMS reports %0d lanes", lanes));
    end
  endtask

  function automatic int reading_cycles();
    return ((256 + lanes - 1) / lanes) * 32;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  int expected_records;

  // Full-rate hops of eight packets
  task automatic test_workload();
    dve_config_t settings;
    longint      sweep_max;
    longint      fill_limit;
    int          hops;
    hops = 5;
    $display("FIGURE lanes %0d", lanes);
    settings      = random_config(0);
    settings.mask = '1;
    program_config(settings, "workload");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    /* verilator unroll_disable */
    for (int hop = 0; hop < hops; hop++) begin
      queue_hop(8, STYLE_DOPPLER);
    end
    /* verilator unroll_disable */
    for (int hop = 0; hop < hops; hop++) begin
      wait_records(hop + 1, 12000);
      if (hop == 1 || hop == 3) begin
        check_readback("workload", hop == 3);
        release_copy();
      end
    end
    drain(12000);
    check_readback("workload end", 0);
    expected_records = hops;

    sweep_max = 0;
    foreach (completed_sweep_cycles[index]) begin
      if (completed_sweep_cycles[index] > sweep_max) begin
        sweep_max = completed_sweep_cycles[index];
      end
    end
    fill_limit = reading_cycles() + 256;
    $display("FIGURE sweep_cycles %0d", sweep_max);
    $display("FIGURE hop_cycles %0d", hop_interval_max);
    if (sweep_max > fill_limit) begin
      fail($sformatf("sweep took %0d cycles from its hop end, more than %0d", sweep_max, fill_limit));
    end
  endtask

  // Result stream stalls, one longer than a sweep
  task automatic test_backpressure();
    res_ready_percent = 40;
    queue_hop(3, STYLE_DOPPLER);
    queue_hop(1, STYLE_DOPPLER);
    queue_hop(2, STYLE_DOPPLER);
    wait_records(2, 15000);
    res_ready_percent = 100;
    res_stall_until   = core_cycle + reading_cycles() * 3;
    queue_hop(1, STYLE_DOPPLER);
    queue_hop(1, STYLE_DOPPLER);
    queue_hop(1, STYLE_DOPPLER);
    core_cycles(reading_cycles() * 2);
    res_ready_percent = 70;
    drain(20000);
    res_ready_percent = 100;

    long_stall();
    hop_end_at_finish();
    expected_records = 28;
  endtask

  // Malformed packets, zero denominators, saturation
  task automatic test_malformed();
    dve_config_t settings;

    // Flat profiles
    queue_packet(STYLE_DOPPLER, 5, 1, 1, 0, 0);
    drain(12000);
    settings      = random_config(0);
    settings.mask = '0;
    program_config(settings, "empty mask");
    queue_packet(STYLE_DOPPLER, 64, 1, 1, 0, 0);
    drain(12000);
    settings.mask = '1;
    program_config(settings, "full mask");

    queue_packet(STYLE_DOPPLER, 64, 1, 0, 0, 0);
    queue_packet(STYLE_DOPPLER, 11, 1, 0, 0, 1);
    queue_packet(STYLE_ZERO, 64, 1, 0, 0, 0);
    queue_packet(STYLE_DOPPLER, 64, 0, 0, 0, 1);
    queue_packet(STYLE_SATURATE, 64, 1, 0, 3, 0);
    queue_packet(STYLE_SATURATE, 64, 1, 1, 0, 1);
    queue_packet(STYLE_RANDOM, 64, 1, 0, 0, 0);
    queue_packet(STYLE_ZERO, 64, 1, 0, 0, 0);
    queue_packet(STYLE_DOPPLER, 30, 1, 1, 0, 0);
    queue_packet(STYLE_DOPPLER, 1, 1, 1, 0, 0);
    queue_packet(STYLE_RANDOM, 64, 0, 0, 0, 1);
    queue_packet(STYLE_SATURATE, 64, 1, 1, 2, 0);
    drain(30000);
    if (history.malformed != 6) begin
      fail($sformatf("the bench sent %0d malformed packets, planned 6", history.malformed));
    end

    early_last_in_sweep();
    fraction_sequence();
    expected_records = 27;
  endtask

  // DR-1 window ownership
  task automatic test_interlock();
    dve_config_t first;
    dve_config_t second;
    first  = random_config(4'b1001);
    second = random_config(4'b0110);
    program_config(first, "interlock");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // Full window, then one-packet hops and early tlast during sweeps
    /* verilator unroll_disable */
    for (int packet = 0; packet < 32; packet++) begin
      queue_packet(STYLE_DOPPLER, 64, 1, packet == 31, 0, 0);
    end
    queue_packet(STYLE_DOPPLER, 64, 1, 1, 0, 0);
    queue_packet(STYLE_DOPPLER, 64, 1, 0, 0, 0);
    queue_packet(STYLE_DOPPLER, 17, 1, 0, 0, 0);
    queue_packet(STYLE_DOPPLER, 64, 1, 1, 0, 0);
    queue_packet(STYLE_DOPPLER, 40, 1, 1, 0, 0);
    queue_packet(STYLE_DOPPLER, 64, 1, 1, 0, 0);

    // Profile and commit under later sweeps
    wait_records(1, 30000);
    core_cycles(200);
    check_readback("interlock first sweep", 1);
    write_staging(second);
    commit("interlock");
    check_profile(copy_result, "interlock profile under later sweeps");
    drain(30000);
    check_readback("interlock end", 1);

    // Packets that start late or end early meet the sweep's reads at other phases
    /* verilator unroll_disable */
    for (int hop = 0; hop < 6; hop++) begin
      queue_packet(STYLE_RANDOM, 2 + $urandom_range(40), 1, 0, $urandom_range(300), 0);
      queue_packet(STYLE_DOPPLER, 64, 1, 1, $urandom_range(900), 0);
    end
    drain(60000);
    core_cycles(100);
    check_readback("late packets", 0);

    next_packet_while_pending();
    starts_across_round();
    expected_records = 22;
  endtask

  // DR-6 profile read-back
  task automatic test_readback();
    dve_result   racing;
    longint      latency;
    int          overrun_before;
    int          copied;
    int          skipped;
    int          target;
    int          offsets [12];
    logic [31:0] status;
    longint      announced;
    longint      lead;
    int          high_bin;
    int          other_bin;
    int          error;
    program_config(random_config(4'b0101), "readback");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // Strong pairs 0 and 2 over most of the window give profile bins above 2^32
    queue_hop(28, STYLE_STRONG);
    wait_records(1, 12000);
    core_cycles(100);
    check_readback("first copy", 1);

    // SWEEP_DONE left set over a sweep end
    queue_hop(1, STYLE_STRONG);
    core_cycles(reading_cycles() - 400);
    check_profile(copy_result, "read across a sweep end");
    wait_records(2, 12000);
    core_cycles(100);
    check_readback("left set over a sweep", 1);

    // OVERRUN clear
    reg_write(ADDR_OVERRUN, 32'h1234);
    overrun_expected = 0;
    reg_expect(ADDR_OVERRUN, 0, 32'hFFFF, "OVERRUN after a write");

    release_copy();
    check_readback("released", 0);

    // Lead of SWEEP_DONE over the record end
    queue_hop(1, STYLE_STRONG);
    wait_csi_drained(2000);
    status = 0;
    while (!status[0] && records_seen < 3) begin
      reg_read(ADDR_STATUS, status);
    end
    announced = core_cycle;
    wait_records(3, 12000);
    lead = last_record_cycle - announced;
    note($sformatf("copy announced %0d cycles before the end of its record", lead));
    core_cycles(100);
    check_readback("copy after release", 1);

    // A PROFILE_LO read with ERROR leaves the PROFILE_HI latch alone
    high_bin  = (copy_result.peak_bin + 16) % 32;
    other_bin = (high_bin + 16) % 32;
    reg_read(ADDR_PROFILE + 12'(8 * high_bin), status);
    ahb_single(0, ADDR_PROFILE + 12'(8 * other_bin), '0, 3'd1, status, error);
    if (error != AHB_ERROR) begin
      fail("halfword PROFILE_LO read completed without ERROR");
    end
    reg_expect(ADDR_PROFILE + 12'(8 * other_bin + 4), copy_result.profile[copy_result.peak_bin & 31][39:32],
               32'hFF, "PROFILE_HI after a PROFILE_LO read with ERROR");
    if (copy_result.peak_power[39:32] == 0) begin
      fail("readback test profile too weak to check PROFILE_HI");
    end
    profile_byte_read();

    // PROFILE_LO reads back to back, the last one latching PROFILE_HI
    ahb_take();
    /* verilator unroll_disable */
    for (int bin = 0; bin < 6; bin++) begin
      ahb_add(0, ADDR_PROFILE + 12'(8 * ((high_bin + bin) % 32)), '0);
    end
    ahb_add(0, ADDR_PROFILE + 12'(8 * ((high_bin + 5) % 32) + 4), '0);
    ahb_run();
    ahb_lock = 0;
    /* verilator unroll_disable */
    for (int bin = 0; bin < 6; bin++) begin
      if (ahb_status[bin] != AHB_OKAY ||
          ahb_rdata[bin] != copy_result.profile[(high_bin + bin + 16) % 32][31:0]) begin
        fail($sformatf("back-to-back PROFILE_LO read %0d: status %0d data %h", bin, ahb_status[bin], ahb_rdata[bin]));
      end
    end
    if (ahb_rdata[6][7:0] != copy_result.profile[(high_bin + 21) % 32][39:32]) begin
      fail($sformatf("PROFILE_HI after back-to-back reads is %h", ahb_rdata[6]));
    end

    // W1C racing a skipped copy
    copied  = 0;
    skipped = 0;
    offsets = '{-84, -66, -56, -50, -46, -42, -38, -34, -30, -24, -14, 0};
    /* verilator unroll_disable */
    foreach (offsets[index]) begin
      if (!sweep_done_expected) begin
        queue_hop(1, STYLE_STRONG);
        wait_records(records_seen + 1, 12000);
        core_cycles(100);
        check_readback("before race", 0);
      end
      latency        = sweep_latency_last;
      overrun_before = overrun_expected;
      copy_uncertain = 1;
      target         = records_seen + 1;
      queue_hop(1, STYLE_STRONG);
      wait_csi_drained(2000);
      while (core_cycle < last_hop_cycle + latency - lead + offsets[index] - 8) begin
        @(negedge core_clk);
      end
      reg_write(ADDR_STATUS, 32'h1);
      wait_records(target, 12000);
      racing = completed[completed.size() - 1];
      core_cycles(100);
      resolve_copy(racing, overrun_before, $sformatf("race at offset %0d", offsets[index]));
      if (sweep_done_expected) begin
        copied++;
      end else begin
        skipped++;
      end
      check_readback("after race", 0);
    end
    drain(12000);
    if (copied == 0 || skipped == 0) begin
      fail($sformatf("W1C races: %0d copies and %0d skips, both outcomes needed", copied, skipped));
    end
    expected_records = records_checked;
    if (records_checked < 8) begin
      fail("readback test saw fewer than 8 records");
    end
  endtask

  // Register map, AHB rules and DR-7 commit races
  task automatic test_commit();
    logic [31:0] data;
    int          status;
    dve_config_t settings [2];
    dve_config_t held;
    real         offsets [13];

    // Reset values and read-only registers
    reg_expect(ADDR_STATUS, 0, 32'h7, "STATUS after reset");
    reg_expect(ADDR_IRQ_ENABLE, 0, 32'h1, "IRQ_ENABLE after reset");
    reg_expect(ADDR_OVERRUN, 0, 32'hFFFF, "OVERRUN after reset");
    check_staging("reset");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_PARAMS, 32'hF);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a write");
    reg_expect(ADDR_PARAMS, lanes, 32'hF, "PARAMS after a write");
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      logic [11:0] address;
      address = (index == 0) ? 12'h018 : (index == 1) ? 12'h01C : (index == 2) ? 12'h024 :
                (index == 3) ? 12'h03C : (index == 4) ? 12'h060 : (index == 5) ? 12'h0FC :
                (index == 6) ? 12'h200 : 12'hFFC;
      reg_write(address, $urandom());
      reg_expect(address, 0, '1, "unmapped address");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    reg_expect(ADDR_IRQ_ENABLE, 1, 32'h1, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 0, 32'h1, "IRQ_ENABLE");

    // Non-word sizes
    ahb_single(1, ADDR_GAINS, 32'h1234_5678, 3'd0, data, status);
    if (status != AHB_ERROR) begin
      fail("byte write completed without ERROR");
    end
    ahb_single(1, ADDR_GAINS, 32'h1234_5678, 3'd1, data, status);
    if (status != AHB_ERROR) begin
      fail("halfword write completed without ERROR");
    end
    ahb_single(0, ADDR_ID, '0, 3'd1, data, status);
    if (status != AHB_ERROR) begin
      fail("halfword read completed without ERROR");
    end
    check_staging("after ERROR writes");

    // Pipelined hazards and another slave's wait states
    ahb_take();
    ahb_add(1, ADDR_GAINS, 32'hA5A5_0F0F);
    ahb_add(0, ADDR_GAINS, '0);
    ahb_add(1, ADDR_MASK + 12'd4, 32'h0BAD_F00D);
    ahb_list.push_back('{write: 0, address: 12'h000, wdata: '0, size: 3'd2, other: 1, other_waits: 3});
    ahb_add(0, ADDR_MASK + 12'd4, '0);
    ahb_add(0, ADDR_ID, '0);
    ahb_run();
    ahb_lock = 0;
    if (ahb_rdata[1] != 32'hA5A5_0F0F || ahb_rdata[4] != 32'h0BAD_F00D || ahb_rdata[5] != ID_VALUE) begin
      fail($sformatf("pipelined reads returned %h %h %h", ahb_rdata[1], ahb_rdata[4], ahb_rdata[5]));
    end
    foreach (ahb_status[index]) begin
      if (ahb_status[index] != AHB_OKAY) begin
        fail($sformatf("pipelined transfer %0d completed with status %0d", index, ahb_status[index]));
      end
    end
    staging.alpha         = 16'h0F0F;
    staging.beta          = 16'hA5A5;
    staging.mask[63:32]   = 32'h0BAD_F00D;
    hready_mode = 1;
    check_staging("pipelined writes");

    // Staging alone never reaches the core
    settings[0] = random_config(4'b0011);
    settings[1] = random_config(4'b1100);
    program_config(settings[0], "commit");
    write_staging(settings[1]);
    queue_hop(2, STYLE_DOPPLER);
    drain(12000);

    // Commits around the sweep start
    offsets = '{-60.0, -12.0, -2.0, 1.0, 2.5, 4.0, 5.0, 6.0, 7.0, 8.0, 9.5, 12.0, 30.0};
    /* verilator unroll_disable */
    foreach (offsets[index]) begin
      held = settings[index % 2];
      program_config(held, "race set-up");
      write_staging(settings[(index + 1) % 2]);
      queue_packet(STYLE_DOPPLER, 63, 0, 0, 0, 0);
      wait_csi_drained(2000);
      if (offsets[index] < 0) begin
        reg_write(ADDR_COMMIT, 32'h1);
        log_config(staging);
        #(-offsets[index]);
        queue_packet(STYLE_DOPPLER, 1, 1, 1, 0, 0);
      end else begin
        queue_packet(STYLE_DOPPLER, 1, 1, 1, 0, 0);
        #(offsets[index]);
        reg_write(ADDR_COMMIT, 32'h1);
        log_config(staging);
      end
      drain(12000);
      wait_commit_idle("race");
    end
    hready_mode = 0;

    commits_before_hop_ends();
    single_streams();
    expected_records = 26;
  endtask

  // Core reset alone
  task automatic test_core_reset();
    dve_config_t settings [2];
    logic [31:0] data;
    int          status;
    settings[0] = random_config(4'b0101);
    settings[1] = random_config(4'b1010);
    program_config(settings[0], "core reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // Mid-sweep after one sweep-done event and its release
    queue_hop(2, STYLE_DOPPLER);
    wait_records(1, 12000);
    core_cycles(100);
    check_readback("before core reset", 0);
    release_copy();
    queue_hop(2, STYLE_DOPPLER);
    wait_csi_drained(6000);
    core_cycles(300 + $urandom_range(400));
    fork
      core_reset_pulse(RESET_MIN_NS * 3.0, 1);
      begin
        hclk_cycles(4);
        reg_expect(ADDR_STATUS, 32'h4, 32'h4, "CORE_RESET during core reset");
        ahb_single(0, ADDR_PROFILE, '0, 3'd2, data, status);
        if (status != AHB_ERROR) begin
          fail("PROFILE_LO read during core reset completed without ERROR");
        end else if (ahb_waits[0] > 2) begin
          fail($sformatf("PROFILE_LO read during core reset took %0d wait states", ahb_waits[0]));
        end
        // First hclk cycle after the release
        while (core_rst_n !== 1'b1) begin
          @(negedge hclk);
        end
        ahb_single(0, ADDR_PROFILE, '0, 3'd2, data, status);
        if (status == AHB_OKAY && data != 0) begin
          fail($sformatf("PROFILE_LO reads %h right after a core reset", data));
        end
      end
    join
    hclk_cycles(20);
    reg_expect(ADDR_STATUS, 0, 32'h7, "STATUS after core reset");
    hclk_cycles(40);
    if (irq !== 1'b0) begin
      fail("irq raised by a core reset");
    end
    check_profile(null, "profile after core reset");
    drain(12000);
    core_cycles(100);
    check_readback("first sweep after core reset", 1);
    release_copy();

    // Each phase of a commit
    /* verilator unroll_disable */
    for (int step = 0; step < 14; step++) begin
      write_staging(settings[step % 2]);
      wait_commit_idle("commit phase");
      fork
        begin
          reg_write(ADDR_COMMIT, 32'h1);
          log_config(staging);
        end
        begin
          @(negedge hclk);
          #(1.7 * step + 0.05 * $urandom_range(20));
          core_reset_pulse(RESET_MIN_NS, 0);
        end
      join
      wait_commit_idle("after a reset in a commit");
      if (step == 6 || step == 13) begin
        queue_hop(1, STYLE_DOPPLER);
        drain(12000);
        core_cycles(100);
        check_readback("sweep after a reset in a commit", 0);
        release_copy();
      end
    end

    // Each phase of a profile read
    queue_hop(1, STYLE_DOPPLER);
    drain(12000);
    core_cycles(100);
    /* verilator unroll_disable */
    for (int step = 0; step < 12; step++) begin
      logic [31:0] expected_low;
      expected_low = (copy_result == null) ? 0 : copy_result.profile[16][31:0];
      fork
        ahb_single(0, ADDR_PROFILE, '0, 3'd2, data, status);
        begin
          @(negedge hclk);
          #(2.3 * step + 0.05 * $urandom_range(20));
          core_reset_pulse(RESET_MIN_NS, 0);
        end
      join
      if (status == AHB_OKAY && data != expected_low) begin
        fail($sformatf("PROFILE_LO cut by a core reset returned %h with OKAY, held value %h", data, expected_low));
      end
      if (status != AHB_OKAY && status != AHB_ERROR) begin
        fail($sformatf("PROFILE_LO cut by a core reset ended with status %0d", status));
      end
      hclk_cycles(20);
    end
    check_profile(null, "profile after resets in reads");

    // Staging written, not committed
    write_staging(settings[0]);
    if (staging.mask == committed_setting().mask) begin
      fail("staging set equals the committed one");
    end
    core_reset_pulse(RESET_MIN_NS * 2.0, 0);
    hclk_cycles(20);
    require_setting(committed_setting());
    queue_hop(1, STYLE_DOPPLER);
    drain(12000);
    core_cycles(100);
    check_readback("staging not committed", 1);
    release_copy();

    late_core_resets();
    scan_core_reset();
    queue_hop(1, STYLE_DOPPLER);
    drain(12000);
    core_cycles(100);
    check_readback("after scan-mode core resets", 1);
    expected_records = records_checked;
    if (records_checked < 6) begin
      fail("core reset test saw fewer than 6 records");
    end
  endtask

  // Address phase in the first hclk cycle after hresetn rises
  task automatic first_cycle_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                                    output int status);
    @(negedge hclk);
    #0.2;
    ahb_take();
    hresetn = 1'b1;
    ahb_add(write, address, wdata);
    ahb_start_now = 1;
    ahb_run();
    rdata    = ahb_rdata[0];
    status   = ahb_status[0];
    ahb_lock = 0;
    if (status != AHB_OKAY) begin
      fail($sformatf("access to %h in the first cycle after hresetn ended with status %0d", address, status));
    end
  endtask

  // hclk reset alone
  task automatic test_hclk_reset();
    dve_config_t settings;
    dve_result   racing;
    logic [31:0] data;
    int          status;
    int          low_edges;
    string       what;
    settings = random_config(4'b0011);
    program_config(settings, "hclk reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);

    // Mid-sweep
    queue_hop(2, STYLE_DOPPLER);
    wait_records(1, 12000);
    core_cycles(100);
    check_readback("before hclk reset", 1);
    queue_hop(1, STYLE_DOPPLER);
    wait_csi_drained(4000);
    core_cycles(500);
    copy_uncertain = 1;
    hclk_reset_pulse(RESET_MIN_NS);
    hclk_cycles(3);
    hready_mode = 1;
    reg_expect(ADDR_STATUS, 0, 32'h7, "STATUS after hclk reset");
    check_staging("after hclk reset");
    reg_expect(ADDR_OVERRUN, 0, 32'hFFFF, "OVERRUN after hclk reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    drain(12000);
    racing = completed[completed.size() - 1];
    core_cycles(100);
    reg_expect(ADDR_OVERRUN, 0, 32'hFFFF, "OVERRUN after a sweep over an hclk reset");
    reg_read(ADDR_STATUS, data);
    copy_uncertain = 0;
    if (data[0]) begin
      copy_held           = 1;
      copy_result         = racing;
      sweep_done_expected = 1;
      check_profile(racing, "sweep over an hclk reset");
      release_copy();
    end

    // Reset set in the core without a commit
    queue_hop(1, STYLE_DOPPLER);
    drain(12000);
    core_cycles(100);
    check_readback("reset set reached the core", 1);
    release_copy();

    // First-cycle accesses in both bus modes
    /* verilator unroll_disable */
    for (int mode = 0; mode < 2; mode++) begin
      hready_mode = mode;
      hresetn = 1'b0;
      #(RESET_MIN_NS);
      first_cycle_access(1, ADDR_IRQ_ENABLE, 32'h1, data, status);
      irq_enable_expected = 1;
      reg_expect(ADDR_IRQ_ENABLE, 1, 32'h1, "IRQ_ENABLE written in the first cycle");
      hresetn = 1'b0;
      #(RESET_MIN_NS);
      first_cycle_access(0, ADDR_ID, '0, data, status);
      if (data != ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after hresetn returned %h", data));
      end
      hresetn = 1'b0;
      #(RESET_MIN_NS);
      first_cycle_access(1, ADDR_GAINS, 32'h1357_2468, data, status);
      staging.alpha = 16'h2468;
      staging.beta  = 16'h1357;
      check_staging("GAINS written in the first cycle");
    end
    hready_mode = 1;

    // Each phase of a commit
    /* verilator unroll_disable */
    for (int step = 0; step < 10; step++) begin
      write_staging(random_config(4'b0110));
      wait_commit_idle("commit phase");
      fork
        begin
          ahb_single(1, ADDR_COMMIT, 32'h1, 3'd2, data, status);
          if (status == AHB_OKAY) begin
            log_config(staging);
          end
        end
        begin
          @(negedge hclk);
          #(1.9 * step + 0.05 * $urandom_range(20));
          hclk_reset_pulse(RESET_MIN_NS);
        end
      join
      hclk_cycles(4);
      wait_commit_idle("after an hclk reset in a commit");
      check_staging("after an hclk reset in a commit");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    queue_hop(1, STYLE_DOPPLER);
    drain(12000);
    core_cycles(100);
    check_readback("reset set after resets in commits", 1);

    // Each phase of a profile read
    /* verilator unroll_disable */
    for (int step = 0; step < 10; step++) begin
      fork
        ahb_single(0, ADDR_PROFILE + 12'h08, '0, 3'd2, data, status);
        begin
          @(negedge hclk);
          #(2.3 * step + 0.05 * $urandom_range(20));
          hclk_reset_pulse(RESET_MIN_NS);
        end
      join
      hclk_cycles(4);
      ahb_single(0, ADDR_PROFILE + 12'h08, '0, 3'd2, data, status);
      if (status != AHB_OKAY || data != copy_result.profile[17][31:0]) begin
        fail($sformatf("PROFILE_LO after an hclk reset in a read: status %0d data %h, expected %h",
                       status, data, copy_result.profile[17][31:0]));
      end
    end

    // Right after a core reset
    write_staging(random_config(4'b1001));
    commit("before the reset pair");
    wait_commit_idle("before the reset pair");
    core_reset_pulse(RESET_MIN_NS, 0);
    #(4.0 + 0.1 * $urandom_range(30));
    hclk_reset_pulse(RESET_MIN_NS);
    hclk_cycles(10);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    require_setting(reset_config());
    queue_hop(1, STYLE_DOPPLER);
    drain(12000);
    core_cycles(100);
    check_readback("core then hclk reset", 1);
    release_copy();
    hclk_reset_after_core_reset();

    // Address phase as another slave's data phase ends, first cycle after hresetn
    first_cycle_after_other(ADDR_IRQ_ENABLE, 32'h1);
    irq_enable_expected = 1;
    reg_expect(ADDR_IRQ_ENABLE, 1, 32'h1, "IRQ_ENABLE written after another slave's transfer");
    first_cycle_after_other(ADDR_GAINS, 32'h0F1E_2D3C);
    staging.alpha = 16'h2D3C;
    staging.beta  = 16'h0F1E;
    check_staging("GAINS written after another slave's transfer");
    scan_hclk_reset();

    // Bus master outside the reset
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        what = "hresetn fell in a read's wait state, the next transfer held";
      end else begin
        what = "transfers presented while hresetn was low";
      end
      master_across_hclk_reset(pass == 0, low_edges);
      if (low_edges != 0) begin
        fail($sformatf("hreadyout low or hresp ERROR after %0d hclk edges during hresetn low (%s)", low_edges, what));
      end
      check_staging({"after an hclk reset (", what, ")"});
      reg_expect(ADDR_IRQ_ENABLE, 0, 32'h1, {"IRQ_ENABLE after an hclk reset (", what, ")"});
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    queue_hop(1, STYLE_DOPPLER);
    drain(12000);
    core_cycles(100);
    check_readback("after hclk resets with the bus master running", 1);
    release_copy();

    // hresetn asserted again while an access taken after its rise is held
    /* verilator unroll_disable */
    for (int pass = 0; pass < 4; pass++) begin
      reassert_over_early_access(pass % 2, (pass < 2) ? 0.3 : 2.1, low_edges);
      if (low_edges != 0) begin
        fail($sformatf("hreadyout changed between hclk edges, or was not high and OKAY after the first edge, %0d times (hresetn fell %0.1f ns after edge %0d of the rise)",
                       low_edges, (pass < 2) ? 0.3 : 2.1, 1 + pass % 2));
      end
      check_staging("after an hclk reset over an access taken after the rise");
      reg_expect(ADDR_IRQ_ENABLE, 0, 32'h1, "IRQ_ENABLE after an hclk reset over an access taken after the rise");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    queue_hop(1, STYLE_DOPPLER);
    drain(12000);
    core_cycles(100);
    check_readback("after hclk resets over accesses taken after the rise", 1);
    release_copy();
    hready_mode = 0;
    expected_records = records_checked;
    if (records_checked < 5) begin
      fail("hclk reset test saw fewer than 5 records");
    end
  endtask

  // Bus master outside the hclk reset
  // One transfer in its data phase when hresetn falls, or none, and the address
  // phases after it presented back to back, as a master that is not reset does.
  // Counts the hclk edges during the reset after which hreadyout is low.
  task automatic master_across_hclk_reset(bit fall_in_read, output int low_edges);
    int  stage;
    int  waits;
    low_edges = 0;
    ahb_take();
    hready_mode = 0;
    if (!fall_in_read) begin
      hresetn = 1'b0;
      hclk_cycles(4);
    end

    // Read of ID and a GAINS write back to back, the write first in the reset
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = fall_in_read ? ADDR_ID : ADDR_GAINS;
    htrans = 2'b10;
    hwrite = !fall_in_read;
    hsize  = 3'd2;
    @(negedge hclk);
    if (ahb_seen_ready !== 1'b1) begin
      fail("hready low at the first address phase");
    end
    ahb_dut_phase = 1;
    hwdata        = fall_in_read ? 32'($urandom()) : 32'h1234_5678;
    haddr         = fall_in_read ? ADDR_GAINS : ADDR_ID;
    hwrite        = fall_in_read;
    if (fall_in_read) begin
      #0.5;
      hresetn = 1'b0;
    end

    // The reset lasts its minimum and 100 hclk cycles more
    stage = 0;
    waits = 0;
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 108; cycle++) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        low_edges++;
      end
      if (ahb_seen_ready === 1'b1 && stage < 2) begin
        stage++;
        hwdata = (fall_in_read && stage == 1) ? 32'h1234_5678 : 32'($urandom());
        if (stage == 2) begin
          ahb_dut_phase = 0;
        end
        drive_idle();
      end
    end
    #0.2;
    hresetn = 1'b1;
    while (stage < 2 && waits < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
      if (ahb_seen_ready === 1'b1) begin
        stage++;
        hwdata = (fall_in_read && stage == 1) ? 32'h1234_5678 : 32'($urandom());
        drive_idle();
      end
    end
    ahb_dut_phase = 0;
    drive_idle();
    ahb_lock = 0;
    hclk_cycles(4);
  endtask

  // hresetn asserted again while an access taken after its rise is held
  // A GAINS write is taken at the first edge after the rise and held with
  // hreadyout low. hresetn falls again fall_ns after that edge, or after the
  // second one. hreadyout must keep its value until the next edge, since the
  // master samples it there, and be high with OKAY after that edge. Counts the
  // faults seen.
  task automatic reassert_over_early_access(bit after_second, real fall_ns, output int faults);
    logic held;
    faults = 0;
    ahb_take();
    hready_mode = 0;
    hresetn     = 1'b0;
    #(RESET_MIN_NS);
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    hsel    = 1'b1;
    haddr   = ADDR_GAINS;
    htrans  = 2'b10;
    hwrite  = 1'b1;
    hsize   = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_dut_phase = 1;
    hwdata        = 32'h2468_ACE0;
    drive_idle();
    if (after_second) begin
      @(posedge hclk);
      #0.1;
    end
    held = hreadyout;
    if (held !== 1'b0) begin
      faults++;
    end
    #(fall_ns - 0.1);
    hresetn = 1'b0;
    #(HCLK_PERIOD - fall_ns - 0.05);
    if (hreadyout !== held) begin
      faults++;
    end
    @(posedge hclk);
    #0.1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      faults++;
    end
    ahb_dut_phase = 0;
    drive_idle();
    #(RESET_MIN_NS);
    @(posedge hclk);
    #0.2;
    hresetn  = 1'b1;
    ahb_lock = 0;
    hclk_cycles(4);
  endtask

  // Both resets at their minimum length
  task automatic test_both_resets();
    logic [31:0] data;
    int          status;
    /* verilator unroll_disable */
    for (int round = 0; round < 5; round++) begin
      program_config(random_config(4'b0001 << (round % 4)), "both resets");
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      queue_hop(1 + round, STYLE_DOPPLER);
      queue_hop(1, STYLE_DOPPLER);
      core_cycles(500 + $urandom_range(3000));
      fork
        ahb_single(0, ADDR_PROFILE + 12'h10, '0, 3'd2, data, status);
        begin
          #(0.01 * $urandom_range(2000));
          core_rst_n = 1'b0;
          hresetn    = 1'b0;
          csi_flush  = 1;
        end
      join
      copy_uncertain = 0;

      // First-cycle accesses
      core_cycles(2);
      queue_packet(STYLE_DOPPLER, 64, 1, 1, 0, 0);
      hready_mode = round % 2;
      #(RESET_MIN_NS);
      @(negedge hclk);
      core_rst_n = 1'b1;
      first_cycle_access(0, ADDR_ID, '0, data, status);
      if (data != ID_VALUE) begin
        fail($sformatf("ID read in the first cycle after both resets returned %h", data));
      end
      hclk_cycles(12);
      reg_expect(ADDR_STATUS, 0, 32'h7, "STATUS after both resets");
      reg_expect(ADDR_OVERRUN, 0, 32'hFFFF, "OVERRUN after both resets");
      reg_expect(ADDR_IRQ_ENABLE, 0, 32'h1, "IRQ_ENABLE after both resets");
      check_staging("after both resets");
      check_profile(null, "profile after both resets");
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      drain(12000);
      core_cycles(100);
      check_readback("after both resets", 1);
      release_copy();
    end
    core_released_first();
    expected_records = 7;
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Fix the setting of the next hop's sweep
  function automatic void require_setting(dve_config_t settings);
    required_setting = settings;
    required_armed   = 1;
  endfunction

  function automatic dve_config_t committed_setting();
    if (config_log.size() == 0) begin
      return reset_config();
    end
    return config_log[config_log.size() - 1].settings;
  endfunction

  // Scan mode: the core reset pin acts without the synchronizer
  task automatic scan_core_reset();
    @(negedge core_clk);
    scan_mode = 1'b1;
    core_cycles(4);
    if (csi_tready !== 1'b1) begin
      fail("csi_tready low before a core reset in scan mode");
    end

    // One cycle low
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (csi_tready !== 1'b0) begin
      fail("csi_tready high at the first edge of a core reset in scan mode");
    end
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (csi_tready !== 1'b1) begin
      fail("csi_tready low at the first edge after a core reset in scan mode");
    end

    // Minimum length
    core_cycles(4);
    core_rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (csi_tready !== 1'b1) begin
      fail("csi_tready low at the first edge after a 20 ns core reset in scan mode");
    end
    core_cycles(4);
    scan_mode = 1'b0;

    // Functional mode keeps csi_tready low for two cycles after the release
    core_cycles(4);
    core_rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 2; cycle++) begin
      @(negedge core_clk);
      if (csi_tready !== 1'b0) begin
        fail($sformatf("csi_tready high %0d cycles after a functional core reset", cycle + 1));
      end
    end
    hclk_cycles(20);
  endtask

  // Core reset while the lanes hold a stream: late in the reading, in the FFT tail, in the combiner
  task automatic late_core_resets();
    int offsets [3];
    int records_before;
    offsets = '{-40, 30, 70};
    /* verilator unroll_disable */
    foreach (offsets[index]) begin
      queue_hop(1, STYLE_DOPPLER);
      wait_csi_drained(6000);
      records_before = records_seen;
      while (core_cycle < last_hop_cycle + reading_cycles() + offsets[index]) begin
        @(negedge core_clk);
      end
      if (records_seen != records_before) begin
        fail("record out before the late core reset");
      end
      core_reset_pulse(RESET_MIN_NS, 0);
      hclk_cycles(20);
      queue_hop(2, STYLE_DOPPLER);
      drain(12000);
      if (records_seen != records_before + 1) begin
        fail($sformatf("%0d records after a late core reset, expected 1", records_seen - records_before));
      end
    end
    core_cycles(100);
    check_readback("after late core resets", 1);
    release_copy();
  endtask

  // Scan mode: the hclk reset pin acts without the synchronizer
  task automatic scan_hclk_reset();
    logic [31:0] data;
    int          status;
    @(negedge hclk);
    scan_mode = 1'b1;
    hresetn   = 1'b0;
    #(RESET_MIN_NS);
    first_cycle_access(1, ADDR_IRQ_ENABLE, 32'h1, data, status);
    irq_enable_expected = 1;
    if (ahb_waits[0] != 0) begin
      fail($sformatf("write in the first cycle after an hclk reset in scan mode took %0d wait states", ahb_waits[0]));
    end
    reg_expect(ADDR_IRQ_ENABLE, 1, 32'h1, "IRQ_ENABLE written in the first cycle in scan mode");
    hclk_cycles(4);
    scan_mode = 1'b0;
    hclk_cycles(4);
  endtask

  // Another slave's data phase ends at the first hclk edge after hresetn rises,
  // where the block takes a write
  task automatic first_cycle_after_other(logic [11:0] address, logic [31:0] wdata);
    int waits;
    ahb_take();
    hready_mode = 1;
    hresetn     = 1'b0;
    #(RESET_MIN_NS);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr  = 12'h000;
    @(negedge hclk);
    ahb_other_phase = 1;
    other_ready     = 1'b0;
    hsel            = 1'b1;
    haddr           = address;
    hwrite          = 1'b1;
    hsize           = 3'd2;
    @(negedge hclk);
    other_ready = 1'b1;
    #0.2;
    hresetn = 1'b1;
    @(negedge hclk);
    if (ahb_seen_ready !== 1'b1) begin
      fail("hready low at the first edge after hresetn rose");
    end
    ahb_other_phase = 0;
    ahb_dut_phase   = 1;
    hwdata          = wdata;
    drive_idle();
    waits = 0;
    @(negedge hclk);
    while (ahb_seen_ready !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      waits++;
      @(negedge hclk);
    end
    if (ahb_seen_ready !== 1'b1 || ahb_seen_resp !== 1'b0) begin
      fail($sformatf("write to %h after another slave's transfer across hresetn ended with hready %b hresp %b",
                     address, ahb_seen_ready, ahb_seen_resp));
    end
    ahb_dut_phase = 0;
    ahb_lock      = 0;
  endtask

  // Core reset, then an hclk reset a little later; the core still gets a set
  task automatic hclk_reset_after_core_reset();
    real gaps [5];
    gaps = '{0.5, 3.0, 8.0, 15.0, 40.0};
    /* verilator unroll_disable */
    foreach (gaps[index]) begin
      write_staging(random_config(4'b0110));
      commit("before a reset pair");
      wait_commit_idle("before a reset pair");
      core_reset_pulse(RESET_MIN_NS, 0);
      #(gaps[index]);
      hclk_reset_pulse(RESET_MIN_NS);
      hclk_cycles(10);
      require_setting(reset_config());
      queue_hop(1, STYLE_DOPPLER);
      drain(12000);
      core_cycles(100);
      check_readback($sformatf("hclk reset %0.1f ns after a core reset", gaps[index]), 1);
      release_copy();
    end
  endtask

  // Core released while hresetn is still low, and no commit afterwards
  task automatic core_released_first();
    real gaps [2];
    gaps = '{30.0, 200.0};
    /* verilator unroll_disable */
    foreach (gaps[index]) begin
      program_config(random_config(4'b0011), "before a reset pair");
      @(negedge hclk);
      core_rst_n = 1'b0;
      hresetn    = 1'b0;
      csi_flush  = 1;
      #(RESET_MIN_NS);
      core_rst_n = 1'b1;
      #(gaps[index]);
      hresetn = 1'b1;
      hclk_cycles(10);
      require_setting(reset_config());
      queue_hop(1, STYLE_DOPPLER);
      drain(12000);
      core_cycles(100);
      check_readback($sformatf("core released %0.0f ns before hresetn", gaps[index]), 1);
      release_copy();
    end
  endtask

  // res_tready low over several hop ends
  task automatic long_stall();
    int hops_before;
    int records_before;
    int beats_held;
    drain(20000);
    hops_before     = hop_ends;
    records_before  = records_seen;
    res_stall_until = core_cycle + 64'd1000000000;
    /* verilator unroll_disable */
    for (int hop = 0; hop < 4; hop++) begin
      queue_hop(1, STYLE_DOPPLER);
    end
    core_cycles(reading_cycles() * 2);
    beats_held = beats_accepted;
    core_cycles(reading_cycles());

    // One sweep waits for its record and one is pending, so ingest stops
    if (res_tvalid !== 1'b1) begin
      fail("no record beat waiting during a long stall");
    end
    if (records_seen != records_before) begin
      fail("record accepted while res_tready was low");
    end
    if (hop_ends - hops_before != 2) begin
      fail($sformatf("%0d hop ends accepted during a long stall, expected 2", hop_ends - hops_before));
    end
    if (beats_accepted != beats_held) begin
      fail($sformatf("%0d beats accepted while a sweep was pending behind a stalled record", beats_accepted - beats_held));
    end
    res_stall_until = core_cycle;
    drain(20000);
    if (records_seen - records_before != 4) begin
      fail($sformatf("%0d records after a long stall, expected 4", records_seen - records_before));
    end
  endtask

  // One-beat hop ends landing around the last read request of the running
  // sweep. A group-0 beat held by the interlock is taken a fixed lead after
  // the sweep's first read, which places the last read.
  task automatic hop_end_at_finish();
    longint last_read;
    int     lead;
    int     landed;
    int     records_before;
    lead = ((4 + lanes - 1) / lanes) * 32 + 3;
    drain(20000);
    records_before = records_seen;
    queue_hop(1, STYLE_DOPPLER);
    queue_packet(STYLE_DOPPLER, 1, 1, 0, 0, 0);
    wait_csi_drained(6000);
    last_read = last_accept_cycle - lead + reading_cycles();
    /* verilator unroll_disable */
    for (int offset = -8; offset <= 8; offset++) begin
      while (core_cycle < last_read + offset - 40) begin
        @(negedge core_clk);
      end
      #0.1;
      queue_packet(STYLE_DOPPLER, 1, 1, 1, int'(last_read + offset - core_cycle - 2), 0);
      queue_packet(STYLE_DOPPLER, 1, 1, 0, 0, 0);
      wait_csi_drained(12000);
      landed = int'(last_hop_cycle - last_read);
      if (landed != offset) begin
        fail($sformatf("hop end landed %0d cycles from the last read, planned %0d", landed, offset));
      end
      last_read = last_accept_cycle - lead + reading_cycles();
    end
    drain(20000);
    if (records_seen - records_before != 18) begin
      fail($sformatf("%0d records from hop ends at the sweep end, expected 18", records_seen - records_before));
    end
  endtask

  // Early tlast in the oldest slot during a sweep, with the next packet's
  // first beat four cycles later on the same bank
  task automatic early_last_in_sweep();
    int delays [3];
    int first;
    int starts;
    delays = '{0, 200, 2500};
    drain(20000);
    /* verilator unroll_disable */
    for (int packet = 0; packet < 32; packet++) begin
      queue_packet(STYLE_DOPPLER, 64, 1, packet == 31, 0, 0);
    end
    wait_csi_drained(20000);
    first = completed.size();
    /* verilator unroll_disable */
    foreach (delays[index]) begin
      queue_packet(STYLE_DOPPLER, 1, 1, 0, delays[index], 0);
      queue_packet(STYLE_DOPPLER, 64, 1, 1, 0, 0);
      wait_csi_drained(12000);
      starts = packet_start_cycles.size();
      if (packet_start_cycles[starts - 1] - packet_start_cycles[starts - 2] != 4) begin
        fail($sformatf("next packet started %0d cycles after the one-beat packet",
                       packet_start_cycles[starts - 1] - packet_start_cycles[starts - 2]));
      end
    end
    drain(12000);
    /* verilator unroll_disable */
    for (int index = 0; index <= 3; index++) begin
      if (completed.size() <= first + index) begin
        fail("early tlast: record missing");
      end else if (completed[first + index].valid_count != 32 - index) begin
        fail($sformatf("early tlast: sweep %0d expects %0d valid slots, planned %0d",
                       index, completed[first + index].valid_count, 32 - index));
      end
    end
  endtask

  // Peak fraction kinds on consecutive sweeps: P (u > v), N (u < v), E (u = v)
  // and F (flat), with every pair of kinds in a row
  task automatic fraction_sequence();
    string           plan;
    dve_config_t     settings [17];
    logic [255:0]    positive;
    logic [255:0]    negative;
    logic [255:0]    even;
    logic [255:0]    even_half;
    logic [127:0]    quotients;
    dve_lane         lane;
    dve_result       result;
    dve_result       previous;
    longint unsigned rise;
    longint unsigned fall;
    int              peak;
    int              first;
    int              count [4];
    int              kind;
    byte             seen;
    int              seen_before;
    plan = "PPNPEPFNNENFEEFFP";

    // Pairs 0 and 3 carry a tone between bins 0 and 1, pairs 1 and 2 a constant
    lane      = new();
    positive  = '0;
    negative  = '0;
    even      = '0;
    even_half = '0;
    /* verilator unroll_disable */
    for (int group = 0; group < 64; group++) begin
      positive[4 * group]     = 1'b1;
      negative[4 * group + 3] = 1'b1;
      quotients = beat_quotients(csi_beat(STYLE_TONE, 0, group, tone_bins));
      /* verilator unroll_disable */
      for (int pair = 1; pair < 3; pair++) begin
        /* verilator unroll_disable */
        for (int n = 0; n < 32; n++) begin
          lane.re[n] = int'($signed(quotients[32 * pair +: 16]));
          lane.im[n] = int'($signed(quotients[32 * pair + 16 +: 16]));
        end
        lane.run();
        // Rounding in the FFT can tilt a constant, so keep the level ones
        if (lane.power[1] == lane.power[31] && lane.power[0] > lane.power[1]) begin
          even[4 * group + pair]      = 1'b1;
          even_half[4 * group + pair] = group[0];
        end
      end
    end
    if (even_half == '0) begin
      fail("fraction sequence: no constant stream with a level spectrum");
    end

    count = '{0, 0, 0, 0};
    /* verilator unroll_disable */
    for (int index = 0; index < 17; index++) begin
      settings[index] = random_config(0);
      case (plan[index])
        "P":     settings[index].mask = count[0][0] ? (positive | even) : positive;
        "N":     settings[index].mask = count[1][0] ? (negative | even) : negative;
        "E":     settings[index].mask = count[2][0] ? even_half : even;
        default: settings[index].mask = '0;
      endcase
      kind = (plan[index] == "P") ? 0 : (plan[index] == "N") ? 1 : (plan[index] == "E") ? 2 : 3;
      count[kind]++;
    end

    // A full window of tone packets, then one-packet hops at full rate. Each
    // set is committed once the previous sweep has surely started.
    drain(20000);
    first = completed.size();
    seen_before = records_seen;
    program_config(settings[0], "fraction sequence");
    /* verilator unroll_disable */
    for (int packet = 0; packet < 32; packet++) begin
      queue_packet(STYLE_TONE, 64, 1, packet == 31, 0, 0);
    end
    wait_csi_drained(20000);
    core_cycles(START_MARGIN + 30);
    program_config(settings[1], "fraction sequence");
    queue_packet(STYLE_TONE, 64, 1, 1, 0, 0);
    /* verilator unroll_disable */
    for (int index = 1; index < 16; index++) begin
      wait_records(seen_before + index, 12000);
      core_cycles(START_MARGIN + 30);
      program_config(settings[index + 1], "fraction sequence");
      queue_packet(STYLE_TONE, 64, 1, 1, 0, 0);
    end
    drain(20000);

    // Each sweep must be of its planned kind
    previous = null;
    /* verilator unroll_disable */
    for (int index = 0; index < 17; index++) begin
      if (completed.size() <= first + index) begin
        fail("fraction sequence: record missing");
        break;
      end
      result = completed[first + index];
      peak   = result.peak_bin & 31;
      rise   = result.profile[peak] - result.profile[(peak + 31) % 32];
      fall   = result.profile[peak] - result.profile[(peak + 1) % 32];
      seen   = (rise + fall == 0) ? "F" : (result.fraction > 0) ? "P" : (result.fraction < 0) ? "N" : "E";
      if (seen != plan[index]) begin
        fail($sformatf("fraction sequence: sweep %0d is of kind %c (fraction %0d), planned %c",
                       index, seen, result.fraction, plan[index]));
      end
      if (previous != null && (seen == "P" || seen == "N") && result.fraction == previous.fraction) begin
        fail($sformatf("fraction sequence: sweep %0d repeats fraction %0d", index, result.fraction));
      end
      previous = result;
    end
  endtask

  // Packets offered four cycles after a hop end, one-beat hop ends among them
  task automatic next_packet_while_pending();
    int hops_before;
    int records_before;
    drain(20000);
    hops_before    = hop_ends;
    records_before = records_seen;
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      queue_packet(STYLE_DOPPLER, 64, 1, 1, 0, 0);
      queue_packet(STYLE_DOPPLER, 1, 1, 1, 3 * (1 - round), 0);
      queue_packet(STYLE_DOPPLER, 1, 1, 1, 3 * (1 - round), 0);
      queue_packet(STYLE_DOPPLER, 64, 1, 1, 3 * (1 - round), 0);
    end
    drain(40000);
    if (hop_ends - hops_before != 8 || records_seen - records_before != 8) begin
      fail($sformatf("%0d hop ends and %0d records for 8 hops offered behind pending sweeps",
                     hop_ends - hops_before, records_seen - records_before));
    end
  endtask

  // Short packets starting at every offset within a round of a sweep
  task automatic starts_across_round();
    int          first;
    logic [31:0] phases;
    drain(20000);
    queue_hop(1, STYLE_DOPPLER);
    wait_csi_drained(2000);
    first = packet_start_cycles.size();
    /* verilator unroll_disable */
    for (int packet = 0; packet < 33; packet++) begin
      queue_packet(STYLE_RANDOM, 2, 1, 0, (packet == 0) ? 0 : 28, 0);
    end
    queue_hop(1, STYLE_DOPPLER);
    wait_csi_drained(12000);
    phases = '0;
    /* verilator unroll_disable */
    for (int packet = 0; packet < 33; packet++) begin
      phases[packet_start_cycles[first + packet] % 32] = 1'b1;
    end
    if (phases != '1) begin
      fail($sformatf("short packets started at offsets %h of a round, not all 32", phases));
    end

    // Refill the window
    queue_hop(32, STYLE_DOPPLER);
    drain(40000);
  endtask

  // One-packet hops at full rate, each committed just before its hop end
  task automatic commits_before_hop_ends();
    dve_config_t sets [4];
    int          first;
    int          hops;
    int          exact;
    /* verilator unroll_disable */
    for (int index = 0; index < 4; index++) begin
      sets[index] = random_config(4'b0001 << index);
    end
    drain(12000);
    core_cycles(100);
    check_readback("before full-rate hops", 0);
    release_copy();
    program_config(sets[0], "full-rate hops");
    first = records_seen;
    queue_hop(1, STYLE_DOPPLER);
    exact = 0;
    /* verilator unroll_disable */
    for (int hop = 1; hop <= 6; hop++) begin
      write_staging(sets[hop % 4]);
      queue_hop(1, STYLE_DOPPLER);
      while (!(csi_packets.size() == 1 && csi_group >= 61)) begin
        @(negedge core_clk);
      end
      hops = hop_ends;
      reg_write(ADDR_COMMIT, 32'h1);
      log_config(staging);
      wait_commit_idle("full-rate hops");
      // COMMIT_BUSY read as 0 before the hop end, so the sweep takes this set
      if (hop_ends == hops) begin
        require_setting(staging);
        exact++;
      end
      wait_records(first + hop, 12000);
      check_readback("full-rate hop", 1);
      release_copy();
    end
    drain(12000);
    core_cycles(100);
    check_readback("last full-rate hop", 1);
    release_copy();
    if (exact < 4) begin
      fail($sformatf("only %0d of 6 commits completed before their hop end", exact));
    end
  endtask

  // Single streams in early and late rounds, with the profile read back
  task automatic single_streams();
    int          streams [5];
    dve_config_t settings;
    streams = '{1, 254, 2, 255, 0};
    /* verilator unroll_disable */
    foreach (streams[index]) begin
      settings                  = random_config(0);
      settings.mask             = '0;
      settings.mask[streams[index]] = 1'b1;
      if (index == 4) begin
        settings.mask[253] = 1'b1;
      end
      program_config(settings, "single stream");
      queue_hop(1, STYLE_DOPPLER);
      drain(12000);
      core_cycles(100);
      check_readback($sformatf("single stream %0d", streams[index]), 1);
      release_copy();
    end
  endtask

  // A non-word PROFILE_LO read starts no profile read
  task automatic profile_byte_read();
    int          first_bin;
    int          byte_bin;
    int          next_bin;
    int          gap;
    int          next;
    bit          with_high;
    logic [39:0] value [32];
    ahb_request_t spacer;
    /* verilator unroll_disable */
    for (int bin = 0; bin < 32; bin++) begin
      value[bin] = copy_result.profile[(bin + 16) % 32];
    end
    first_bin = (copy_result.peak_bin + 16) % 32;
    byte_bin  = -1;
    next_bin  = -1;
    /* verilator unroll_disable */
    for (int bin = 0; bin < 32; bin++) begin
      if (byte_bin < 0 && value[bin][39:32] != value[first_bin][39:32] && value[bin][31:0] != value[first_bin][31:0]) begin
        byte_bin = bin;
      end
    end
    if (byte_bin < 0) begin
      fail("profile byte read: no bin with other high bits");
      return;
    end
    /* verilator unroll_disable */
    for (int bin = 0; bin < 32; bin++) begin
      if (next_bin < 0 && bin != first_bin && value[bin][31:0] != value[byte_bin][31:0] &&
          value[bin][39:32] != value[byte_bin][39:32]) begin
        next_bin = bin;
      end
    end
    if (next_bin < 0) begin
      next_bin = first_bin;
    end

    // With and without a PROFILE_HI read after the ERROR, and with other
    // slaves' transfers in between
    spacer = '{write: 0, address: 12'h000, wdata: '0, size: 3'd2, other: 1, other_waits: 1};
    /* verilator unroll_disable */
    for (int variant = 0; variant < 8; variant++) begin
      with_high = variant[0];
      gap       = variant >> 1;
      ahb_take();
      ahb_add(0, ADDR_PROFILE + 12'(8 * first_bin), '0);
      ahb_add(0, ADDR_PROFILE + 12'(8 * byte_bin), '0);
      ahb_list[1].size = 3'd0;
      if (with_high) begin
        ahb_add(0, ADDR_PROFILE + 12'(8 * byte_bin + 4), '0);
      end
      /* verilator unroll_disable */
      for (int index = 0; index < gap; index++) begin
        ahb_list.push_back(spacer);
      end
      ahb_add(0, ADDR_PROFILE + 12'(8 * next_bin), '0);
      ahb_add(0, ADDR_PROFILE + 12'(8 * next_bin + 4), '0);
      ahb_run();
      ahb_lock = 0;
      next = 2 + with_high + gap;
      if (ahb_status[0] != AHB_OKAY || ahb_rdata[0] != value[first_bin][31:0]) begin
        fail($sformatf("profile byte read %0d: PROFILE_LO%0d status %0d data %h", variant, first_bin, ahb_status[0], ahb_rdata[0]));
      end
      if (ahb_status[1] != AHB_ERROR) begin
        fail($sformatf("profile byte read %0d: byte read of PROFILE_LO%0d ended with status %0d", variant, byte_bin, ahb_status[1]));
      end
      if (with_high && (ahb_status[2] != AHB_OKAY || ahb_rdata[2] != {24'd0, value[first_bin][39:32]})) begin
        fail($sformatf("profile byte read %0d: PROFILE_HI reads %h, expected %h from bin %0d",
                       variant, ahb_rdata[2], value[first_bin][39:32], first_bin));
      end
      if (ahb_status[next] != AHB_OKAY || ahb_rdata[next] != value[next_bin][31:0]) begin
        fail($sformatf("profile byte read %0d: PROFILE_LO%0d status %0d data %h, expected %h",
                       variant, next_bin, ahb_status[next], ahb_rdata[next], value[next_bin][31:0]));
      end
      if (ahb_status[next + 1] != AHB_OKAY || ahb_rdata[next + 1] != {24'd0, value[next_bin][39:32]}) begin
        fail($sformatf("profile byte read %0d: PROFILE_HI reads %h after PROFILE_LO%0d, expected %h",
                       variant, ahb_rdata[next + 1], next_bin, value[next_bin][39:32]));
      end
    end
  endtask

  // ==========================================================================
  // Checks inside the RTL hierarchy
  // ==========================================================================

  // These name RTL signals, which a netlist does not keep, so only the RTL
  // build defines BENCH_HIERARCHY_CHECKS
`ifdef BENCH_HIERARCHY_CHECKS

  localparam logic [2:0] PEAK_SPREAD = 3'd3;
  localparam logic [2:0] PEAK_DIVIDE = 3'd4;

  // At two lanes the reads take one bank per cycle and move on by one or two
  // banks, so a queued word waits at most one cycle. Words are completed two
  // cycles apart, which leaves entry 1 of the write queue empty.
  write_entry_check : assert property (
    @(posedge core_clk) disable iff (!dut.u_history.rst_n || lanes != 2)
    !dut.u_history.entry_valid[1]
  ) else fail("history write queue used its second entry at two lanes");

  // Both neighbour differences change only in NEIGHBOURS, so the sign taken
  // in SPREAD still holds in every DIVIDE cycle
  divide_sign_check : assert property (
    @(posedge dut.u_peak.clk) disable iff (!dut.u_peak.rst_n)
    dut.u_peak.state_q == PEAK_DIVIDE |->
      ($past(dut.u_peak.state_q) == PEAK_SPREAD || $past(dut.u_peak.state_q) == PEAK_DIVIDE) &&
      dut.u_peak.rise_wins_q == !dut.u_peak.rise_minus_fall[40]
  ) else fail("peak tracker interpolation sign changed during DIVIDE");

`endif

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    int model_failures;
    expected_records = 1;
    #0.1;
    void'($urandom(seed));
    doppler_a = 2.0 + ($urandom_range(60) / 10.0);
    doppler_b = 5.0 + ($urandom_range(70) / 10.0);
    tone_bins = 0.2 + (seed % 21) / 100.0;
    model_failures = dve_self_check::run(500);
    if (model_failures != 0) begin
      fail($sformatf("reference model self-check: %0d failures", model_failures));
    end
    start_up();
    note($sformatf("test %s, seed %0d, core period %0.4f ns, %0d lanes", test_name, seed, core_period, lanes));

    case (test_name)
      "workload":    test_workload();
      "backpressure": test_backpressure();
      "malformed":   test_malformed();
      "interlock":   test_interlock();
      "readback":    test_readback();
      "commit":      test_commit();
      "core_reset":  test_core_reset();
      "hclk_reset":  test_hclk_reset();
      "both_resets": test_both_resets();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(50);
    if (pending_windows.size() != 0) begin
      fail($sformatf("%0d hop ends without a record at the end", pending_windows.size()));
    end
    if (records_checked < expected_records) begin
      fail($sformatf("%0d records checked, expected at least %0d", records_checked, expected_records));
    end
    note($sformatf("%0d beats, %0d hop ends, %0d records checked, %0d failures",
                   beats_accepted, hop_ends, records_checked, failures));
    if (failures != 0) begin
      $error("%0d checks failed", failures);
      $display("BENCH FAIL %0d checks failed", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
