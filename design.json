{
  "top": "fcip",
  "files": [
    "rtl/fcip_pkg.sv", "rtl/sram_512x32.sv", "rtl/fcip_sync.sv", "rtl/fcip_reset_sync.sv",
    "rtl/fcip_clock_gate.sv", "rtl/fcip_clock_invert.sv", "rtl/fcip_async_fifo.sv",
    "rtl/fcip_clk_rst.sv", "rtl/fcip_regs.sv", "rtl/fcip_rx_lane.sv", "rtl/fcip_tx_lane.sv",
    "rtl/fcip_encap_lanes.sv", "rtl/fcip_encap_frame.sv", "rtl/fcip_encap_records.sv", "rtl/fcip_encap_transmit.sv", "rtl/fcip_encap.sv",
    "rtl/fcip_reorder_entry.sv", "rtl/fcip_reorder_table.sv", "rtl/fcip_reorder.sv",
    "rtl/fcip_hunter.sv", "rtl/fcip_egress.sv", "rtl/fcip_decap.sv", "rtl/fcip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "fc_rxclk0", "period_ns": 18.823, "target_ns": 18.823},
    {"port": "fc_rxclk1", "period_ns": 18.823, "target_ns": 18.823},
    {"port": "fc_txclk", "period_ns": 18.823, "target_ns": 18.823}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "fc_rx0_rst_n", "active": "low", "sync": false},
    {"port": "fc_rx1_rst_n", "active": "low", "sync": false},
    {"port": "fc_tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fcip_tb",
    "files": ["tb/fcip_tb_axi.sv", "tb/fcip_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=encap", "+test=decap", "+test=reorder", "+test=timeout",
                 "+test=random +seed=1", "+test=registers", "+test=testmode",
                 "+test=resets", "+test=sweep +seed=1", "+test=sweep +seed=2", "+test=model"]
  },
  "spec": "doc/spec.rst",
  "model": "model/fcip_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fcip_func.sdc"]},
  "goal": {"figure": "tx_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["RFC 3821", "RFC 3643"]}
}
