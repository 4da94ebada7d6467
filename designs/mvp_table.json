{
  "top": "mvp_table",
  "files": [
    "rtl/mvp_clock_gate.sv",
    "rtl/mvp_sram_256x32.sv",
    "rtl/mvp_sram_256x64.sv",
    "rtl/mvp_table.sv",
    "rtl/mvp_table_bank.sv",
    "rtl/mvp_table_record.sv",
    "rtl/mvp_table_slot_merge.sv",
    "rtl/mvp_table_slot_predict.sv",
    "rtl/mvp_table_wbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mvp_tb",
    "files": [
      "rtl/mvp_accuracy.sv",
      "rtl/mvp_align.sv",
      "rtl/mvp_base_table.sv",
      "rtl/mvp_config.sv",
      "rtl/mvp_config_ring.sv",
      "rtl/mvp_expand.sv",
      "rtl/mvp_failure_list.sv",
      "rtl/mvp_hash.sv",
      "rtl/mvp_high_buffer.sv",
      "rtl/mvp_regfile_64x64.sv",
      "rtl/mvp_reset_sync.sv",
      "rtl/mvp_rollback_list.sv",
      "rtl/mvp_select.sv",
      "rtl/mvp_sync.sv",
      "rtl/mvp_top.sv",
      "rtl/mvp_trainer.sv",
      "rtl/mvp_validate.sv",
      "rtl/mvp_window.sv",
      "tb/mvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_table0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=flush",
      "+test=ring",
      "+test=loops",
      "+test=slots",
      "+test=collide",
      "+test=classes",
      "+test=window",
      "+test=memory",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mvp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvp_table/settings.tcl",
    "sdc": [
      "constraints/mvp_table.func.sdc"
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