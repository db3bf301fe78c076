{
  "top": "va_slice",
  "files": [
    "rtl/va_pkg.sv",
    "rtl/va_slice.sv",
    "rtl/va_slice_bist.sv",
    "rtl/va_slice_config.sv",
    "rtl/va_slice_input.sv",
    "rtl/va_slice_lane.sv",
    "rtl/va_slice_lanes.sv",
    "rtl/va_slice_output.sv",
    "rtl/va_slice_tap.sv",
    "rtl/va_slice_window.sv",
    "rtl/va_sram_512x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "chipinge_va_tb",
    "files": [
      "rtl/chipinge_va.sv",
      "rtl/va_bist_controller.sv",
      "rtl/va_clock_gate.sv",
      "rtl/va_config_decoder.sv",
      "rtl/va_distributor.sv",
      "rtl/va_idcode_version.sv",
      "rtl/va_line_fit.sv",
      "rtl/va_matcher.sv",
      "rtl/va_output_merger.sv",
      "rtl/va_patch_bist.sv",
      "rtl/va_reset_sync.sv",
      "rtl/va_scan_enable.sv",
      "rtl/va_sram_256x32.sv",
      "rtl/va_sync.sv",
      "rtl/va_tap.sv",
      "tb/chipinge_va_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config +seed=1",
      "+test=registration +seed=2",
      "+test=limits +seed=3",
      "+test=resets +seed=4",
      "+test=bist",
      "+test=bist_traffic +seed=5",
      "+test=framing +seed=11",
      "+test=registration +seed=12",
      "+test=replies",
      "+test=pass_end +seed=6",
      "+test=pass_writes +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/va_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/va_slice/setup.tcl",
    "sdc": [
      "constraints/va_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
