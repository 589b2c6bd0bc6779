{
  "top": "gre_tile",
  "files": ["rtl/common/rst_sync.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_in_n", "active": "low", "sync": true},
  "bench": {
    "top": "gre_tile_tb",
    "files": ["tb/gre_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 20,
    "plusargs": ["+test=quadrants", "+test=random", "+test=corners", "+test=thresholds", "+test=forward", "+test=merge", "+test=reset +verilator+rand+reset+2 +verilator+seed+1", "+test=hold", "+test=phases", "+test=reorder"]
  },
  "spec": "doc/plan.rst",
  "model": "model/gre_model/jacobi.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/gre_tile/setup.tcl", "sdc": ["constraints/gre_tile.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_user", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
