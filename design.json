{
  "top": "ldpc_decoder",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ahb_front_end.sv",
    "rtl/ahb_registers.sv",
    "rtl/channel_memory.sv",
    "rtl/clock_gate.sv",
    "rtl/config_crossing.sv",
    "rtl/decode_control.sv",
    "rtl/decode_engine.sv",
    "rtl/flip_unit.sv",
    "rtl/input_stage.sv",
    "rtl/input_syndrome.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/output_stage.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sector_control.sv",
    "rtl/state_memory.sv",
    "rtl/state_pipeline.sv",
    "rtl/status_crossing.sv",
    "rtl/synchronizer.sv",
    "rtl/syndrome_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": [
      "tb/ldpc_tb_pkg.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/ahb_master.sv",
      "tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +hclk_ns=25.2 +hclk_phase_ns=3.1",
      "+test=stall",
      "+test=revert +hclk_ns=24.8",
      "+test=config",
      "+test=ahb +hclk_ns=24.8 +hclk_phase_ns=11.9",
      "+test=core_reset",
      "+test=ahb_reset +hclk_ns=25.2",
      "+test=reset_sweep +hclk_ns=25.2 +hclk_phase_ns=5.5",
      "+test=drain",
      "+test=random +seed=1 +hclk_ns=24.9 +hclk_phase_ns=9.1",
      "+test=random +seed=2 +hclk_ns=25.1 +hclk_phase_ns=1.7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
