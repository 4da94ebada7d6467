{
  "top": "mvp_top",
  "files": [
    "build/eco/rtl/mvp_accuracy.sv",
    "build/eco/rtl/mvp_align.sv",
    "build/eco/rtl/mvp_base_table.sv",
    "build/eco/rtl/mvp_clock_gate.sv",
    "build/eco/rtl/mvp_config.sv",
    "build/eco/rtl/mvp_config_ring.sv",
    "build/eco/rtl/mvp_expand.sv",
    "build/eco/rtl/mvp_failure_list.sv",
    "build/eco/rtl/mvp_hash.sv",
    "build/eco/rtl/mvp_high_buffer.sv",
    "build/eco/rtl/mvp_regfile_64x64.sv",
    "build/eco/rtl/mvp_reset_sync.sv",
    "build/eco/rtl/mvp_select.sv",
    "build/eco/rtl/mvp_sram_256x32.sv",
    "build/eco/rtl/mvp_sram_256x64.sv",
    "build/eco/rtl/mvp_sync.sv",
    "build/eco/rtl/mvp_table.sv",
    "build/eco/rtl/mvp_table_bank.sv",
    "build/eco/rtl/mvp_table_record.sv",
    "build/eco/rtl/mvp_table_slot_merge.sv",
    "build/eco/rtl/mvp_table_slot_predict.sv",
    "build/eco/rtl/mvp_table_wbuf.sv",
    "build/eco/rtl/mvp_top.sv",
    "build/eco/rtl/mvp_trainer.sv",
    "build/eco/rtl/mvp_validate.sv",
    "build/eco/rtl/mvp_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "port": "core_rst_n",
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
    "top": "mvp_tb",
    "files": [
      "tb/mvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eco"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=reset_core +cases=tests/cases/eco",
      "+test=reset_ring +cases=tests/cases/eco",
      "+test=flush +cases=tests/cases/eco",
      "+test=ring +cases=tests/cases/eco",
      "+test=loops +cases=tests/cases/eco",
      "+test=slots +cases=tests/cases/eco",
      "+test=collide +cases=tests/cases/eco",
      "+test=classes +cases=tests/cases/eco",
      "+test=window +cases=tests/cases/eco",
      "+test=memory +cases=tests/cases/eco",
      "+test=random +cases=tests/cases/eco"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mvp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "mvp_table"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvp_top/settings.tcl",
    "sdc": [
      "constraints/mvp_top.func.sdc"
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
