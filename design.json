{
  "top": "entropy_encoder",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/reorder_bank.sv",
    "rtl/lane/reorder_buffer.sv",
    "rtl/lane/lane_ingress.sv",
    "rtl/lane/symbol_mapper.sv",
    "rtl/lane/cdf_table.sv",
    "rtl/lane/range_coder.sv",
    "rtl/lane/substream_packer.sv",
    "rtl/lane/substream_fifo.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/encoder_lane.sv",
    "rtl/top/bus_pipe.sv",
    "rtl/top/egress_slice.sv",
    "rtl/top/egress_fifo.sv",
    "rtl/top/merger.sv",
    "rtl/top/lane_dispatch.sv",
    "rtl/top/ingress_parser.sv",
    "rtl/top/entropy_encoder.sv"
  ],
  "inc": [],
  "defines": {
    "REORDER_BANK_BY_DEPTH": "0"
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "entropy_encoder_tb",
    "files": [
      "tb/entropy_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=escapes",
      "+test=malformed",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_sweep_core",
      "+test=reset_sweep_fabric",
      "+test=xcheck",
      "+test=resets +phase_ps=1250",
      "+test=reset_sweep_core +phase_ps=911",
      "+test=reset_sweep_fabric +phase_ps=517"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "encoder_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/entropy_encoder.tcl",
    "sdc": [
      "constraints/entropy_encoder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_thousand_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
