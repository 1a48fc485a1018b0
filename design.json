{
  "top": "mcdi",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/front_end.sv",
    "rtl/line_arbiter.sv",
    "rtl/line_buffer.sv",
    "rtl/line_writer.sv",
    "rtl/match_lane.sv",
    "rtl/match_window.sv",
    "rtl/normalizer.sv",
    "rtl/peak_tracker.sv",
    "rtl/reg_file.sv",
    "rtl/revision_tie.sv",
    "rtl/ring_node.sv",
    "rtl/scheduler.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_port.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/twiddle_rom.sv",
    "rtl/vector_assigner.sv",
    "rtl/vector_table.sv",
    "rtl/vt_filter.sv",
    "rtl/window_bank.sv",
    "rtl/window_builder.sv",
    "rtl/xbus_stages.sv",
    "rtl/mcdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcdi_tb",
    "files": [
      "tb/mcdi_tb_pkg.sv",
      "tb/mcdi_tb_source.sv",
      "tb/mcdi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=parity",
      "+test=motion",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ring_sweep",
      "+test=framing",
      "+test=content",
      "+test=xbus"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mcdi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcdi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_field_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
