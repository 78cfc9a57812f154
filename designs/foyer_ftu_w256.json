{
  "top": "foyer_ftu",
  "files": [
    "rtl/ftu_sync.sv",
    "rtl/ftu_reset_sync.sv",
    "rtl/ftu_clock_mux.sv",
    "rtl/ftu_clock_gate.sv",
    "rtl/w256/ftu_sram_256x256.sv",
    "rtl/w256/ftu_row_control.sv",
    "rtl/ftu_descriptor.sv",
    "rtl/ftu_registers.sv",
    "rtl/w256/ftu_ingress.sv",
    "rtl/w256/ftu_line_buffer.sv",
    "rtl/w256/ftu_inset_buffer.sv",
    "rtl/ftu_lane.sv",
    "rtl/ftu_stitch.sv",
    "rtl/ftu_packer.sv",
    "rtl/w256/foyer_ftu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "desc_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "desc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftu_tb",
    "files": [
      "tb/ftu_ref_pkg.sv",
      "tb/ftu_bench_pkg.sv",
      "tb/ftu_reg_master.sv",
      "tb/ftu_link_source.sv",
      "tb/ftu_desc_source.sv",
      "tb/ftu_panel_sink.sv",
      "tb/ftu_frame_model.sv",
      "tb/ftu_row_builder.sv",
      "tb/ftu_host.sv",
      "tb/ftu_video_runs.sv",
      "tb/ftu_control_runs.sv",
      "tb/ftu_reset_runs.sv",
      "tb/ftu_irq_runs.sv",
      "tb/ftu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/case_full.hex",
      "tests/cases/case_plain.hex",
      "tests/cases/case_edges.hex",
      "tests/cases/case_inset.hex"
    ],
    "seconds": 8,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=frame",
      "+test=gating",
      "+test=inset",
      "+test=descriptor",
      "+test=strobe",
      "+test=late",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_desc",
      "+test=reset_reg"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ftu_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/configs/foyer_ftu_w256.tcl",
    "sdc": [
      "constraints/w256/func.sdc",
      "constraints/w256/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
