{
  "top": "cahaba",
  "files": [
    "rtl/cahaba_sync.sv",
    "rtl/cahaba_clock_gate.sv",
    "rtl/cahaba_clock_mux.sv",
    "rtl/cahaba_reset_mux.sv",
    "rtl/cahaba_sram.sv",
    "rtl/cahaba_pad_in.sv",
    "rtl/cahaba_pad_out.sv",
    "rtl/cahaba_pad_supply.sv",
    "rtl/cahaba_clocking.sv",
    "rtl/cahaba_capture.sv",
    "rtl/cahaba_pn_gen.sv",
    "rtl/cahaba_nco.sv",
    "rtl/cahaba_sine_table.sv",
    "rtl/cahaba_block_scaler.sv",
    "rtl/cahaba_lane.sv",
    "rtl/cahaba_energy.sv",
    "rtl/cahaba_loops.sv",
    "rtl/cahaba_lock_stats.sv",
    "rtl/cahaba_bit_sync.sv",
    "rtl/cahaba_lock_fsm.sv",
    "rtl/cahaba_spi.sv",
    "rtl/cahaba_regs.sv",
    "rtl/cahaba_core.sv",
    "rtl/cahaba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "adc_clk",
      "period_ns": 40.716,
      "target_ns": 40.716
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cahaba_tb",
    "files": [
      "tb/cahaba_model.sv",
      "tb/cahaba_pins.sv",
      "tb/cahaba_bench.sv",
      "tb/cahaba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +adc_ppm=-150",
      "+test=resets",
      "+test=fifo",
      "+test=false_locks",
      "+test=window",
      "+test=wrap",
      "+test=bitsync",
      "+test=lanes",
      "+test=scaling",
      "+test=reset_slots",
      "+test=park_slots",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cahaba_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cahaba_func.sdc",
      "constraints/cahaba_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
