{
  "top": "sts_fpv",
  "files": [
    "build/eco1/src/rtl/sts_fpv_pkg.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_bank.sv",
    "build/eco1/src/rtl/delay_line.sv",
    "build/eco1/src/rtl/set_ctrl.sv",
    "build/eco1/src/rtl/sts_rx.sv",
    "build/eco1/src/rtl/corr_tap.sv",
    "build/eco1/src/rtl/dump_lane.sv",
    "build/eco1/src/rtl/cir_bank.sv",
    "build/eco1/src/rtl/correlator.sv",
    "build/eco1/src/rtl/search_ctrl.sv",
    "build/eco1/src/rtl/floor_pass.sv",
    "build/eco1/src/rtl/path_search.sv",
    "build/eco1/src/rtl/fp_verify.sv",
    "build/eco1/src/rtl/res_queue.sv",
    "build/eco1/src/rtl/apb_if.sv",
    "build/eco1/src/rtl/csr.sv",
    "build/eco1/src/rtl/sts_fpv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.019,
      "target_ns": 12.019
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sts_fpv_tb",
    "files": [
      "build/eco1/src/model/sts_fpv_model_pkg.sv",
      "build/eco1/src/model/sts_fpv_stream_pkg.sv",
      "build/eco1/src/tb/sts_fpv_tb_pkg.sv",
      "build/eco1/src/tb/sts_fpv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=normal +seed=1",
      "+test=normal +seed=2",
      "+test=workload +seed=3",
      "+test=resets +seed=4",
      "+test=registers +seed=5",
      "+test=fullscale +seed=6",
      "+test=search +seed=7",
      "+test=backpressure +seed=8",
      "+test=stream +seed=9",
      "+test=readback +seed=10",
      "+test=saturation +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/sts_fpv_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}