{
  "top": "otb_chip",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/cfd_search.sv",
    "rtl/clock_gate.sv",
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
    "rtl/peak_scan.sv",
    "rtl/pmt_receiver.sv",
    "rtl/radius_unit.sv",
    "rtl/reset_counter.sv",
    "rtl/reset_sync.sv",
    "rtl/road_coefficients.sv",
    "rtl/road_test.sv",
    "rtl/sine_table.sv",
    "rtl/spi_registers.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/track_engine.sv",
    "rtl/trigger_pairing.sv",
    "rtl/vote_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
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
      "+test=stop_restart,counters_cut,reset_link_edge,idle_t0_places",
      "+test=reset_link,reset_link_valid +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cam,reset_offer,flood_late_frame",
      "+test=reset_pmt,reset_drop",
      "+test=reset_partition,rst_n_link,reset_link_fall",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_spi +verilator+rand+reset+2 +verilator+seed+13",
      "+test=review_no_crossing,end_mark_lost,partial_count",
      "+test=overflow,trigger_queue,frame_numbers",
      "+test=spi_mask,reset_counts,lost_count,idle_frame_marks",
      "+test=corners,link_release,window_numbers"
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
    "config": "flow/otb_chip.mk",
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
