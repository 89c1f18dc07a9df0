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
      "tb/march_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/sample_source.sv",
      "tb/symbol_sink.sv",
      "tb/port_monitor.sv",
      "tb/eqic_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_dp +self_test=fault +sram_fault=u_raw_buffer_0,stuck,45,7,1 +stall=stop_reset",
      "+test=reset_ctl +self_test=fault +sram_fault=u_raw_buffer_1,coupling,9,3,rise,12,3,1 +stall=control_reset",
      "+test=first_access +self_test=fault +sram_fault=u_cancel_buffer_0,alias,130,2 +stop=start_in_flush",
      "+test=backpressure +self_test=fault +sram_fault=u_cancel_buffer_1,coupling,9,30,fall,250,0,invert +stall=holds",
      "+test=commit +self_test=refused +sram_fault=u_raw_buffer,stuck,128,16,1",
      "+test=commit_wrap +self_test=fault +sram_fault=g_tap[0],stuck,63,63,0",
      "+test=start_pos +self_test=pass +stall=paced",
      "+test=frame_wrap +self_test=fault +sram_fault=g_tap[1],coupling,40,12,rise,41,12,1",
      "+test=reset_armed +self_test=resets +sram_fault=g_tap,stuck,5,40,1",
      "+test=reset_tap +self_test=fault +sram_fault=g_tap[2],alias,0,33 +stop=offer_through_stop",
      "+test=axi_meet +self_test=scan +stall=clear"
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
