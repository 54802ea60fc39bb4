{
  "top": "plcr",
  "files": [
    "rtl/plcr_pkg.sv",
    "rtl/plcr.sv",
    "rtl/plcr_bank_mux.sv",
    "rtl/plcr_bank_port.sv",
    "rtl/plcr_bank_ram.sv",
    "rtl/plcr_bist_ctrl.sv",
    "rtl/plcr_bucket_update.sv",
    "rtl/plcr_clk_mux.sv",
    "rtl/plcr_color_debit.sv",
    "rtl/plcr_counters.sv",
    "rtl/plcr_credit_product.sv",
    "rtl/plcr_desc_in.sv",
    "rtl/plcr_dir.sv",
    "rtl/plcr_hazard_unit.sv",
    "rtl/plcr_icg.sv",
    "rtl/plcr_meter_pipe.sv",
    "rtl/plcr_op_select.sv",
    "rtl/plcr_profile_port.sv",
    "rtl/plcr_profile_ram.sv",
    "rtl/plcr_refill.sv",
    "rtl/plcr_refund_queue.sv",
    "rtl/plcr_refund_ram.sv",
    "rtl/plcr_reg_core.sv",
    "rtl/plcr_reg_port.sv",
    "rtl/plcr_reset_ctrl.sv",
    "rtl/plcr_reset_sync.sv",
    "rtl/plcr_result_history.sv",
    "rtl/plcr_sync2.sv",
    "rtl/plcr_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plcr_tb",
    "files": [
      "tb/plcr_sram_fault_pkg.sv",
      "tb/plcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=storm",
      "+test=rates",
      "+test=idle_wrap",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_offsets",
      "+test=bist",
      "+test=bist_fault",
      "+test=errors",
      "+test=cases",
      "+test=model_cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/plcr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/plcr_flow.sdc"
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
