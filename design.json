{
  "top": "uhuru_sme",
  "files": [
    "rtl/uhuru_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/mbist_collar.sv",
    "rtl/job_generator.sv",
    "rtl/sequencer.sv",
    "rtl/model_store.sv",
    "rtl/point_decode.sv",
    "rtl/pyramid_store.sv",
    "rtl/bank_crossbar.sv",
    "rtl/point_engine.sv",
    "rtl/score_adder.sv",
    "rtl/bound_unit.sv",
    "rtl/candidate_tracker.sv",
    "rtl/search_core.sv",
    "rtl/clock_reset.sv",
    "rtl/ingest.sv",
    "rtl/result_stream.sv",
    "rtl/mbist.sv",
    "rtl/tap.sv",
    "rtl/uhuru_sme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uhuru_sme_tb",
    "files": [
      "tb/uhuru_tb_pkg.sv",
      "tb/axis_rules.sv",
      "tb/uhuru_sme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=roi_load",
      "+test=bound",
      "+test=refine",
      "+test=backpressure +seed=1",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=bist",
      "+test=errors",
      "+test=bist_faults +sram_fault=u_pyramid_store.g_bank[0]:0:1,u_pyramid_store.g_bank[2]:21:0,u_pyramid_store.g_bank[4]:42:1,u_pyramid_store.g_bank[6]:63:0,u_model_store.g_bank[1]:17:1,u_model_store.g_bank[2]:50:0",
      "+test=bist_faults +sram_fault=u_pyramid_store.g_bank[1]:7:0,u_pyramid_store.g_bank[3]:30:1,u_pyramid_store.g_bank[5]:45:0,u_pyramid_store.g_bank[7]:56:1,u_model_store.g_bank[0]:3:0,u_model_store.g_bank[3]:62:1,u_candidate_tracker.g_store[0]:11:1,u_candidate_tracker.g_store[1]:47:0"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/uhuru_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pose_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
