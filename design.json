{
  "top": "brg_chip",
  "files": [
    "rtl/async_fifo.sv",
    "rtl/brg_core.sv",
    "rtl/clk_gate.sv",
    "rtl/crc32_word.sv",
    "rtl/mbist.sv",
    "rtl/pick_first.sv",
    "rtl/pick_round.sv",
    "rtl/rdy_sched.sv",
    "rtl/rst_ctl.sv",
    "rtl/rst_sync.sv",
    "rtl/sas_cdc.sv",
    "rtl/sas_port.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/ssp_rx.sv",
    "rtl/ssp_tx.sv",
    "rtl/stage_buf.sv",
    "rtl/sync_bit.sv",
    "rtl/tag_cam.sv",
    "rtl/tag_xlate.sv",
    "rtl/uas_rx.sv",
    "rtl/uas_tx.sv",
    "rtl/usb_cdc.sv",
    "rtl/usb_port.sv",
    "rtl/brg_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk_i",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "usb_clk_i",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sas_clk_i",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n_i",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "brg_tb",
    "files": [
      "tb/brg_tb_pkg.sv",
      "tb/brg_ref_model.sv",
      "tb/brg_scoreboard.sv",
      "tb/brg_usb_host.sv",
      "tb/brg_sas_target.sv",
      "tb/brg_sas_device.sv",
      "tb/brg_env_pkg.sv",
      "tb/usb_ctrl_model.sv",
      "tb/sas_dev_model.sv",
      "tb/spi_master_model.sv",
      "tb/brg_watchdog.sv",
      "tb/brg_runs.sv",
      "tb/brg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read_stream",
      "+test=write_stream",
      "+test=tags",
      "+test=order",
      "+test=errors",
      "+test=aborts",
      "+test=reset_pin +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_soft +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_all +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=regs",
      "+test=sas_start"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/brg_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/brg_func.sdc"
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
