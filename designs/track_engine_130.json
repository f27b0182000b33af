{
  "top": "track_engine",
  "files": [
    "rtl/track_engine.sv",
    "rtl/vote_bank.sv",
    "rtl/radius_unit.sv",
    "rtl/sine_table.sv",
    "rtl/peak_scan.sv",
    "rtl/road_test.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "otb_chip_tb",
    "files": [
      "rtl/async_fifo.sv",
      "rtl/cfd_search.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_reset.sv",
      "rtl/event_builder.sv",
      "rtl/hit_receiver.sv",
      "rtl/hit_select.sv",
      "rtl/iteration_controller.sv",
      "rtl/line_sums.sv",
      "rtl/otb_chip.sv",
      "rtl/output_link.sv",
      "rtl/pad_in.sv",
      "rtl/pad_out.sv",
      "rtl/pad_supply.sv",
      "rtl/peak_exchange.sv",
      "rtl/pmt_receiver.sv",
      "rtl/reset_counter.sv",
      "rtl/road_coefficients.sv",
      "rtl/spi_registers.sv",
      "rtl/spi_slave.sv",
      "rtl/sram_1p_512x64.sv",
      "rtl/sync_2ff.sv",
      "rtl/trigger_pairing.sv",
      "tb/otb_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stop_restart",
      "+test=reset_link +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cam",
      "+test=reset_pmt",
      "+test=reset_partition",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
      "+test=review",
      "+test=overflow",
      "+test=no_crossing",
      "+test=spi_mask",
      "+test=reset_release"
    ],
    "instance": "dut.u_track0"
  },
  "spec": "doc/specification.rst",
  "model": "model/otb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/track_engine.mk",
    "sdc": [
      "sdc/track_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}