{
  "top": "cdm_engine",
  "files": [
    "rtl/cdm_clock_gate.sv",
    "rtl/cdm_clock_mux.sv",
    "rtl/cdm_code_table.sv",
    "rtl/cdm_config.sv",
    "rtl/cdm_core_reset.sv",
    "rtl/cdm_engine.sv",
    "rtl/cdm_hist_bank.sv",
    "rtl/cdm_intake.sv",
    "rtl/cdm_parser.sv",
    "rtl/cdm_photon_buffer.sv",
    "rtl/cdm_readout.sv",
    "rtl/cdm_reassign.sv",
    "rtl/cdm_reciprocal.sv",
    "rtl/cdm_result_fifo.sv",
    "rtl/cdm_scoring.sv",
    "rtl/cdm_sequencer.sv",
    "rtl/cdm_sram_256x32.sv",
    "rtl/cdm_sram_512x32.sv",
    "rtl/cdm_stamp_fifo.sv",
    "rtl/cdm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.9,
      "target_ns": 11.9
    },
    {
      "port": "ts_clk",
      "period_ns": 11.9,
      "target_ns": 11.9
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdm_engine_tb",
    "files": [
      "tb/models/sram_1rw1r_model.v",
      "tb/models/cdm_schedule_checks.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/cdm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2 +ts_period_ns=12.1",
      "+test=edges +seed=3",
      "+test=collide +seed=4",
      "+test=ordering +seed=5",
      "+test=registers +seed=6 +stamp_gaps=10 +ready_low=20",
      "+test=ordering +seed=12 +ready_low=40 +stamp_gaps=5",
      "+test=cold_start +seed=7 +verilator+rand+reset+2",
      "+test=resets +seed=8",
      "+test=reset_sweep +seed=9",
      "+test=reset_sweep +seed=10 +ts_period_ns=11.75"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdm_engine_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_zone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
