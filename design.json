{
  "top": "lhotse_hme",
  "files": [
    "rtl/hme_pkg.sv",
    "rtl/hme_best_four.sv",
    "rtl/hme_best_two.sv",
    "rtl/hme_clock_gate.sv",
    "rtl/hme_coarse_search.sv",
    "rtl/hme_full_current.sv",
    "rtl/hme_full_loader.sv",
    "rtl/hme_full_refine.sv",
    "rtl/hme_full_sad.sv",
    "rtl/hme_half_load.sv",
    "rtl/hme_half_refine.sv",
    "rtl/hme_half_scan.sv",
    "rtl/hme_input.sv",
    "rtl/hme_input_config.sv",
    "rtl/hme_input_current.sv",
    "rtl/hme_input_sequencer.sv",
    "rtl/hme_input_strip.sv",
    "rtl/hme_mbist.sv",
    "rtl/hme_region_full.sv",
    "rtl/hme_region_half.sv",
    "rtl/hme_reset_gate.sv",
    "rtl/hme_reset_sync.sv",
    "rtl/hme_sad4.sv",
    "rtl/hme_sad64.sv",
    "rtl/hme_satd.sv",
    "rtl/hme_satd_term.sv",
    "rtl/hme_sram_128x64.sv",
    "rtl/hme_sram_256x128.sv",
    "rtl/hme_sram_256x64.sv",
    "rtl/hme_sram_64x256.sv",
    "rtl/hme_write_buffer.sv",
    "rtl/lhotse_hme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lhotse_hme_tb",
    "files": [
      "tb/lhotse_hme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=stalls +seed=1",
      "+test=stalls +case=stalls +seed=2",
      "+test=check +case=centers",
      "+test=check +case=edges",
      "+test=check +case=config",
      "+test=check +case=frames",
      "+test=check +case=ties",
      "+test=reset_mid +case=reset",
      "+test=reset_random +case=reset +seed=3",
      "+test=readback +case=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": 80
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
