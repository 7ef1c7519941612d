{
  "top": "nikau_cle",
  "files": [
    "rtl/cle_pkg.sv",
    "rtl/cle_sync.sv",
    "rtl/cle_reset_sync.sv",
    "rtl/cle_clock_gate.sv",
    "rtl/cle_clock_forward.sv",
    "rtl/cle_sram_256x128.sv",
    "rtl/cle_sram_256x64.sv",
    "rtl/cle_cdc_bus.sv",
    "rtl/cle_capture.sv",
    "rtl/cle_comp_slice.sv",
    "rtl/cle_compressor.sv",
    "rtl/cle_comp_select.sv",
    "rtl/cle_packer.sv",
    "rtl/cle_log_bank.sv",
    "rtl/cle_log_manager.sv",
    "rtl/cle_tx_fifo.sv",
    "rtl/cle_crc32.sv",
    "rtl/cle_framer.sv",
    "rtl/cle_lane_tx.sv",
    "rtl/cle_ack_rx.sv",
    "rtl/cle_io_hold.sv",
    "rtl/cle_commit.sv",
    "rtl/cle_apb_regs.sv",
    "rtl/nikau_cle.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_tx",   "period_ns": 1.25,  "target_ns": 1.25},
    {"port": "clk_ack",  "period_ns": 2.5,   "target_ns": 2.5},
    {"port": "pclk",     "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tx_n",  "active": "low", "sync": false},
    {"port": "rst_ack_n", "active": "low", "sync": false},
    {"port": "presetn",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nikau_cle_tb",
    "files": ["tb/nikau_cle_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=encodings",
      "+test=rst_core",
      "+test=rst_tx",
      "+test=rst_ack +then=ack_faults",
      "+test=rst_apb +then=preset_status",
      "+test=release",
      "+test=registers",
      "+test=close_guard +then=epoch_wrap",
      "+test=ack_clock_late",
      "+test=reset_outputs +then=core_pulse,hold_tx_reset,preset_session,old_session_ack"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cle_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_link_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
