{
  "top": "cheonan_css",
  "files": [
    "rtl/cheonan_pkg.sv",
    "rtl/rs_pkg.sv",
    "rtl/cheonan_css.sv",
    "rtl/clock_flop.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_gen.sv",
    "rtl/clock_mux.sv",
    "rtl/descrambler.sv",
    "rtl/deskew.sv",
    "rtl/lane_gearbox.sv",
    "rtl/lane_lock.sv",
    "rtl/lane_merge.sv",
    "rtl/link_fifo.sv",
    "rtl/link_out.sv",
    "rtl/mem_128x64.sv",
    "rtl/mem_256x64.sv",
    "rtl/mem_32x46.sv",
    "rtl/mem_64x64.sv",
    "rtl/packet_builder.sv",
    "rtl/parser_crc16.sv",
    "rtl/parser_framing.sv",
    "rtl/parser_output.sv",
    "rtl/parser_packets.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_solver.sv",
    "rtl/rs_syndrome.sv",
    "rtl/slice_steer.sv",
    "rtl/status.sv",
    "rtl/stream_parser.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ln",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_dsa",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_dsb",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dsa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dsb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cheonan_css_tb",
    "files": [
      "tb/cheonan_css_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready",
      "+test=lock",
      "+test=errors",
      "+test=params",
      "+test=config",
      "+test=alloc",
      "+test=burst",
      "+test=passes",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=lockirq"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receive.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "stream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
