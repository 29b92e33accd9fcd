{
  "top": "saft",
  "files": [
    "rtl/saft_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/mbist_checker.sv",
    "rtl/sram_512x32.sv",
    "rtl/axis_ingest.sv",
    "rtl/tracker_divider.sv",
    "rtl/lateral_tracker.sv",
    "rtl/capture_buffer.sv",
    "rtl/linearizer_sqrt.sv",
    "rtl/depth_linearizer.sv",
    "rtl/window_writer.sv",
    "rtl/das_read_unit.sv",
    "rtl/das_adder_tree.sv",
    "rtl/das_engine.sv",
    "rtl/image_output.sv",
    "rtl/mbist_controller.sv",
    "rtl/axil_slave.sv",
    "rtl/csr.sv",
    "rtl/saft.sv"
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
