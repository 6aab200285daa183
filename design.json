{
  "top": "rpe_top",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/axi_slice.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/serial_remainder.sv",
    "rtl/burst_queue.sv",
    "rtl/earliest_deadline.sv",
    "rtl/deadline_queue.sv",
    "rtl/gated_register.sv",
    "rtl/cfg_axil.sv",
    "rtl/cfg_regs.sv",
    "rtl/cap_staging.sv",
    "rtl/cap_packer.sv",
    "rtl/idx_search.sv",
    "rtl/edf_sched.sv",
    "rtl/ra_engine.sv",
    "rtl/ra_buffer.sv",
    "rtl/pb_output.sv",
    "rtl/rpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "model/rpe_ref_model.sv",
      "tb/rpe_tb_pkg.sv",
      "tb/handshake_check.sv",
      "tb/cap_source.sv",
      "tb/pb_sink.sv",
      "tb/dram_model.sv",
      "tb/ssd_model.sv",
      "tb/axil_driver.sv",
      "tb/config_copy.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=seeks",
      "+test=backpressure",
      "+test=errors",
      "+test=resets",
      "+test=fewer",
      "+test=gaps",
      "+test=queues",
      "+test=replay",
      "+test=follow",
      "+test=laps",
      "+test=reset_race"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpe_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rpe_top_func.sdc"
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