{
  "top": "sts_fpv",
  "files": [
    "rtl/sts_fpv_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/delay_line.sv",
    "rtl/set_ctrl.sv",
    "rtl/sts_rx.sv",
    "rtl/corr_tap.sv",
    "rtl/dump_lane.sv",
    "rtl/cir_bank.sv",
    "rtl/correlator.sv",
    "rtl/search_ctrl.sv",
    "rtl/floor_pass.sv",
    "rtl/path_search.sv",
    "rtl/fp_verify.sv",
    "rtl/res_queue.sv",
    "rtl/apb_if.sv",
    "rtl/csr.sv",
    "rtl/sts_fpv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.019, "target_ns": 12.019},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "sts_fpv_tb",
    "files": [
      "model/sts_fpv_model_pkg.sv",
      "model/sts_fpv_stream_pkg.sv",
      "tb/sts_fpv_tb_pkg.sv",
      "tb/sts_fpv_tb.sv"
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
      "+test=saturation +seed=11",
      "+test=backtoback +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sts_fpv_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
