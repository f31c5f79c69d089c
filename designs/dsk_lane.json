{
  "top": "dsk_lane",
  "files": [
    "rtl/dsk_farrow_coef_pkg.sv",
    "rtl/dsk_pkg.sv",
    "rtl/dsk_sync.sv",
    "rtl/dsk_reset_sync.sv",
    "rtl/dsk_clock_gate.sv",
    "rtl/dsk_eb_ram.sv",
    "rtl/dsk_lane_write.sv",
    "rtl/dsk_lane_pointer.sv",
    "rtl/dsk_lane_read.sv",
    "rtl/dsk_lane_valid.sv",
    "rtl/dsk_lane_window.sv",
    "rtl/dsk_lane_subfilter.sv",
    "rtl/dsk_lane_horner.sv",
    "rtl/dsk_lane_output.sv",
    "rtl/dsk_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "lane_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsk_top_tb",
    "files": [
      "rtl/dsk_top_pkg.sv",
      "rtl/model/fakeram7_128x64.sv",
      "rtl/dsk_sp_ram.sv",
      "rtl/dsk_ahb_slave.sv",
      "rtl/dsk_settings_cdc.sv",
      "rtl/dsk_status_cdc.sv",
      "rtl/dsk_tap_link.sv",
      "rtl/dsk_profile_update.sv",
      "rtl/dsk_mac.sv",
      "rtl/dsk_divider.sv",
      "rtl/dsk_estimator.sv",
      "rtl/dsk_loop_filter.sv",
      "rtl/dsk_target_ctrl.sv",
      "rtl/dsk_start_ctrl.sv",
      "rtl/dsk_out_pipe.sv",
      "rtl/dsk_top.sv",
      "tb/dsk_tb_pkg.sv",
      "tb/dsk_tb_adc.sv",
      "tb/dsk_tb_check.sv",
      "tb/dsk_tb_tap.sv",
      "tb/dsk_tb_ahb.sv",
      "tb/dsk_tb_estimator.sv",
      "tb/dsk_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_xi",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=delays",
      "+test=estimator",
      "+test=taplink",
      "+test=ahb",
      "+test=drift",
      "+test=start",
      "+test=collide",
      "+test=edges",
      "+test=reference"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsk_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsk_lane/config.mk",
    "sdc": [
      "constraints/dsk_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Measure and Calibration of Time Error in Parallel ADC",
      "A New Timing Skew Calibration Technology for Multi-channel Parallel Sampling Systems"
    ]
  }
}
