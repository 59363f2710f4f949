{
  "top": "rslv_top",
  "files": [
    "rtl/rslv_pkg.sv",
    "rtl/rslv_srgb_pkg.sv",
    "rtl/rslv_icg.sv",
    "rtl/rslv_sync.sv",
    "rtl/rslv_sram_256x64.sv",
    "rtl/rslv_rf_128x64.sv",
    "rtl/rslv_lane.sv",
    "rtl/rslv_bank_queue.sv",
    "rtl/rslv_bank_write_queue.sv",
    "rtl/rslv_bank_read_queue.sv",
    "rtl/rslv_bank_arbiter.sv",
    "rtl/rslv_bank_crossbar.sv",
    "rtl/rslv_bank_weights.sv",
    "rtl/rslv_bank_result.sv",
    "rtl/rslv_bank.sv",
    "rtl/rslv_reset_sync.sv",
    "rtl/rslv_reset.sv",
    "rtl/rslv_sw_input.sv",
    "rtl/rslv_command.sv",
    "rtl/rslv_scoreboard.sv",
    "rtl/rslv_sequencer.sv",
    "rtl/rslv_gather.sv",
    "rtl/rslv_convert.sv",
    "rtl/rslv_staging.sv",
    "rtl/rslv_axi_master.sv",
    "rtl/rslv_registers.sv",
    "rtl/rslv_ring_node.sv",
    "rtl/rslv_load_return.sv",
    "rtl/rslv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "por_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rslv_top_tb",
    "files": ["model/rslv_model_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv", "tb/rslv_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=hazard", "+test=formats", "+test=fp16", "+test=custom", "+test=reset_core", "+test=reset_ring", "+test=ring", "+test=load_return", "+test=power_on",
                 "+test=reserved_filter", "+test=reserved_reset"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rslv_model_pkg.sv",
  "macros": ["rslv_bank", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/rslv_top/setup.tcl", "sdc": ["constraints/rslv_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
