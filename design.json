{
  "top": "zconv",
  "files": [
    "rtl/zconv_sync.v",
    "rtl/zconv_icg.v",
    "rtl/zconv_sine_rom.v",
    "rtl/zconv_rstctl.v",
    "rtl/zconv_hold.v",
    "rtl/zconv_sin.v",
    "rtl/zconv_chan_ha.v",
    "rtl/zconv_chan_hb.v",
    "rtl/zconv_chan.v",
    "rtl/zconv_hist_wr.v",
    "rtl/zconv_hist_bank.v",
    "rtl/zconv_rotator.v",
    "rtl/zconv_taps.v",
    "rtl/zconv_seq.v",
    "rtl/zconv_mac_lane.v",
    "rtl/zconv_synth_ha.v",
    "rtl/zconv_synth_hb.v",
    "rtl/zconv_synth_mix.v",
    "rtl/zconv_synth.v",
    "rtl/zconv_sout.v",
    "rtl/zconv_regs.v",
    "rtl/zconv.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zconv_tb",
    "files": [
      "model/zconv_model_pkg.sv",
      "tb/zconv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=stalls +seed=4",
      "+test=holds +seed=1",
      "+test=taps +seed=1",
      "+test=wrap +seed=1",
      "+test=regs +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zconv_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zconv/setup.tcl",
    "sdc": [
      "constraints/zconv_func.sdc",
      "constraints/zconv_common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_beat",
    "claimed": 5.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CD-PIM: A High-Bandwidth and Compute-Efficient LPDDR5-Based PIM for Low-Batch LLM Acceleration on Edge-Device"
    ]
  }
}
