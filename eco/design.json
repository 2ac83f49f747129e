{
  "top": "incana_ec",
  "files": [
    "build/incana_ec_eco/src/rtl/ec_front_pkg.sv",
    "build/incana_ec_eco/src/rtl/ec_pkg.sv",
    "build/incana_ec_eco/src/rtl/ec_rlps.sv",
    "build/incana_ec_eco/src/rtl/ec_trans.sv",
    "build/incana_ec_eco/src/rtl/ec_bac.sv",
    "build/incana_ec_eco/src/rtl/ec_binz.sv",
    "build/incana_ec_eco/src/rtl/ec_clk_gate.sv",
    "build/incana_ec_eco/src/rtl/ec_csel_pack.sv",
    "build/incana_ec_eco/src/rtl/ec_csel_unpack.sv",
    "build/incana_ec_eco/src/rtl/ec_ram_2p_256x32.sv",
    "build/incana_ec_eco/src/rtl/ec_ctx.sv",
    "build/incana_ec_eco/src/rtl/ec_ctxsel.sv",
    "build/incana_ec_eco/src/rtl/ec_ram_1p_256x64.sv",
    "build/incana_ec_eco/src/rtl/ec_init.sv",
    "build/incana_ec_eco/src/rtl/ec_init_mac.sv",
    "build/incana_ec_eco/src/rtl/ec_iso.sv",
    "build/incana_ec_eco/src/rtl/ec_nbr.sv",
    "build/incana_ec_eco/src/rtl/ec_ofifo.sv",
    "build/incana_ec_eco/src/rtl/ec_pack.sv",
    "build/incana_ec_eco/src/rtl/ec_select.sv",
    "build/incana_ec_eco/src/rtl/ec_synq.sv",
    "build/incana_ec_eco/src/rtl/ec_lane.sv",
    "build/incana_ec_eco/src/rtl/ec_sync.sv",
    "build/incana_ec_eco/src/rtl/ec_pwr.sv",
    "build/incana_ec_eco/src/rtl/ec_regs_core.sv",
    "build/incana_ec_eco/src/rtl/ec_rst_sync.sv",
    "build/incana_ec_eco/src/rtl/ec_regs.sv",
    "build/incana_ec_eco/src/rtl/ec_skid.sv",
    "build/incana_ec_eco/src/rtl/ec_sw.sv",
    "build/incana_ec_eco/src/rtl/incana_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "incana_ec_tb",
    "files": [
      "build/incana_ec_eco/src/tb/incana_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/incana_ec_eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=short_slices",
      "+test=edges",
      "+test=same_word",
      "+test=init3",
      "+test=ahb",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=isolation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/incana_ec_eco/src/model/",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/incana_ec/setup.tcl",
    "sdc": [
      "constraints/clocks.sdc",
      "constraints/interfaces.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264, clause 9.3 and Annex G",
      "CABAC context modelling, thesis excerpt, section 3.4"
    ]
  }
}
