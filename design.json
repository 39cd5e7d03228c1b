{
  "top": "tranas_u3a",
  "files": [
    "rtl/u3a_pkg.sv",
    "rtl/u3a_size.sv",
    "rtl/u3a_clock_gate.sv",
    "rtl/u3a_sync.sv",
    "rtl/u3a_reset_sync.sv",
    "rtl/u3a_sram_256x64.sv",
    "rtl/u3a_sram_128x64.sv",
    "rtl/u3a_mbist.sv",
    "rtl/u3a_mbist_seq.sv",
    "rtl/u3a_link.sv",
    "rtl/u3a_rx_path.sv",
    "rtl/u3a_tx_path.sv",
    "rtl/u3a_engine.sv",
    "rtl/u3a_hub_if.sv",
    "rtl/u3a_tunnel_if.sv",
    "rtl/u3a_regs.sv",
    "rtl/u3a_ring_cdc.sv",
    "rtl/u3a_ring_node.sv",
    "rtl/tranas_u3a.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tranas_u3a_tb",
    "files": ["tb/u3a_tb_pkg.sv", "tb/u3a_hub_model.sv", "tb/u3a_tunnel_model.sv", "tb/u3a_ring_model.sv", "tb/tranas_u3a_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=bist", "+test=errors", "+test=flow", "+test=credit_delay",
                 "+test=sizes", "+test=resets", "+test=ready_low",
                 "+test=random +seed=7 +verilator+rand+reset+2 +verilator+seed+7", "+test=ring",
                 "+test=bist_fault +memory_fault"]
  },
  "spec": "doc/interface.rst",
  "model": "model/u3a_ref.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/common.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
