{
  "top": "entropy_encoder",
  "files": [
    "build/eco2/tree/rtl/common/clock_gate.sv",
    "build/eco2/tree/rtl/common/sync_cell.sv",
    "build/eco2/tree/rtl/common/reset_sync.sv",
    "build/eco2/tree/rtl/lane/reorder_bank.sv",
    "build/eco2/tree/rtl/lane/reorder_buffer.sv",
    "build/eco2/tree/rtl/lane/lane_ingress.sv",
    "build/eco2/tree/rtl/lane/symbol_mapper.sv",
    "build/eco2/tree/rtl/lane/cdf_table.sv",
    "build/eco2/tree/rtl/lane/range_coder.sv",
    "build/eco2/tree/rtl/lane/substream_packer.sv",
    "build/eco2/tree/rtl/lane/substream_fifo.sv",
    "build/eco2/tree/rtl/lane/lane_output.sv",
    "build/eco2/tree/rtl/lane/encoder_lane.sv",
    "build/eco2/tree/rtl/top/bus_pipe.sv",
    "build/eco2/tree/rtl/top/egress_slice.sv",
    "build/eco2/tree/rtl/top/egress_fifo.sv",
    "build/eco2/tree/rtl/top/merger.sv",
    "build/eco2/tree/rtl/top/lane_dispatch.sv",
    "build/eco2/tree/rtl/top/ingress_parser.sv",
    "build/eco2/tree/rtl/top/entropy_encoder.sv"
  ],
  "inc": [],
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
      "build/eco2/tree/tb/entropy_encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/tree/tests/cases/",
      "+test=config +cases=build/eco2/tree/tests/cases/",
      "+test=escapes +cases=build/eco2/tree/tests/cases/",
      "+test=malformed +cases=build/eco2/tree/tests/cases/",
      "+test=backpressure +cases=build/eco2/tree/tests/cases/",
      "+test=resets +cases=build/eco2/tree/tests/cases/",
      "+test=reset_sweep_core +cases=build/eco2/tree/tests/cases/",
      "+test=reset_sweep_fabric +cases=build/eco2/tree/tests/cases/",
      "+test=xcheck +cases=build/eco2/tree/tests/cases/",
      "+test=resets +phase_ps=1250 +cases=build/eco2/tree/tests/cases/",
      "+test=reset_sweep_core +phase_ps=911 +cases=build/eco2/tree/tests/cases/",
      "+test=reset_sweep_fabric +phase_ps=517 +cases=build/eco2/tree/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/tree/model/encoder.py",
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
