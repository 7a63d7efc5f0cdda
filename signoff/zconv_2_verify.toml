# ==============================================================================
# zconv_2_verify.toml : faults and benches of release 2.0
# ==============================================================================
# Included by the sign-off configuration of release 2.0. Each patch applies to
# rtl2/, whose files design_2.json names directly, so the build only makes the
# locked 1.3 bench sources.

# ------------------------------------------------------------------------------
# Faults on the clock gates
# ------------------------------------------------------------------------------
# A power-up starts every line at zero in the simulator, so a line gate that
# misses the reset shows only after a core reset in traffic
[[fault]]
patch = "tests/cases/gate_line_no_reset.patch"
build = "make eco3-src"
fails = "bench:run/test=reset_core,seed=1"

# The word completed by the late slot is written before the slot loads
[[fault]]
patch = "tests/cases/gate_slot_late.patch"
build = "make eco3-src"
fails = "bench:run/test=workload,seed=1"

# The locked bench passes the next two. It never reads the update count
# after a core reset, and the stale cached entry multiplies a cleared
# history until its new taps replace it. The restart bench catches both.
[[fault]]
patch   = "tests/cases/gate_update_no_reset.patch"
build   = "make eco3-src"
command = "make gate-bench-2.0"
says    = "after a core reset: UPDATES"

[[fault]]
patch   = "tests/cases/gate_cache_no_reset.patch"
build   = "make eco3-src"
command = "make gate-bench-2.0"
says    = "run 2 output beat"

# ------------------------------------------------------------------------------
# Restart and status bench
# ------------------------------------------------------------------------------
# The locked bench starts every register and memory at zero and commits new
# taps within three frames of a core reset. This bench starts from random
# values, keeps the cleared set in use for 22 frames after each reset, and
# reads the update count across a core reset.
[[extra_bench]]
top       = "zconv_gate_tb"
files     = ["build/eco3/src/model/zconv_model_pkg.sv", "tests/zconv_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=restart +seed=1 +verilator+rand+reset+2",
    "+test=restart +seed=2 +verilator+rand+reset+2",
    "+test=update_reset +seed=1",
]
