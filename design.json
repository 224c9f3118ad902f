{
  "top": "lamoni_chip",
  "files": [
    "rtl/lamoni_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/metal_revision.sv",
    "rtl/cdc_fifo.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/prefix_or.sv",
    "rtl/round_robin.sv",
    "rtl/event_counter.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/out_ctrl.sv",
    "rtl/port_reset.sv",
    "rtl/hdr_unit.sv",
    "rtl/buf_ctrl.sv",
    "rtl/buf_group.sv",
    "rtl/lookup.sv",
    "rtl/out_arb.sv",
    "rtl/xbar.sv",
    "rtl/spi_port.sv",
    "rtl/regfile.sv",
    "rtl/mbist.sv",
    "rtl/lamoni_core.sv",
    "rtl/lamoni_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_link",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "spi_sck",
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
    "top": "lamoni_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/link_agent.sv",
      "tb/spi_agent.sv",
      "tb/lamoni_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=idle +seed=3",
      "+test=busy8 +seed=4",
      "+test=bist +seed=5",
      "+test=resets +seed=6",
      "+test=errors +seed=8",
      "+test=flow +seed=9",
      "+test=models +seed=11",
      "+test=backlog +seed=12",
      "+test=random_burst +seed=32",
      "+test=drop_count +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut30mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
