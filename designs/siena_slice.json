{
  "top": "siena_slice",
  "files": [
    "rtl/siena_pkg.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/slice/slice_ram.sv",
    "rtl/slice/code_window.sv",
    "rtl/slice/lag_engine.sv",
    "rtl/slice/phasor_table.sv",
    "rtl/slice/symbol_rotator.sv",
    "rtl/slice/lag_sum_unit.sv",
    "rtl/slice/slice_control.sv",
    "rtl/slice/siena_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.016,
      "target_ns": 10.016
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "siena_acq_tb",
    "files": [
      "rtl/top/history_ram.sv",
      "rtl/top/history.sv",
      "rtl/top/accum_ram.sv",
      "rtl/top/symbol_accumulator.sv",
      "rtl/top/capture.sv",
      "rtl/top/replay_scheduler.sv",
      "rtl/top/candidate_merge.sv",
      "rtl/top/register_port.sv",
      "rtl/top/acquisition_control.sv",
      "rtl/top/siena_acq.sv",
      "views/rx_adc.v",
      "tb/siena_tb_pkg.sv",
      "tb/siena_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=boundary",
      "+test=wrap",
      "+test=later_path",
      "+test=full_scale",
      "+test=phases",
      "+test=backpressure",
      "+test=retrigger",
      "+test=no_signal",
      "+test=reset",
      "+test=skirt"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/siena_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/siena_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
