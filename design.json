{
  "top": "eqic",
  "files": [
    "rtl/frame_schedule_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/regs_synchronizer.sv",
    "rtl/regs_crossing.sv",
    "rtl/axi_regs.sv",
    "rtl/cancel_unit.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/chip_buffer.sv",
    "rtl/code_generator.sv",
    "rtl/despreader.sv",
    "rtl/frame_sequencer.sv",
    "rtl/lane.sv",
    "rtl/lane_reduce.sv",
    "rtl/lms_error.sv",
    "rtl/sample_port.sv",
    "rtl/sample_window.sv",
    "rtl/symbol_fifo.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/tap_memory.sv",
    "rtl/tap_service.sv",
    "rtl/memory_test.sv",
    "rtl/eqic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "ctl_clk", "period_ns": 14.54, "target_ns": 14.54}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eqic_tb",
    "files": [
      "tb/sram_model_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/sample_source.sv",
      "tb/symbol_sink.sv",
      "tb/port_monitor.sv",
      "tb/eqic_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_dp",
      "+test=reset_ctl",
      "+test=first_access",
      "+test=backpressure",
      "+test=commit",
      "+test=commit_wrap",
      "+test=start_pos",
      "+test=frame_wrap",
      "+test=reset_armed",
      "+test=reset_tap",
      "+test=axi_meet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eqic_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
