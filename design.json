{
  "top": "fmc_enc",
  "files": [
    "rtl/fmc_clock_gate.sv",
    "rtl/fmc_reset_sync.sv",
    "rtl/fmc_sram_256x48.sv",
    "rtl/fmc_sram_256x64.sv",
    "rtl/fmc_config.sv",
    "rtl/fmc_input.sv",
    "rtl/fmc_line_buffer.sv",
    "rtl/fmc_dpcm_trial.sv",
    "rtl/fmc_haar_trial.sv",
    "rtl/fmc_palette_trial.sv",
    "rtl/fmc_lane_packer.sv",
    "rtl/fmc_lane.sv",
    "rtl/fmc_selector.sv",
    "rtl/fmc_staging.sv",
    "rtl/fmc_output.sv",
    "rtl/fmc_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fmc_enc_tb",
    "files": [
      "tb/fmc_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=early_close",
      "+test=descriptor",
      "+test=config",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=selector",
      "+test=framing"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fmc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fmc_enc_func.sdc"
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
