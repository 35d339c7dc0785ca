{
  "top": "jaipur_rx",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/jaipur_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.3333, "target_ns": 13.3333},
    {"port": "cfg_clk", "period_ns": 26.6667, "target_ns": 26.6667},
    {"port": "rx_fclk", "period_ns": 22.3214, "target_ns": 22.3214},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": true},
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jaipur_rx_tb",
    "files": ["tb/jaipur_rx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_search_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Realization of AeroMACS demodulator functions"]}
}
