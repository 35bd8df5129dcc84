{
  "top": "dpp_chip",
  "files": [
    "rtl/dpp_clock_gate.sv",
    "rtl/dpp_clock_mux.sv",
    "rtl/dpp_sync.sv",
    "rtl/dpp_reset_sync.sv",
    "rtl/dpp_scan_out.sv",
    "rtl/dpp_sram_history.sv",
    "rtl/dpp_sram_event.sv",
    "rtl/dpp_cdc_fifo.sv",
    "rtl/dpp_adc_rx.sv",
    "rtl/dpp_sequencer.sv",
    "rtl/dpp_cmd_rx.sv",
    "rtl/dpp_regs.sv",
    "rtl/dpp_timestamp.sv",
    "rtl/dpp_event_fifo.sv",
    "rtl/dpp_host_tx.sv",
    "rtl/dpp_differentiator.sv",
    "rtl/dpp_reset_detector.sv",
    "rtl/dpp_divider.sv",
    "rtl/dpp_baseline.sv",
    "rtl/dpp_history.sv",
    "rtl/dpp_pole.sv",
    "rtl/dpp_shaper.sv",
    "rtl/dpp_peak.sv",
    "rtl/dpp_event_builder.sv",
    "rtl/dpp_datapath.sv",
    "rtl/dpp_core.sv",
    "rtl/dpp_chip.sv"
  ],
  "inc": [],
  "defines": {},
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_adc",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_host",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpp_tb",
    "files": [
      "tb/dpp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=idle",
      "+test=two_channel",
      "+test=workload",
      "+test=registers +then=counter_traffic",
      "+test=commands +power_up=test +then=counter_clear",
      "+test=resets +then=counter_resets",
      "+test=alignment +then=link_reset",
      "+test=refit +then=counter_queue,refit_reset",
      "+test=single +then=peak",
      "+test=backpressure +then=counter_cycle",
      "+test=adc_stop +then=counter_missing",
      "+test=extremes +then=counter_saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings_layout.tcl",
    "sdc": [
      "constraints/dpp_chip.func.sdc",
      "constraints/dpp_chip.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
