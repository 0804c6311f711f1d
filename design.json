{
  "top": "davao_tas",
  "files": [
    "rtl/tas_pkg.sv",
    "rtl/tas_crc_pkg.sv",
    "rtl/davao_tas.sv",
    "rtl/tas_ahb_slave.sv",
    "rtl/tas_async_fifo.sv",
    "rtl/tas_clamp_and.sv",
    "rtl/tas_clock_control.sv",
    "rtl/tas_clock_gate.sv",
    "rtl/tas_clock_mux.sv",
    "rtl/tas_config_sync.sv",
    "rtl/tas_copy_reg.sv",
    "rtl/tas_datapath.sv",
    "rtl/tas_gate_scheduler.sv",
    "rtl/tas_list_memory.sv",
    "rtl/tas_mbist.sv",
    "rtl/tas_power_sequencer.sv",
    "rtl/tas_registers.sv",
    "rtl/tas_reset_sync.sv",
    "rtl/tas_rx_egress.sv",
    "rtl/tas_rx_reassembly.sv",
    "rtl/tas_scan_cell.sv",
    "rtl/tas_sram_1p_256x32.sv",
    "rtl/tas_sram_2p_512x32.sv",
    "rtl/tas_statistics.sv",
    "rtl/tas_sync.sv",
    "rtl/tas_tap.sv",
    "rtl/tas_time_base.sv",
    "rtl/tas_tx_aggregator.sv",
    "rtl/tas_tx_ingress.sv",
    "rtl/tas_tx_merge.sv",
    "rtl/tas_tx_selector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "line_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "line_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "davao_tas_tb",
    "files": [
      "tb/tas_tb_pkg.sv",
      "tb/tas_tb_ahb_master.sv",
      "tb/tas_tb_tap_driver.sv",
      "tb/tas_tb_tx_source.sv",
      "tb/tas_tb_rx_sink.sv",
      "tb/tas_tb_gmii_port.sv",
      "tb/davao_tas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=figures",
      "+test=preempt",
      "+test=resets",
      "+test=power",
      "+test=tap",
      "+test=ahb",
      "+test=review",
      "+test=switch",
      "+test=frames",
      "+test=schedule"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tas_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/davao_tas_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
