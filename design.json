{
  "top": "genzano_dve",
  "files": [
    "rtl/dve_tables_pkg.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/history_sram.sv",
    "rtl/csi_ingest.sv",
    "rtl/ratio_reciprocal.sv",
    "rtl/ratio_unit.sv",
    "rtl/history_write_queue.sv",
    "rtl/history_channel_mux.sv",
    "rtl/history_read_mux.sv",
    "rtl/history_buffer.sv",
    "rtl/sweep_ctrl.sv",
    "rtl/hann_window.sv",
    "rtl/fft_twiddle_quarter.sv",
    "rtl/fft_twiddle_eighth.sv",
    "rtl/fft_twiddle_general.sv",
    "rtl/fft_sdf_stage.sv",
    "rtl/power_stage.sv",
    "rtl/doppler_lane.sv",
    "rtl/combiner.sv",
    "rtl/peak_divider.sv",
    "rtl/alpha_beta_tracker.sv",
    "rtl/peak_tracker.sv",
    "rtl/result_stream.sv",
    "rtl/event_sync.sv",
    "rtl/config_sync.sv",
    "rtl/profile_sync.sv",
    "rtl/ahb_regs.sv",
    "rtl/genzano_dve.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram_256x64"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "genzano_dve_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx2_ASAP7_75t_R.sv",
      "model/dve_ref_pkg.sv",
      "tb/genzano_dve_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=malformed",
      "+test=interlock",
      "+test=readback",
      "+test=commit",
      "+test=core_reset",
      "+test=hclk_reset",
      "+test=both_resets",
      "+test=malformed +seed=2",
      "+test=interlock +seed=3",
      "+test=both_resets +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dve_ref_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/genzano_dve_func.sdc",
      "constraints/genzano_dve_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
