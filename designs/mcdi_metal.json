{
  "top": "mcdi",
  "files": [
    "build/metal/source/rtl/clock_gate.sv",
    "build/metal/source/rtl/cordic_rotate.sv",
    "build/metal/source/rtl/cordic_vector.sv",
    "build/metal/source/rtl/fft_butterfly.sv",
    "build/metal/source/rtl/fft_engine.sv",
    "build/metal/source/rtl/front_end.sv",
    "build/metal/source/rtl/line_arbiter.sv",
    "build/metal/source/rtl/line_buffer.sv",
    "build/metal/source/rtl/line_writer.sv",
    "build/metal/source/rtl/match_lane.sv",
    "build/metal/source/rtl/match_window.sv",
    "build/metal/source/rtl/normalizer.sv",
    "build/metal/source/rtl/peak_tracker.sv",
    "build/metal/source/rtl/reg_file.sv",
    "build/metal/source/rtl/revision_tie.sv",
    "build/metal/source/rtl/ring_node.sv",
    "build/metal/source/rtl/scheduler.sv",
    "build/metal/source/rtl/sram_512x64.sv",
    "build/metal/source/rtl/stream_port.sv",
    "build/metal/source/rtl/sync_bit.sv",
    "build/metal/source/rtl/sync_reset.sv",
    "build/metal/source/rtl/twiddle_rom.sv",
    "build/metal/source/rtl/vector_assigner.sv",
    "build/metal/source/rtl/vector_table.sv",
    "build/metal/source/rtl/vt_filter.sv",
    "build/metal/source/rtl/window_bank.sv",
    "build/metal/source/rtl/window_builder.sv",
    "build/metal/source/rtl/xbus_stages.sv",
    "build/metal/source/rtl/mcdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/metal/source/tb/mcdi_tb_pkg.sv",
      "build/metal/source/tb/mcdi_tb_source.sv",
      "build/metal/source/tb/mcdi_tb.sv"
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
