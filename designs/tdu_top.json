{
  "top": "tdu_top",
  "files": [
    "rtl/tdu_pkg.sv",
    "rtl/tdu_skid.sv",
    "rtl/tdu_fifo.sv",
    "rtl/tdu_clock_gate.sv",
    "rtl/tdu_march.sv",
    "rtl/tdu_sram_64x256.sv",
    "rtl/tdu_rf_64x64.sv",
    "rtl/tdu_slice_skid.sv",
    "rtl/tdu_feedthrough.sv",
    "rtl/tdu_pending_queue.sv",
    "rtl/tdu_slice_issue.sv",
    "rtl/tdu_slice_check.sv",
    "rtl/tdu_slice_claim.sv",
    "rtl/tdu_slice_clear.sv",
    "rtl/tdu_slice_colour.sv",
    "rtl/tdu_slice_report.sv",
    "rtl/tdu_slice_response_queue.sv",
    "rtl/tdu_slice.sv",
    "rtl/tdu_sync.sv",
    "rtl/tdu_reset_sync.sv",
    "rtl/tdu_rr_arb.sv",
    "rtl/tdu_shift_fifo.sv",
    "rtl/tdu_data_reg.sv",
    "rtl/tdu_port_skid.sv",
    "rtl/tdu_sram_128x64.sv",
    "rtl/tdu_raster_in.sv",
    "rtl/tdu_xbar_in.sv",
    "rtl/tdu_xbar_slice_arb.sv",
    "rtl/tdu_xbar_out.sv",
    "rtl/tdu_xbar.sv",
    "rtl/tdu_dispatcher_claim.sv",
    "rtl/tdu_dispatcher_launch.sv",
    "rtl/tdu_dispatcher.sv",
    "rtl/tdu_bist_ctrl.sv",
    "rtl/tdu_ring_node.sv",
    "rtl/tdu_core_regs.sv",
    "rtl/tdu_spine_status.sv",
    "rtl/tdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdu_tb",
    "files": [
      "models/tdu_macro_fault_pkg.sv",
      "tb/tdu_ref_model.sv",
      "tb/tdu_tb_pkg.sv",
      "tb/tdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=latency +seed=1",
      "+test=order_bins +seed=2",
      "+test=limits +seed=3",
      "+test=tile_turnover +seed=4",
      "+test=reset +seed=5",
      "+test=bist +seed=6",
      "+test=bist_fault +seed=7 +fault_macro=11",
      "+test=random +seed=8",
      "+test=random +seed=9 +node=0",
      "+test=random +seed=10 +stress +node=15",
      "+test=random +seed=11 +dense",
      "+test=workload +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tdu_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "tdu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdu_top/config.mk",
    "sdc": [
      "constraints/tdu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}