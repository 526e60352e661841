{
  "top": "tateyama_emu",
  "files": [
    "rtl/tateyama_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/pipe_delay.sv",
    "rtl/handshake_crossing.sv",
    "rtl/apb_regs.sv",
    "rtl/pix_ingest.sv",
    "rtl/frame_store.sv",
    "rtl/depth_store.sv",
    "rtl/lane_warp.sv",
    "rtl/lane_sampler.sv",
    "rtl/lane_terms.sv",
    "rtl/lane_products.sv",
    "rtl/depth_update.sv",
    "rtl/lane_pipe.sv",
    "rtl/accum_array.sv",
    "rtl/solver_normalizer.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver_divider.sv",
    "rtl/ldl_solver.sv",
    "rtl/record_math.sv",
    "rtl/res_stream.sv",
    "rtl/pass_control.sv",
    "rtl/tateyama_emu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.667, "target_ns": 0.667},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tateyama_emu_tb",
    "files": ["tb/fakeram7_256x256_model.sv", "tb/cells/ICGx2_ASAP7_75t_L.sv", "tb/tateyama_emu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/emu_model.c",
  "macros": ["fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "frame_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
