{
  "top": "boxfish_mte",
  "files": [
    "rtl/mte_clock_gate.sv",
    "rtl/mte_sram_256x64.sv",
    "rtl/mte_sram_128x64_1r1w.sv",
    "rtl/mte_lowest_set.sv",
    "rtl/mte_reset_tree.sv",
    "rtl/mte_conflict_table.sv",
    "rtl/mte_ingress.sv",
    "rtl/mte_desc_queues.sv",
    "rtl/mte_dwrr.sv",
    "rtl/mte_staging.sv",
    "rtl/mte_sc_port.sv",
    "rtl/mte_egress.sv",
    "rtl/boxfish_mte.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "boxfish_mte_tb",
    "files": ["tb/mte_tb_pkg.sv", "tb/mte_tb_controller.sv", "tb/mte_ref_model.sv", "tb/boxfish_mte_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=conflict +then=held_link", "+test=fairness +then=queue_refresh", "+test=backpressure", "+test=errors", "+test=retry", "+test=full", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mte_ref_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/boxfish_mte/setup.tcl", "sdc": ["constraints/boxfish_mte_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
