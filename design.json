{
  "top": "vma",
  "files": [
    "rtl/vma_sync.sv",
    "rtl/vma_reset_sync.sv",
    "rtl/vma_clock_gate.sv",
    "rtl/vma_sram.sv",
    "rtl/vma_ingress.sv",
    "rtl/vma_lsq.sv",
    "rtl/vma_req_xbar.sv",
    "rtl/vma_slot_arb.sv",
    "rtl/vma_bank.sv",
    "rtl/vma_ret_xbar.sv",
    "rtl/vma_lat_mon.sv",
    "rtl/vma_ring.sv",
    "rtl/vma.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vma_tb",
    "files": ["model/vma_model.sv", "tb/vma_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_hart",
      "+test=conflict",
      "+test=ordering",
      "+test=slots",
      "+test=lanes",
      "+test=tick",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=no_credit",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vma_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/vma/setup.tcl", "sdc": ["constraints/vma_func.sdc"]},
  "goal": {"figure": "bench_sustained_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["parMERASA D5.1 Hardware Requirements"]}
}
