{
  "top": "mahaleb_ccd",
  "files": [
    "rtl/ccd_pkg.sv",
    "rtl/ccd_sync.sv",
    "rtl/ccd_reset_sync.sv",
    "rtl/ccd_clock_gate.sv",
    "rtl/ccd_macro_clock_gate.sv",
    "rtl/ccd_sram_sp.sv",
    "rtl/ccd_sram_2p.sv",
    "rtl/ccd_tile_buffer.sv",
    "rtl/ccd_stream_in.sv",
    "rtl/ccd_chip_store.sv",
    "rtl/ccd_corr_divider.sv",
    "rtl/ccd_normalizer.sv",
    "rtl/ccd_correlator.sv",
    "rtl/ccd_warp_grid.sv",
    "rtl/ccd_warp.sv",
    "rtl/ccd_resampler.sv",
    "rtl/ccd_coherence.sv",
    "rtl/ccd_stream_out.sv",
    "rtl/ccd_sequencer.sv",
    "rtl/ccd_apb.sv",
    "rtl/mahaleb_ccd.sv"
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
      "tb/ccd_ref_model.sv",
      "tb/mahaleb_ccd_tb.sv"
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
  "spec": "doc/specification.rst",
  "model": "tb/ccd_ref_model.sv",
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
