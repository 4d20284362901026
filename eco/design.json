{
  "top": "mahaleb_ccd",
  "files": [
    "build/eco/src/rtl/ccd_pkg.sv",
    "build/eco/src/rtl/ccd_sync.sv",
    "build/eco/src/rtl/ccd_reset_sync.sv",
    "build/eco/src/rtl/ccd_clock_gate.sv",
    "build/eco/src/rtl/ccd_macro_clock_gate.sv",
    "build/eco/src/rtl/ccd_sram_sp.sv",
    "build/eco/src/rtl/ccd_sram_2p.sv",
    "build/eco/src/rtl/ccd_tile_buffer.sv",
    "build/eco/src/rtl/ccd_stream_in.sv",
    "build/eco/src/rtl/ccd_chip_store.sv",
    "build/eco/src/rtl/ccd_corr_divider.sv",
    "build/eco/src/rtl/ccd_normalizer.sv",
    "build/eco/src/rtl/ccd_correlator.sv",
    "build/eco/src/rtl/ccd_warp_grid.sv",
    "build/eco/src/rtl/ccd_warp.sv",
    "build/eco/src/rtl/ccd_resampler.sv",
    "build/eco/src/rtl/ccd_coherence.sv",
    "build/eco/src/rtl/ccd_stream_out.sv",
    "build/eco/src/rtl/ccd_sequencer.sv",
    "build/eco/src/rtl/ccd_apb.sv",
    "build/eco/src/rtl/mahaleb_ccd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mahaleb_ccd_tb",
    "files": [
      "build/eco/src/tb/ccd_ref_model.sv",
      "build/eco/src/tb/mahaleb_ccd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=swath",
      "+test=first_tiles",
      "+test=ties",
      "+test=swath +seed=2"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/tb/ccd_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
