{
  "top": "tm_partition",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/tm_ecc_pkg.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_data_ram.sv",
    "rtl/tm_side_ram.sv",
    "rtl/tm_ecc_encode.sv",
    "rtl/tm_ecc_decode.sv",
    "rtl/tm_sub_bank.sv",
    "rtl/tm_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tm_slice_tb",
    "files": [
      "rtl/tm_admission.sv",
      "rtl/tm_allocator.sv",
      "rtl/tm_credit.sv",
      "rtl/tm_ctrl.sv",
      "rtl/tm_egress.sv",
      "rtl/tm_free_list.sv",
      "rtl/tm_ingress.sv",
      "rtl/tm_ingress_xbar.sv",
      "rtl/tm_link_port.sv",
      "rtl/tm_link_ram.sv",
      "rtl/tm_mgmt.sv",
      "rtl/tm_pfc.sv",
      "rtl/tm_queue_mgr.sv",
      "rtl/tm_read_request.sv",
      "rtl/tm_reset.sv",
      "rtl/tm_scheduler.sv",
      "rtl/tm_slice.sv",
      "rtl/tm_stat_counter.sv",
      "rtl/tm_walker.sv",
      "rtl/tm_watchdog.sv",
      "model/tm_ref_model.sv",
      "tb/tm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=uniform +seed=1",
      "+test=single_queue +seed=2",
      "+test=four_single +seed=3",
      "+test=admission_pfc +seed=4",
      "+test=credits_watchdog +seed=5",
      "+test=mgmt_load +seed=6",
      "+test=errors +seed=7",
      "+test=reset +seed=8",
      "+test=reset_min +seed=9",
      "+test=latency +seed=10",
      "+test=link_hazards +seed=11",
      "+test=fill +seed=12"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/tm_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tm_partition/config.mk",
    "sdc": [
      "constraints/tm_partition.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
