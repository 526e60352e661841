{
  "top": "tateyama_emu",
  "files": [
    "build/eco/src/rtl/tateyama_pkg.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x256.sv",
    "build/eco/src/rtl/pipe_delay.sv",
    "build/eco/src/rtl/handshake_crossing.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/pix_ingest.sv",
    "build/eco/src/rtl/frame_store.sv",
    "build/eco/src/rtl/depth_store.sv",
    "build/eco/src/rtl/lane_warp.sv",
    "build/eco/src/rtl/lane_sampler.sv",
    "build/eco/src/rtl/lane_terms.sv",
    "build/eco/src/rtl/lane_products.sv",
    "build/eco/src/rtl/depth_update.sv",
    "build/eco/src/rtl/lane_pipe.sv",
    "build/eco/src/rtl/accum_array.sv",
    "build/eco/src/rtl/solver_normalizer.sv",
    "build/eco/src/rtl/solver_multiplier.sv",
    "build/eco/src/rtl/solver_divider.sv",
    "build/eco/src/rtl/ldl_solver.sv",
    "build/eco/src/rtl/record_math.sv",
    "build/eco/src/rtl/res_stream.sv",
    "build/eco/src/rtl/pass_control.sv",
    "build/eco/src/rtl/tateyama_emu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tateyama_emu_tb",
    "files": [
      "build/eco/src/tb/fakeram7_256x256_model.sv",
      "build/eco/src/tb/cells/ICGx2_ASAP7_75t_L.sv",
      "build/eco/src/tb/tateyama_emu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=apb +seed=2",
      "+test=commit +seed=3",
      "+test=malformed +seed=4",
      "+test=conflict +seed=5",
      "+test=limits +seed=9",
      "+test=reset_core +seed=6",
      "+test=reset_apb +seed=7",
      "+test=reset_both +seed=8 +verilator+rand+reset+2 +verilator+seed+1191",
      "+test=power_up +seed=10 +verilator+rand+reset+2 +verilator+seed+40",
      "+test=power_up +seed=10 +verilator+rand+reset+2 +verilator+seed+100"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/emu_model.c",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}