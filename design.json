{
  "top": "lyrebird_ceq",
  "files": [
    "rtl/common/ceq_clock_gate.sv",
    "rtl/common/ceq_reset_sync.sv",
    "rtl/common/ceq_sram_256x64.sv",
    "rtl/common/ceq_sram_512x64.sv",
    "rtl/common/ceq_sram_64x64.sv",
    "rtl/common/ceq_sync.sv",
    "rtl/carrier/ceq_carrier.sv",
    "rtl/carrier/ceq_error_step.sv",
    "rtl/carrier/ceq_mac_lane.sv",
    "rtl/carrier/ceq_mbist_collar.sv",
    "rtl/carrier/ceq_normalizer.sv",
    "rtl/carrier/ceq_pilot_reference.sv",
    "rtl/carrier/ceq_port_registers.sv",
    "rtl/carrier/ceq_registers.sv",
    "rtl/carrier/ceq_ring_writer.sv",
    "rtl/carrier/ceq_sample_stream.sv",
    "rtl/carrier/ceq_sample_window.sv",
    "rtl/carrier/ceq_sequencer.sv",
    "rtl/carrier/ceq_tap_writer.sv",
    "rtl/top/ceq_descrambler.sv",
    "rtl/top/ceq_despreader.sv",
    "rtl/top/ceq_input_stage.sv",
    "rtl/top/ceq_mbist_controller.sv",
    "rtl/top/ceq_output_stage.sv",
    "rtl/top/ceq_packet_handler.sv",
    "rtl/top/ceq_retimer.sv",
    "rtl/top/ceq_retimer_collar.sv",
    "rtl/top/ceq_tap.sv",
    "rtl/top/lyrebird_ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.4771,
      "target_ns": 8.4771
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lyrebird_ceq_tb",
    "files": [
      "tb/ceq_tap_host.sv",
      "tb/lyrebird_ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=reset_core",
      "+test=reset_tap",
      "+test=mbist_traffic",
      "+test=mac",
      "+test=clash",
      "+test=restart",
      "+test=jtag,mbist_abort",
      "+test=reset_min,zeroing +seed=1",
      "+test=mac_count_window",
      "+test=training_abort"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "ceq_carrier"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lyrebird_ceq/config.mk",
    "sdc": [
      "constraints/lyrebird_ceq.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
