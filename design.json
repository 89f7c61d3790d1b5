{
  "top": "dre",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/const_sync.sv",
    "rtl/count_sync.sv",
    "rtl/ring_node.sv",
    "rtl/traj_decoder.sv",
    "rtl/passthrough.sv",
    "rtl/band_integrator.sv",
    "rtl/band_tracker.sv",
    "rtl/band_aligner.sv",
    "rtl/band_farrow.sv",
    "rtl/band_rotator.sv",
    "rtl/band_writer.sv",
    "rtl/band_session.sv",
    "rtl/dre_band.sv",
    "rtl/dre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 7.82,
      "target_ns": 7.82
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dre_tb",
    "files": [
      "tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +vectors=tests/cases/",
      "+test=latency +vectors=tests/cases/",
      "+test=resets +vectors=tests/cases/",
      "+test=disable +vectors=tests/cases/",
      "+test=jumps +vectors=tests/cases/",
      "+test=wraps +vectors=tests/cases/",
      "+test=delaywrap +vectors=tests/cases/",
      "+test=saturation +vectors=tests/cases/",
      "+test=underflow +vectors=tests/cases/",
      "+test=ring +vectors=tests/cases/",
      "+test=doppler +vectors=tests/cases/",
      "+test=testmode +vectors=tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dre_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
