// ============================================================================
// genzano_dve.sv   CSI-ratio Doppler velocity estimator top level
// ============================================================================

module genzano_dve #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [127:0] csi_tdata,
  input  logic         csi_tvalid,
  input  logic         csi_tlast,
  input  logic         csi_tuser,
  output logic         csi_tready,

  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq
);

  localparam int TAG_W = 16;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic hclk_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .scan_mode (scan_mode),
    .rst_out_n (hclk_rst_sync_n)
  );


  // Reset state of each domain as seen in the other
  logic core_running;
  logic hclk_running;

  bit_sync u_core_running_sync (
    .clk      (hclk),
    .data_in  (core_rst_sync_n),
    .data_out (core_running)
  );

  bit_sync u_hclk_running_sync (
    .clk      (core_clk),
    .data_in  (hclk_rst_sync_n),
    .data_out (hclk_running)
  );

  // --------------------------------------------------------------------------
  // Ingest and ratio
  // --------------------------------------------------------------------------

  logic [6:0]   group_limit;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [5:0]   beat_group;
  logic [4:0]   beat_slot;
  logic         hop_end;
  logic [4:0]   window_oldest;
  logic [31:0]  window_valid;
  logic         ingest_busy;

  csi_ingest u_ingest (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .csi_tdata     (csi_tdata),
    .csi_tvalid    (csi_tvalid),
    .csi_tlast     (csi_tlast),
    .csi_tuser     (csi_tuser),
    .csi_tready    (csi_tready),
    .group_limit   (group_limit),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_group    (beat_group),
    .beat_slot     (beat_slot),
    .hop_end       (hop_end),
    .window_oldest (window_oldest),
    .window_valid  (window_valid),
    .ingest_busy   (ingest_busy)
  );

  logic        quot_valid;
  logic [1:0]  quot_pair;
  logic [5:0]  quot_group;
  logic [4:0]  quot_slot;
  logic [15:0] quot_i;
  logic [15:0] quot_q;
  logic        ratio_busy;

  ratio_unit u_ratio (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_group (beat_group),
    .beat_slot  (beat_slot),
    .quot_valid (quot_valid),
    .quot_pair  (quot_pair),
    .quot_group (quot_group),
    .quot_slot  (quot_slot),
    .quot_i     (quot_i),
    .quot_q     (quot_q),
    .ratio_busy (ratio_busy)
  );

  // --------------------------------------------------------------------------
  // History buffer and sweep control
  // --------------------------------------------------------------------------

  // The read scheduler, the read side of the history buffer and the lane
  // input registers share one gate, open from a hop end until its sweep has
  // finished and while any read is still in flight
  logic read_clk;
  logic read_clock_enable;
  logic read_active;
  logic read_busy;

  assign read_clock_enable = read_active | read_busy | ~core_rst_sync_n;

  clock_gate u_read_clock_gate (
    .clk         (core_clk),
    .enable      (read_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  logic                  write_busy;
  logic                  first_word_write;
  logic [5:0]            first_word_group;
  logic [4:0]            first_word_slot;
  logic                  rd_valid;
  logic [4:0]            rd_slot;
  logic [8:0]            rd_first_stream;
  logic [TAG_W-1:0]      rd_tag;
  logic                  rd_data_valid;
  logic [LANES*16-1:0]   rd_data_i;
  logic [LANES*16-1:0]   rd_data_q;
  logic [TAG_W-1:0]      rd_tag_out;

  history_buffer #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_history (
    .clk              (core_clk),
    .read_clk         (read_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .quot_valid       (quot_valid),
    .quot_pair        (quot_pair),
    .quot_group       (quot_group),
    .quot_slot        (quot_slot),
    .quot_i           (quot_i),
    .quot_q           (quot_q),
    .write_busy       (write_busy),
    .first_word_write (first_word_write),
    .first_word_group (first_word_group),
    .first_word_slot  (first_word_slot),
    .rd_valid         (rd_valid),
    .rd_slot          (rd_slot),
    .rd_first_stream  (rd_first_stream),
    .rd_tag           (rd_tag),
    .rd_data_valid    (rd_data_valid),
    .rd_data_i        (rd_data_i),
    .rd_data_q        (rd_data_q),
    .rd_tag_out       (rd_tag_out),
    .read_busy        (read_busy)
  );

  logic                  write_path_busy;
  logic                  record_done;
  logic                  config_loaded;
  logic                  sweep_start;
  logic                  sweep_busy;
  logic [15:0]           sweep_number;
  logic [5:0]            sweep_valid_slots;
  logic                  lane_valid;
  logic [4:0]            lane_index;
  logic [8:0]            lane_first_stream;
  logic [LANES-1:0]      lane_active;
  logic [LANES*16-1:0]   lane_i;
  logic [LANES*16-1:0]   lane_q;
  logic                  lane_last_round;
  logic                  reading;

  assign write_path_busy = ingest_busy | ratio_busy | write_busy;

  sweep_ctrl #(
    .LANES (LANES),
    .TAG_W (TAG_W)
  ) u_sweep (
    .clk               (core_clk),
    .read_clk          (read_clk),
    .rst_n             (core_rst_sync_n),
    .hop_end           (hop_end),
    .window_oldest     (window_oldest),
    .window_valid      (window_valid),
    .write_path_busy   (write_path_busy),
    .record_done       (record_done),
    .config_loaded     (config_loaded),
    .group_limit       (group_limit),
    .sweep_start       (sweep_start),
    .sweep_busy        (sweep_busy),
    .sweep_number      (sweep_number),
    .sweep_valid_slots (sweep_valid_slots),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_first_stream   (rd_first_stream),
    .rd_tag            (rd_tag),
    .rd_data_valid     (rd_data_valid),
    .rd_data_i         (rd_data_i),
    .rd_data_q         (rd_data_q),
    .rd_tag_out        (rd_tag_out),
    .lane_valid        (lane_valid),
    .lane_index        (lane_index),
    .lane_first_stream (lane_first_stream),
    .lane_active       (lane_active),
    .lane_i            (lane_i),
    .lane_q            (lane_q),
    .lane_last_round   (lane_last_round),
    .reading           (reading),
    .read_active       (read_active)
  );

  // --------------------------------------------------------------------------
  // Sweep datapath clock
  // --------------------------------------------------------------------------

  // The gate stays open in reset so the lanes' synchronous resets take effect
  logic sweep_clk;
  logic sweep_clk_enable;

  assign sweep_clk_enable = sweep_busy | sweep_start | ~core_rst_sync_n;

  clock_gate u_sweep_clock_gate (
    .clk         (core_clk),
    .enable      (sweep_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  // --------------------------------------------------------------------------
  // Doppler lanes
  // --------------------------------------------------------------------------

  localparam int LANE_TAG_W = 11;

  logic [LANES-1:0]       bin_valid;
  logic [4:0]             bin_index   [LANES];
  logic [LANES*32-1:0]    bin_power;
  logic [LANE_TAG_W-1:0]  bin_tag     [LANES];
  logic [LANES-1:0]       bin_active;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    doppler_lane #(
      .TAG_W (LANE_TAG_W)
    ) u_lane (
      .clk       (sweep_clk),
      .rst_n     (core_rst_sync_n),
      .in_valid  (lane_valid),
      .in_index  (lane_index),
      .in_i      (lane_i[lane*16 +: 16]),
      .in_q      (lane_q[lane*16 +: 16]),
      .in_tag    ({lane_last_round, lane_active[lane], lane_first_stream}),
      .out_valid (bin_valid[lane]),
      .out_bin   (bin_index[lane]),
      .out_power (bin_power[lane*32 +: 32]),
      .out_tag   (bin_tag[lane])
    );

    assign bin_active[lane] = bin_tag[lane][9];
  end

  // --------------------------------------------------------------------------
  // Combiner, peak search and tracker, result stream
  // --------------------------------------------------------------------------

  logic [15:0]   active_alpha;
  logic [15:0]   active_beta;
  logic [255:0]  active_mask;
  logic          profile_done;
  logic [1279:0] profile;

  // The lanes run in lockstep, so lane 0 frames the bins of every lane
  combiner #(
    .LANES (LANES)
  ) u_combiner (
    .clk               (sweep_clk),
    .rst_n             (core_rst_sync_n),
    .sweep_start       (sweep_start),
    .lane_valid        (bin_valid[0]),
    .lane_bin          (bin_index[0]),
    .lane_power        (bin_power),
    .lane_first_stream (bin_tag[0][8:0]),
    .lane_active       (bin_active),
    .lane_last_round   (bin_tag[0][10]),
    .stream_mask       (active_mask),
    .profile_done      (profile_done),
    .profile           (profile)
  );

  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_last;
  logic        rec_ready;

  peak_tracker u_peak (
    .clk               (sweep_clk),
    .rst_n             (core_rst_sync_n),
    .profile_done      (profile_done),
    .profile           (profile),
    .alpha             (active_alpha),
    .beta              (active_beta),
    .sweep_number      (sweep_number),
    .sweep_valid_slots (sweep_valid_slots),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_last          (rec_last),
    .rec_ready         (rec_ready)
  );

  result_stream u_result (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .record_clock_enable (sweep_clk_enable),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_last            (rec_last),
    .rec_ready           (rec_ready),
    .res_tdata           (res_tdata),
    .res_tvalid          (res_tvalid),
    .res_tlast           (res_tlast),
    .res_tready          (res_tready),
    .record_done         (record_done)
  );

  // --------------------------------------------------------------------------
  // Registers and crossings
  // --------------------------------------------------------------------------

  logic [15:0]  staging_alpha;
  logic [15:0]  staging_beta;
  logic [255:0] staging_mask;
  logic         commit;
  logic         commit_busy;
  logic         sweep_done_event;
  logic         overrun_event;
  logic         release_event;
  logic         profile_read_start;
  logic [4:0]   profile_read_bin;
  logic         profile_read_done;
  logic         profile_read_error;
  logic [39:0]  profile_read_data;

  ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk             (hclk),
    .rst_n            (hclk_rst_sync_n),
    .rst_pin_n        (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .core_running     (core_running),
    .staging_alpha    (staging_alpha),
    .staging_beta     (staging_beta),
    .staging_mask     (staging_mask),
    .commit           (commit),
    .commit_busy      (commit_busy),
    .sweep_done_event (sweep_done_event),
    .overrun_event    (overrun_event),
    .release_event    (release_event),
    .profile_start    (profile_read_start),
    .profile_bin      (profile_read_bin),
    .profile_done     (profile_read_done),
    .profile_error    (profile_read_error),
    .profile_data     (profile_read_data)
  );

  config_sync u_config_sync (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_sync_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .staging_alpha (staging_alpha),
    .staging_beta  (staging_beta),
    .staging_mask  (staging_mask),
    .commit        (commit),
    .commit_busy   (commit_busy),
    .sweep_start   (sweep_start),
    .config_loaded (config_loaded),
    .active_alpha  (active_alpha),
    .active_beta   (active_beta),
    .active_mask   (active_mask)
  );

  profile_sync u_profile_sync (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .hclk_running     (hclk_running),
    .scan_en          (scan_en),
    .profile          (profile),
    .profile_done     (profile_done),
    .hclk             (hclk),
    .hclk_rst_n       (hclk_rst_sync_n),
    .core_running     (core_running),
    .read_start       (profile_read_start),
    .read_bin         (profile_read_bin),
    .read_done        (profile_read_done),
    .read_error       (profile_read_error),
    .read_data        (profile_read_data),
    .release_event    (release_event),
    .sweep_done_event (sweep_done_event),
    .overrun_event    (overrun_event)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Write latency bound
  // --------------------------------------------------------------------------

  // The interlock relies on the first word of every beat reaching its SRAM
  // within 18 edges of acceptance. beat_valid is sampled one edge after the
  // accepting edge, so the write edge lies at most 17 samples after it.
  let accepted_ago(age) = $past(beat_valid, age)
                          && $past(beat_group, age) == first_word_group
                          && $past(beat_slot, age) == first_word_slot;

  write_latency_bound : assert property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    first_word_write |-> (accepted_ago(1)  || accepted_ago(2)  || accepted_ago(3)  ||
                          accepted_ago(4)  || accepted_ago(5)  || accepted_ago(6)  ||
                          accepted_ago(7)  || accepted_ago(8)  || accepted_ago(9)  ||
                          accepted_ago(10) || accepted_ago(11) || accepted_ago(12) ||
                          accepted_ago(13) || accepted_ago(14) || accepted_ago(15) ||
                          accepted_ago(16) || accepted_ago(17))
  ) else $error("first history word of group %0d slot %0d written more than 18 cycles after its beat",
                first_word_group, first_word_slot);

  // --------------------------------------------------------------------------
  // Read clock gate
  // --------------------------------------------------------------------------

  // While the gate is closed no hop end or read arrives and the read path
  // rests at zero, which is the value it would load on a free clock
  read_gate_check : assert property (
    @(posedge core_clk) disable iff (!core_rst_sync_n)
    !read_clock_enable |-> !hop_end && !sweep_start && !rd_valid && !rd_data_valid
                           && rd_data_i == '0 && rd_data_q == '0 && lane_i == '0 && lane_q == '0
  ) else $error("sweep read path loads behind a closed clock gate");

endmodule
