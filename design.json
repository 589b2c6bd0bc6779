{
  "top": "gre_top",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gre_top_tb",
    "files": ["tb/gre_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=batches", "+test=small", "+test=lastfirst", "+test=stalls", "+test=tagerr", "+test=rank1", "+test=config", "+test=apbreset", "+test=corereset +verilator+rand+reset+2 +verilator+seed+1", "+test=apbreset_alone", "+test=phases"]
  },
  "spec": "doc/plan.rst",
  "model": "model/gre_model/top.py",
  "macros": ["fakeram_256x128", "gre_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/gre_top/setup.tcl", "sdc": ["constraints/gre_top.func.sdc"]},
  "goal": {"figure": "bench_cycles_per_user", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
