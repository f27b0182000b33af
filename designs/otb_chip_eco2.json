{
  "top": "otb_chip",
  "files": [
    "build/eco2/rtl/async_fifo.sv",
    "build/eco2/rtl/cfd_search.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/clock_mux.sv",
    "build/eco2/rtl/clock_reset.sv",
    "build/eco2/rtl/event_builder.sv",
    "build/eco2/rtl/hit_receiver.sv",
    "build/eco2/rtl/hit_select.sv",
    "build/eco2/rtl/iteration_controller.sv",
    "build/eco2/rtl/line_sums.sv",
    "build/eco2/rtl/otb_chip.sv",
    "build/eco2/rtl/output_link.sv",
    "build/eco2/rtl/pad_in.sv",
    "build/eco2/rtl/pad_out.sv",
    "build/eco2/rtl/pad_supply.sv",
    "build/eco2/rtl/peak_exchange.sv",
    "build/eco2/rtl/peak_scan.sv",
    "build/eco2/rtl/pmt_receiver.sv",
    "build/eco2/rtl/radius_unit.sv",
    "build/eco2/rtl/reset_counter.sv",
    "build/eco2/rtl/reset_sync.sv",
    "build/eco2/rtl/road_coefficients.sv",
    "build/eco2/rtl/road_test.sv",
    "build/eco2/rtl/sine_table.sv",
    "build/eco2/rtl/spi_registers.sv",
    "build/eco2/rtl/spi_slave.sv",
    "build/eco2/rtl/sram_1p_512x64.sv",
    "build/eco2/rtl/sram_2p_512x32.sv",
    "build/eco2/rtl/sync_2ff.sv",
    "build/eco2/rtl/track_engine.sv",
    "build/eco2/rtl/trigger_pairing.sv",
    "build/eco2/rtl/vote_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "cam_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pmt_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
      "+test=reset_link,reset_link_valid +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cam,reset_offer",
      "+test=reset_pmt,reset_drop",
      "+test=reset_partition,rst_n_link",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_spi +verilator+rand+reset+2 +verilator+seed+13",
      "+test=review_no_crossing",
      "+test=overflow",
      "+test=spi_mask",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/otb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "track_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/otb_chip_eco2.mk",
    "sdc": [
      "sdc/otb_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_hit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}