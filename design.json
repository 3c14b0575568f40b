{
  "top": "bodensee_acq",
  "files": [
    "rtl/acq_lanes_5.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_port_check.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_twiddle.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_bank_switch.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_fill.sv",
    "rtl/acq_detect.sv",
    "rtl/acq_scheduler.sv",
    "rtl/acq_registers.sv",
    "rtl/acq_register_port.sv",
    "rtl/acq_handoff.sv",
    "rtl/bodensee_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bodensee_acq_tb",
    "files": [
      "tb/bodensee_acq_checks.sv",
      "tb/bodensee_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_port",
      "+test=rearm",
      "+test=overrun",
      "+test=fullscale",
      "+test=short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/bodensee_acq.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "sweep_cycles_at_4_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
