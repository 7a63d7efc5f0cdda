{
  "top": "zconv",
  "files": [
    "build/eco3/src/rtl/zconv_sync.v",
    "build/eco3/src/rtl/zconv_icg.v",
    "build/eco3/src/rtl/zconv_sine_rom.v",
    "build/eco3/src/rtl/zconv_rstctl.v",
    "build/eco3/src/rtl/zconv_hold.v",
    "build/eco3/src/rtl/zconv_sin.v",
    "build/eco3/src/rtl/zconv_chan_ha.v",
    "build/eco3/src/rtl/zconv_chan_hb.v",
    "build/eco3/src/rtl/zconv_chan.v",
    "build/eco3/src/rtl/zconv_hist_wr.v",
    "build/eco3/src/rtl/zconv_hist_bank.v",
    "build/eco3/src/rtl/zconv_rotator.v",
    "build/eco3/src/rtl/zconv_taps.v",
    "build/eco3/src/rtl/zconv_seq.v",
    "build/eco3/src/rtl/zconv_mac_lane.v",
    "build/eco3/src/rtl/zconv_synth_ha.v",
    "build/eco3/src/rtl/zconv_synth_hb.v",
    "build/eco3/src/rtl/zconv_synth_mix.v",
    "build/eco3/src/rtl/zconv_synth.v",
    "build/eco3/src/rtl/zconv_sout.v",
    "build/eco3/src/rtl/zconv_regs.v",
    "build/eco3/src/rtl/zconv.v"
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
      "build/eco3/src/model/zconv_model_pkg.sv",
      "build/eco3/src/tb/zconv_tb.sv"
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
      "+test=reset_cfg +seed=1",
      "+test=flag_events +seed=1",
      "+test=flag_clears +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/zconv_model_pkg.sv",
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
