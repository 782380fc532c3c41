{
  "top": "npml",
  "files": [
    "rtl/npml_sync.sv",
    "rtl/npml_reset_sync.sv",
    "rtl/npml_clock_gate.sv",
    "rtl/npml_pipe.sv",
    "rtl/npml_sram_2p_128x64.sv",
    "rtl/npml_sram_2p_64x64.sv",
    "rtl/npml_sram_2p_32x46.sv",
    "rtl/npml_sram_1p_256x64.sv",
    "rtl/npml_aligner.sv",
    "rtl/npml_fir.sv",
    "rtl/npml_combiner.sv",
    "rtl/npml_branch_unit.sv",
    "rtl/npml_metric_array.sv",
    "rtl/npml_viterbi.sv",
    "rtl/npml_fir_lms.sv",
    "rtl/npml_lms.sv",
    "rtl/npml_stats.sv",
    "rtl/npml_adapt.sv",
    "rtl/npml_zone_loader.sv",
    "rtl/npml_coeff.sv",
    "rtl/npml_ring_node.sv",
    "rtl/npml_handshake.sv",
    "rtl/npml_regfile.sv",
    "rtl/npml.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "npml_tb",
    "files": [
      "tb/npml_model_pkg.sv",
      "tb/npml_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=skew +seed=1",
      "+test=zone_traffic +seed=1",
      "+test=zone_gaps +seed=1",
      "+test=window +seed=1",
      "+test=r1_gain +seed=1",
      "+test=r2_variance +seed=1",
      "+test=overflow +seed=1",
      "+test=coef_race +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=ring +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/npml_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/npml.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
