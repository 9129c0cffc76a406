{
  "top": "vpe",
  "files": [
    "rtl/vpe_sync.sv",
    "rtl/vpe_reset_sync.sv",
    "rtl/vpe_clock_gate.sv",
    "rtl/vpe_clock_mux.sv",
    "rtl/vpe_clock_controller.sv",
    "rtl/vpe_sram.sv",
    "rtl/vpe_async_fifo.sv",
    "rtl/vpe_line_ingress.sv",
    "rtl/vpe_fabric_ingress.sv",
    "rtl/vpe_line_writer.sv",
    "rtl/vpe_sample_store.sv",
    "rtl/vpe_coefficient_port.sv",
    "rtl/vpe_coefficient_store.sv",
    "rtl/vpe_coefficient_capture.sv",
    "rtl/vpe_read_capture.sv",
    "rtl/vpe_lane.sv",
    "rtl/vpe_line_egress.sv",
    "rtl/vpe_crc32.sv",
    "rtl/vpe_fabric_egress.sv",
    "rtl/vpe_register_file.sv",
    "rtl/vpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "axi_clk",
      "period_ns": 22.222,
      "target_ns": 22.222
    },
    {
      "port": "fab_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vpe_tb",
    "files": [
      "tb/vpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_fab",
      "+test=line_ahead",
      "+test=backpressure",
      "+test=coefficients",
      "+test=framing_local",
      "+test=framing_peer",
      "+test=saturation",
      "+test=startup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vpe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
