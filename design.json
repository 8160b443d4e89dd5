{
  "top": "mnav",
  "files": [
    "rtl/mnav_sram.sv",
    "rtl/mnav_clock_gate.sv",
    "rtl/mnav_sync.sv",
    "rtl/mnav_reset_sync.sv",
    "rtl/echo_capture.sv",
    "rtl/read_network.sv",
    "rtl/envelope.sv",
    "rtl/lag_lane.sv",
    "rtl/peak_search.sv",
    "rtl/lag_array.sv",
    "rtl/block_sequencer.sv",
    "rtl/complex_correlator.sv",
    "rtl/phase_cordic.sv",
    "rtl/coherence_weight.sv",
    "rtl/motion_fit.sv",
    "rtl/coefficient_table.sv",
    "rtl/result_stream.sv",
    "rtl/fabric_bridge.sv",
    "rtl/register_file.sv",
    "rtl/mnav.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mnav_tb",
    "files": [
      "tb/mnav_tb_protocol.sv",
      "tb/mnav_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=3",
      "+test=reset_crossing",
      "+test=registers",
      "+test=stream_errors+status_spacing",
      "+test=backpressure +seed=5",
      "+test=cases",
      "+test=enable",
      "+test=min_blocks_register+min_blocks_status+min_blocks_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mnav_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mnav_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
