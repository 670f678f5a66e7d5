{
  "top": "marb",
  "files": [
    "rtl/marb_pkg.sv",
    "rtl/marb.sv",
    "rtl/marb_arbiter.sv",
    "rtl/marb_cfg.sv",
    "rtl/marb_cfg_regs.sv",
    "rtl/marb_clock_gate.sv",
    "rtl/marb_cut_point.sv",
    "rtl/marb_dn.sv",
    "rtl/marb_out_fifo.sv",
    "rtl/marb_port.sv",
    "rtl/marb_rdist.sv",
    "rtl/marb_req_queue.sv",
    "rtl/marb_reset_sync.sv",
    "rtl/marb_ring_station.sv",
    "rtl/marb_rob.sv",
    "rtl/marb_sram_128x64.sv",
    "rtl/marb_sync.sv",
    "rtl/marb_version_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "marb_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_R.v",
      "tb/cells/AND2x2_ASAP7_75t_R.v",
      "tb/cells/BUFx2_ASAP7_75t_R.v",
      "tb/cells/TIEHIx1_ASAP7_75t_R.v",
      "tb/cells/TIELOx1_ASAP7_75t_R.v",
      "model/marb_ref_pkg.sv",
      "tb/marb_tb_pkg.sv",
      "tb/marb_tb_master.sv",
      "tb/marb_tb_noc.sv",
      "tb/marb_tb_ring.sv",
      "tb/marb_tb_monitor.sv",
      "tb/marb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=order,read_hold,rready_stall",
      "+test=priority",
      "+test=age",
      "+test=classes",
      "+test=writes",
      "+test=workload",
      "+test=grant_rate",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/marb_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/marb_func.sdc"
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
