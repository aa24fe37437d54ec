{
  "top": "cmb_cache",
  "files": [
    "rtl/cmb_pkg.sv",
    "rtl/cmb_async_fifo.sv",
    "rtl/cmb_axi_rd.sv",
    "rtl/cmb_cache.sv",
    "rtl/cmb_clock_gate.sv",
    "rtl/cmb_cmd_fifo.sv",
    "rtl/cmb_counters.sv",
    "rtl/cmb_cpl_fifo.sv",
    "rtl/cmb_host_if.sv",
    "rtl/cmb_regs.sv",
    "rtl/cmb_reset_ctrl.sv",
    "rtl/cmb_return_net.sv",
    "rtl/cmb_rob.sv",
    "rtl/cmb_rob_slots.sv",
    "rtl/cmb_rob_window.sv",
    "rtl/cmb_slice.sv",
    "rtl/cmb_slice_fill.sv",
    "rtl/cmb_slice_inq.sv",
    "rtl/cmb_slice_miss.sv",
    "rtl/cmb_slice_mreq.sv",
    "rtl/cmb_slice_pipe.sv",
    "rtl/cmb_slice_ret.sv",
    "rtl/cmb_slice_tags.sv",
    "rtl/cmb_splitter.sv",
    "rtl/cmb_sram_256x128.sv",
    "rtl/cmb_sram_256x256.sv",
    "rtl/cmb_sram_256x64.sv",
    "rtl/cmb_sync.sv",
    "rtl/cmb_tag_state.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmb_cache_tb",
    "files": [
      "tb/cmb_tb_pkg.sv",
      "tb/cmb_tb_ahb_check.sv",
      "tb/cmb_tb_ahb_master.sv",
      "tb/cmb_tb_axi_check.sv",
      "tb/cmb_tb_axi_slave.sv",
      "tb/cmb_tb_cpl_monitor.sv",
      "tb/cmb_tb_host_check.sv",
      "tb/cmb_tb_host_driver.sv",
      "tb/cmb_cache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=notify,notify_order",
      "+test=errors,cpl_credit_share",
      "+test=window,window_move,idle_pulse,ahb_transfers",
      "+test=reset_host",
      "+test=reset_core,cpl_reset_tail",
      "+test=reset_fab",
      "+test=tags",
      "+test=model_cases",
      "+test=random +seed=1",
      "+test=random +seed=6 +resets=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cmb_ref.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_256x256",
      "model": [
        "tb/models/fakeram7_256x256.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "cmb_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cmb_cache/setup.tcl",
    "sdc": [
      "constraints/cmb_cache.func.sdc",
      "constraints/cmb_cache.shift.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_hit_beats_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
