{
  "top": "lze",
  "files": [
    "rtl/lze_sync.sv",
    "rtl/lze_clock_gate.sv",
    "rtl/lze_clock_mux.sv",
    "rtl/lze_test_clocks.sv",
    "rtl/lze_sram_bist.sv",
    "rtl/lze_sram_256x64.sv",
    "rtl/lze_sram_2048x39.sv",
    "rtl/lze_sram_256x256.sv",
    "rtl/lze_sram_64x64_1r1w.sv",
    "rtl/lze_mbist.sv",
    "rtl/lze_apb_engine.sv",
    "rtl/lze_apb.sv",
    "rtl/lze_ingest.sv",
    "rtl/lze_chain_walk.sv",
    "rtl/lze_lookahead.sv",
    "rtl/lze_match.sv",
    "rtl/lze_token_fifo.sv",
    "rtl/lze_select.sv",
    "rtl/lze_front.sv",
    "rtl/lze_probability_store.sv",
    "rtl/lze_range_coder.sv",
    "rtl/lze_coder.sv",
    "rtl/lze_packer.sv",
    "rtl/lze.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lze_tb",
    "files": ["tb/lze_sram_fault_pkg.sv", "tb/macros/fakeram_256x64.sv", "tb/macros/fakeram7_2048x39.sv",
              "tb/macros/fakeram7_256x256.sv", "tb/macros/fakeregfile_64x64.sv", "tb/lze_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=smoke", "+test=incompressible", "+test=workload", "+test=short", "+test=backpressure",
                 "+test=stalls", "+test=reset_input,reset_output", "+test=preset", "+test=bist_faults",
                 "+test=bist_traffic", "+test=apb_clk_reset", "+test=held_beat_bist,blocks_in_handshake"]
  },
  "spec": "doc/specification.rst",
  "model": "model/lze_model.py",
  "macros": ["fakeram_256x64", "fakeram7_2048x39", "fakeram7_256x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lze_flow.sdc"]},
  "goal": {"figure": "bench_incompressible_cycles_per_byte", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
