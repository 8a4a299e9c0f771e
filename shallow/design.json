{
  "top": "dcc_chip",
  "files": [
    "build/shallow/src/rtl/dcc_sync.sv",
    "build/shallow/src/rtl/dcc_reset_sync.sv",
    "build/shallow/src/rtl/dcc_clock_gate.sv",
    "build/shallow/src/rtl/dcc_clock_invert.sv",
    "build/shallow/src/rtl/dcc_sram_2p.sv",
    "build/shallow/src/rtl/dcc_pad_in.sv",
    "build/shallow/src/rtl/dcc_pad_out.sv",
    "build/shallow/src/rtl/dcc_pad_supply.sv",
    "build/shallow/src/rtl/dcc_decode_8b10b.sv",
    "build/shallow/src/rtl/dcc_link_rx.sv",
    "build/shallow/src/rtl/dcc_deframer.sv",
    "build/shallow/src/rtl/dcc_lane.sv",
    "build/shallow/src/rtl/dcc_link_fifo.sv",
    "build/shallow/src/rtl/dcc_lane_ctrl.sv",
    "build/shallow/src/rtl/dcc_pack_network.sv",
    "build/shallow/src/rtl/dcc_record_buffer.sv",
    "build/shallow/src/rtl/dcc_out_framer.sv",
    "build/shallow/src/rtl/dcc_pack_path.sv",
    "build/shallow/src/rtl/dcc_event_counter.sv",
    "build/shallow/src/rtl/dcc_high_water.sv",
    "build/shallow/src/rtl/dcc_revision_id.sv",
    "build/shallow/src/rtl/dcc_cmd_decoder.sv",
    "build/shallow/src/rtl/dcc_core.sv",
    "build/shallow/src/rtl/dcc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rx_clk_a",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "rx_clk_b",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dcc_tb",
    "files": [
      "build/shallow/src/tb/dcc_tb_pkg.sv",
      "build/shallow/src/tb/dcc_tb_monitor.sv",
      "build/shallow/src/tb/dcc_tb.sv"
    ],
    "inc": [
      "build/shallow/src/tb"
    ],
    "data": [
      "build/shallow/src/tests/cases/model"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bursts",
      "+test=model",
      "+test=resets +seed=1",
      "+test=resets +seed=7",
      "+test=lanes +seed=3",
      "+test=commands",
      "+test=errors",
      "+test=overflow",
      "+test=directed",
      "+test=reset_edges +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/shallow/src/model/dcc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/levels/dcc_chip_shallow.mk",
    "sdc": [
      "constraints/dcc_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
