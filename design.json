{
  "top": "saft",
  "files": [
    "build/eco/rtl/saft_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/mbist_checker.sv",
    "build/eco/rtl/sram_512x32.sv",
    "build/eco/rtl/axis_ingest.sv",
    "build/eco/rtl/tracker_divider.sv",
    "build/eco/rtl/lateral_tracker.sv",
    "build/eco/rtl/capture_buffer.sv",
    "build/eco/rtl/linearizer_sqrt.sv",
    "build/eco/rtl/depth_linearizer.sv",
    "build/eco/rtl/window_writer.sv",
    "build/eco/rtl/das_read_unit.sv",
    "build/eco/rtl/das_adder_tree.sv",
    "build/eco/rtl/das_engine.sv",
    "build/eco/rtl/image_output.sv",
    "build/eco/rtl/mbist_controller.sv",
    "build/eco/rtl/axil_slave.sv",
    "build/eco/rtl/csr.sv",
    "build/eco/rtl/saft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "axil_clk",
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
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saft_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/saft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=limits",
      "+test=bist_traffic",
      "+test=lines",
      "+test=faults +fault=0",
      "+test=faults +fault=1",
      "+test=faults +fault=2",
      "+test=faults +fault=3",
      "+test=faults +fault=4",
      "+test=faults +fault=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/saft_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
