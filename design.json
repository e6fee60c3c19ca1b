{
  "top": "oce",
  "files": [
    "rtl/oce_sync.sv",
    "rtl/oce_clock_gate.sv",
    "rtl/oce_sram_node.sv",
    "rtl/oce_sram_leaf.sv",
    "rtl/oce_sram_queue.sv",
    "rtl/oce_distance.sv",
    "rtl/oce_bank.sv",
    "rtl/oce_xbar.sv",
    "rtl/oce_walker.sv",
    "rtl/oce_ingress.sv",
    "rtl/oce_insert.sv",
    "rtl/oce_result.sv",
    "rtl/oce_regs.sv",
    "rtl/oce_ahb.sv",
    "rtl/oce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "oce_tb",
    "files": ["tb/oce_model_pkg.sv", "tb/oce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=backpressure +seed=3",
      "+test=capacity +seed=4",
      "+test=faces +seed=5",
      "+test=origin +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2",
      "+test=reset_edges +seed=13",
      "+test=mixed +seed=11",
      "+test=mixed +seed=12",
      "+test=murphi +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oce_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/oce_func.sdc", "flow/oce_shift.sdc"]},
  "goal": {"figure": "bench_walker_cycles_per_query", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
