{
  "top": "foyer_ftu",
  "files": [
    "build/eco/src/rtl/ftu_sync.sv",
    "build/eco/src/rtl/ftu_reset_sync.sv",
    "build/eco/src/rtl/ftu_clock_mux.sv",
    "build/eco/src/rtl/ftu_clock_gate.sv",
    "build/eco/src/rtl/ftu_sram_256x128.sv",
    "build/eco/src/rtl/ftu_row_control.sv",
    "build/eco/src/rtl/ftu_descriptor.sv",
    "build/eco/src/rtl/ftu_registers.sv",
    "build/eco/src/rtl/ftu_ingress.sv",
    "build/eco/src/rtl/ftu_line_buffer.sv",
    "build/eco/src/rtl/ftu_inset_buffer.sv",
    "build/eco/src/rtl/ftu_lane.sv",
    "build/eco/src/rtl/ftu_stitch.sv",
    "build/eco/src/rtl/ftu_packer.sv",
    "build/eco/src/rtl/foyer_ftu.sv"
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
      "build/eco/src/tb/ftu_ref_pkg.sv",
      "build/eco/src/tb/ftu_bench_pkg.sv",
      "build/eco/src/tb/ftu_reg_master.sv",
      "build/eco/src/tb/ftu_link_source.sv",
      "build/eco/src/tb/ftu_desc_source.sv",
      "build/eco/src/tb/ftu_panel_sink.sv",
      "build/eco/src/tb/ftu_frame_model.sv",
      "build/eco/src/tb/ftu_row_builder.sv",
      "build/eco/src/tb/ftu_host.sv",
      "build/eco/src/tb/ftu_video_runs.sv",
      "build/eco/src/tb/ftu_control_runs.sv",
      "build/eco/src/tb/ftu_reset_runs.sv",
      "build/eco/src/tb/ftu_irq_runs.sv",
      "build/eco/src/tb/ftu_tb.sv"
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
