{
  "top": "hammerhead",
  "files": [
    "rtl/hammerhead.sv",
    "rtl/hh_adc_capture.sv",
    "rtl/hh_async_fifo.sv",
    "rtl/hh_bfp_adder.sv",
    "rtl/hh_bfp_normalize.sv",
    "rtl/hh_booth_multiplier.sv",
    "rtl/hh_clock_gate.sv",
    "rtl/hh_clock_mux.sv",
    "rtl/hh_clock_reset.sv",
    "rtl/hh_complex_multiplier.sv",
    "rtl/hh_core.sv",
    "rtl/hh_correct.sv",
    "rtl/hh_delay_line.sv",
    "rtl/hh_error_terms.sv",
    "rtl/hh_lane.sv",
    "rtl/hh_measure.sv",
    "rtl/hh_nco.sv",
    "rtl/hh_normalize.sv",
    "rtl/hh_pad_in.sv",
    "rtl/hh_pad_iovdd.sv",
    "rtl/hh_pad_iovss.sv",
    "rtl/hh_pad_out.sv",
    "rtl/hh_pad_reserved.sv",
    "rtl/hh_pad_vdd.sv",
    "rtl/hh_pad_vss.sv",
    "rtl/hh_point_table.sv",
    "rtl/hh_prefix_adder.sv",
    "rtl/hh_reciprocal.sv",
    "rtl/hh_regs.sv",
    "rtl/hh_reset_sync.sv",
    "rtl/hh_settle.sv",
    "rtl/hh_spi.sv",
    "rtl/hh_sram_1024x64.sv",
    "rtl/hh_sram_512x32.sv",
    "rtl/hh_sync.sv",
    "rtl/hh_trace.sv",
    "rtl/hh_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hh_tb",
    "files": [
      "tb/hh_adc_source.sv",
      "tb/hh_synth_model.sv",
      "tb/hh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=memories",
      "+test=resets",
      "+test=errors",
      "+test=synthesizer",
      "+test=lanes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hh_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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