{
  "top": "riverton_d2d",
  "files": [
    "rtl/riverton_pkg.sv",
    "rtl/sync_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync_voted.sv",
    "rtl/voted_register.sv",
    "rtl/voted_bitmap.sv",
    "rtl/gray_pointer_send.sv",
    "rtl/gray_pointer_receive.sv",
    "rtl/async_fifo.sv",
    "rtl/event_sync.sv",
    "rtl/config_sync.sv",
    "rtl/clock_monitor.sv",
    "rtl/secded_encoder.sv",
    "rtl/secded_decoder.sv",
    "rtl/crc32_flit.sv",
    "rtl/sram_512x32.sv",
    "rtl/replay_buffer.sv",
    "rtl/reorder_buffer.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_framer.sv",
    "rtl/tracker_tx.sv",
    "rtl/rx_deframer.sv",
    "rtl/tracker_rx.sv",
    "rtl/rx_unpacker.sv",
    "rtl/apb_registers.sv",
    "rtl/domain_control.sv",
    "rtl/riverton_d2d.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_ltx",  "period_ns": 20.0,   "target_ns": 20.0},
    {"port": "clk_lrx",  "period_ns": 19.994, "target_ns": 19.994},
    {"port": "clk_apb",  "period_ns": 40.0,   "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "riverton_d2d_tb",
    "files": ["rtl/riverton_pkg.sv", "tb/reference_model.sv", "tb/riverton_d2d_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stops",
      "+test=resend",
      "+test=link_errors",
      "+test=inject",
      "+test=apb",
      "+test=restart",
      "+test=review",
      "+test=cases",
      "+test=findings",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/reference_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/riverton_d2d_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
