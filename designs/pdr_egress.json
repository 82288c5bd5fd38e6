{
  "top": "pdr_egress",
  "files": [
    "rtl/pdr_pkg.sv",
    "rtl/pdr_bus_queues.sv",
    "rtl/pdr_dequeue.sv",
    "rtl/pdr_desc_store.sv",
    "rtl/pdr_egress.sv",
    "rtl/pdr_egress_counters.sv",
    "rtl/pdr_egress_link.sv",
    "rtl/pdr_egress_registers.sv",
    "rtl/pdr_enqueue.sv",
    "rtl/pdr_ident_pick.sv",
    "rtl/pdr_lowest_one.sv",
    "rtl/pdr_queue_engine.sv",
    "rtl/pdr_reset_ctrl.sv",
    "rtl/pdr_scheduler.sv",
    "rtl/pdr_sram_256x48.sv",
    "rtl/pdr_sram_256x64.sv",
    "rtl/pdr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142857,
      "target_ns": 7.142857
    },
    {
      "port": "clk_half",
      "period_ns": 14.285714,
      "target_ns": 14.285714
    },
    {
      "port": "clk_quarter",
      "period_ns": 28.571429,
      "target_ns": 28.571429
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_quarter_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdr_top_tb",
    "files": [
      "rtl/pdr_top.sv",
      "rtl/pdr_clock_gen.sv",
      "rtl/pdr_ingress.sv",
      "rtl/pdr_route_table.sv",
      "rtl/pdr_broadcast.sv",
      "rtl/pdr_repeater.sv",
      "rtl/pdr_counters.sv",
      "rtl/pdr_cut_record.sv",
      "rtl/pdr_axi_slave.sv",
      "rtl/pdr_top_regs.sv",
      "rtl/pdr_reg_master.sv",
      "rtl/pdr_clock_mux.sv",
      "rtl/pdr_clock_gate.sv",
      "tb/pdr_model_pkg.sv",
      "tb/pdr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_egress_0",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=multicast",
      "+test=sched",
      "+test=axi +concurrency",
      "+test=deadline",
      "+test=backpressure,link_hold",
      "+test=overload",
      "+test=reset,reset_cut +reset_half",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=div_sync",
      "+test=reset_min +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pdr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pdr_egress/config.mk",
    "sdc": [
      "flow/constraints/pdr_egress_func.sdc",
      "flow/constraints/pdr_egress_shift.sdc"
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
