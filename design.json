{
  "top": "dmi",
  "files": [
    "rtl/dmi_pkg.sv",
    "rtl/dmi_adder.sv",
    "rtl/dmi_sync.sv",
    "rtl/dmi_copy.sv",
    "rtl/dmi_reset_sync.sv",
    "rtl/dmi_clock_gate.sv",
    "rtl/dmi_sram_map.sv",
    "rtl/dmi_sram_word.sv",
    "rtl/dmi_divider.sv",
    "rtl/dmi_i2f.sv",
    "rtl/dmi_f2i.sv",
    "rtl/dmi_fadd.sv",
    "rtl/dmi_fmul.sv",
    "rtl/dmi_rsqrt_seed.sv",
    "rtl/dmi_recip_seed.sv",
    "rtl/dmi_flat_seed.sv",
    "rtl/dmi_flag.sv",
    "rtl/dmi_solver.sv",
    "rtl/dmi_acq_if.sv",
    "rtl/dmi_decoder.sv",
    "rtl/dmi_sequencer.sv",
    "rtl/dmi_queue.sv",
    "rtl/dmi_prescan.sv",
    "rtl/dmi_fetch.sv",
    "rtl/dmi_lane.sv",
    "rtl/dmi_out.sv",
    "rtl/dmi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_acq",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmi_tb",
    "files": [
      "tb/dmi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=config",
      "+test=flat",
      "+test=kink",
      "+test=stall +seed=2",
      "+test=queue_full",
      "+test=frames",
      "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_acq +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_both +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=scan +scan_mode",
      "+test=throughput",
      "+test=virus +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmi_model",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "group_cycles_two_lane_equiv",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
