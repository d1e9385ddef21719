{
  "top": "pos_top",
  "files": [
    "rtl/pos_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_bist.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_sched.sv",
    "rtl/tx_crc.sv",
    "rtl/tx_expander.sv",
    "rtl/tx_realign.sv",
    "rtl/tx_scrambler.sv",
    "rtl/tx_map_if.sv",
    "rtl/rx_map_if.sv",
    "rtl/rx_descrambler.sv",
    "rtl/rx_delineator.sv",
    "rtl/rx_compactor.sv",
    "rtl/rx_realign.sv",
    "rtl/rx_crc.sv",
    "rtl/rx_tm_if.sv",
    "rtl/pos_port.sv",
    "rtl/apb_slave.sv",
    "rtl/apb_cdc.sv",
    "rtl/port_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/nb_pipe.sv",
    "rtl/pos_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2337,
      "target_ns": 7.2337
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pos_top_tb",
    "files": [
      "tb/pos_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_apb",
      "+test=calendar",
      "+test=underrun",
      "+test=counters",
      "+test=long_frames",
      "+test=bist",
      "+test=bist_fault +sram_fault_port=2 +sram_fault_ram=u_ram_data1 +sram_fault_bit=17 +sram_fault_value=1",
      "+test=bist_fault +sram_fault_port=0 +sram_fault_ram=u_ram_tag +sram_fault_bit=5 +sram_fault_value=0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pos_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "pos_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pos_top/settings.tcl",
    "sdc": [
      "constraints/pos_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
