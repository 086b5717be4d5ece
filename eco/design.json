{
  "top": "cheonan_css",
  "files": [
    "build/eco1/src/rtl/cheonan_pkg.sv",
    "build/eco1/src/rtl/rs_pkg.sv",
    "build/eco1/src/rtl/cheonan_css.sv",
    "build/eco1/src/rtl/clock_flop.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/clock_gen.sv",
    "build/eco1/src/rtl/clock_mux.sv",
    "build/eco1/src/rtl/descrambler.sv",
    "build/eco1/src/rtl/deskew.sv",
    "build/eco1/src/rtl/lane_gearbox.sv",
    "build/eco1/src/rtl/lane_lock.sv",
    "build/eco1/src/rtl/lane_merge.sv",
    "build/eco1/src/rtl/link_fifo.sv",
    "build/eco1/src/rtl/link_out.sv",
    "build/eco1/src/rtl/mem_128x64.sv",
    "build/eco1/src/rtl/mem_256x64.sv",
    "build/eco1/src/rtl/mem_32x46.sv",
    "build/eco1/src/rtl/mem_64x64.sv",
    "build/eco1/src/rtl/packet_builder.sv",
    "build/eco1/src/rtl/parser_crc16.sv",
    "build/eco1/src/rtl/parser_framing.sv",
    "build/eco1/src/rtl/parser_output.sv",
    "build/eco1/src/rtl/parser_packets.sv",
    "build/eco1/src/rtl/rs_decoder.sv",
    "build/eco1/src/rtl/rs_solver.sv",
    "build/eco1/src/rtl/rs_syndrome.sv",
    "build/eco1/src/rtl/slice_steer.sv",
    "build/eco1/src/rtl/status.sv",
    "build/eco1/src/rtl/stream_parser.sv",
    "build/eco1/src/rtl/sync_cell.sv"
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
      "build/eco1/src/tb/cheonan_css_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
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
  "model": "build/eco1/src/model/receive.py",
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
