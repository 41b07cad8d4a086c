{
  "top": "hpe",
  "files": [
    "rtl/hpe_pkg.sv",
    "rtl/hpe_ao.sv",
    "rtl/hpe_bank_port.sv",
    "rtl/hpe_cfg_shadow.sv",
    "rtl/hpe_clamp.sv",
    "rtl/hpe_clock_gate.sv",
    "rtl/hpe_cmd_in.sv",
    "rtl/hpe_dispatch.sv",
    "rtl/hpe_hash_lane.sv",
    "rtl/hpe_key_batch.sv",
    "rtl/hpe_mbist.sv",
    "rtl/hpe_packer.sv",
    "rtl/hpe_probe_lane.sv",
    "rtl/hpe_reset_sync.sv",
    "rtl/hpe_result_buf.sv",
    "rtl/hpe_rf_64x64.sv",
    "rtl/hpe_sram_256x64.sv",
    "rtl/hpe_sram_64x256.sv",
    "rtl/hpe_status.sv",
    "rtl/hpe_sync.sv",
    "rtl/hpe_tie_bit.sv",
    "rtl/hpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpe_tb",
    "files": [
      "tb/hpe_ref_model.sv",
      "tb/hpe_scoreboard.sv",
      "tb/hpe_bank_model.sv",
      "tb/hpe_ring_txn.sv",
      "tb/hpe_bench.sv",
      "tb/hpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=chain",
      "+test=mix",
      "+test=stalls",
      "+test=resfull",
      "+test=corereset",
      "+test=ringreset",
      "+test=power",
      "+test=bist",
      "+test=ring",
      "+test=bistfault +macro_fault"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hpe_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Special Function Units in Modern Microprocessors"
    ]
  }
}
