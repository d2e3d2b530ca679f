{
  "top": "pbc_top",
  "files": ["rtl/pbc_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pbc_tb",
    "files": ["tb/pbc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pbc_model.py",
  "macros": ["fakeram7_64x256", "fakeram_32x46", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pbc_top/config.mk", "sdc": ["flow/pbc_top/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_vertex", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
