{
  "top": "rslv_bank",
  "files": [
    "rtl/rslv_pkg.sv",
    "rtl/rslv_icg.sv",
    "rtl/rslv_sram_256x64.sv",
    "rtl/rslv_lane.sv",
    "rtl/rslv_bank_queue.sv",
    "rtl/rslv_bank_write_queue.sv",
    "rtl/rslv_bank_read_queue.sv",
    "rtl/rslv_bank_arbiter.sv",
    "rtl/rslv_bank_crossbar.sv",
    "rtl/rslv_bank_weights.sv",
    "rtl/rslv_bank_result.sv",
    "rtl/rslv_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rslv_bank_tb",
    "files": ["rtl/rslv_srgb_pkg.sv", "model/rslv_model_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/bank/rslv_bank_bench.sv", "tb/rslv_bank_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": ["+test=stream", "+test=contention", "+test=specials", "+test=reset"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rslv_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rslv_bank/setup.tcl", "sdc": ["constraints/rslv_bank.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
