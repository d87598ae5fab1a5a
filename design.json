{
  "top": "gpf_top",
  "files": [
    "rtl/gpf_pkg.sv",
    "rtl/gpf_bank_pkg.sv",
    "rtl/gpf_addr_hash.sv",
    "rtl/gpf_bank_flags.sv",
    "rtl/gpf_bank_input.sv",
    "rtl/gpf_bank_lines.sv",
    "rtl/gpf_bank_lookup.sv",
    "rtl/gpf_bank_memories.sv",
    "rtl/gpf_bank_pick.sv",
    "rtl/gpf_bank_return.sv",
    "rtl/gpf_bank_slots.sv",
    "rtl/gpf_barrier_log.sv",
    "rtl/gpf_bist_top.sv",
    "rtl/gpf_clock_gate.sv",
    "rtl/gpf_drain_path.sv",
    "rtl/gpf_drain_pick.sv",
    "rtl/gpf_epoch_ctrl.sv",
    "rtl/gpf_host_port.sv",
    "rtl/gpf_mbist.sv",
    "rtl/gpf_media_port.sv",
    "rtl/gpf_reg_port.sv",
    "rtl/gpf_regs.sv",
    "rtl/gpf_reset_sync.sv",
    "rtl/gpf_sram_128x64.sv",
    "rtl/gpf_sram_256x128.sv",
    "rtl/gpf_sram_256x64.sv",
    "rtl/gpf_sram_32x46.sv",
    "rtl/gpf_sram_64x256.sv",
    "rtl/gpf_staging.sv",
    "rtl/gpf_sync.sv",
    "rtl/gpf_tap.sv",
    "rtl/gpf_xbar.sv",
    "rtl/gpf_bank.sv",
    "rtl/gpf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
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
    "top": "gpf_tb",
    "files": [
      "tb/gpf_ref_model.sv",
      "tb/gpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=burst",
      "+test=workload",
      "+test=barriers",
      "+test=same_address",
      "+test=host_loss",
      "+test=resets",
      "+test=registers",
      "+test=media_errors",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/gpf_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_64x256",
    "gpf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gpf_top/config.mk",
    "sdc": [
      "constraints/gpf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
