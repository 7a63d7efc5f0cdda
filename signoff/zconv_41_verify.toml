# ==============================================================================
# zconv_41_verify.toml : faults and benches of release 4.1
# ==============================================================================
# Included by the sign-off configuration of release 4.1. Its design file names
# rtl2/ and the register file of rtl41/, so the faults of 2.0 and 3.0 that
# touch the register file are planted in rtl41/ here.

# ------------------------------------------------------------------------------
# Faults of the register port repaired in 4.1
# ------------------------------------------------------------------------------
# Each puts back one fault of releases 1.0 to 4.0, which the register port
# bench must catch.
[[fault]]
patch   = "tests/cases/regs41_wait_tick0.patch"
build   = "make eco3-src"
command = "make regs-bench-4.1"
says    = "write before tick 0 not acknowledged"

[[fault]]
patch   = "tests/cases/regs41_ack_withdrawn.patch"
build   = "make eco3-src"
command = "make regs-bench-4.1"
says    = "reg_ack while reg_req low"

[[fault]]
patch   = "tests/cases/regs41_status_kept.patch"
build   = "make eco3-src"
command = "make regs-bench-4.1"
says    = "STATUS during a core reset"

# ------------------------------------------------------------------------------
# Faults of 2.0 and 3.0
# ------------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/gate_line_no_reset.patch"
build = "make eco3-src"
fails = "bench:run/test=reset_core,seed=1"

[[fault]]
patch = "tests/cases/gate_slot_late.patch"
build = "make eco3-src"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch   = "tests/cases/gate_update_no_reset_41.patch"
build   = "make eco3-src"
command = "make gate-bench-4.1"
says    = "after a core reset: UPDATES"

[[fault]]
patch   = "tests/cases/gate_cache_no_reset.patch"
build   = "make eco3-src"
command = "make gate-bench-4.1"
says    = "run 2 output beat"

[[fault]]
patch   = "tests/cases/mut2_resend_step_41.patch"
build   = "make eco3-src"
command = "make mutant-bench-4.1"
says    = "after writes of TAPS over the resend"

# ------------------------------------------------------------------------------
# Register port bench
# ------------------------------------------------------------------------------
# A write after the ports are ready and before tick 0, a register-file reset
# that meets a write in flight, and STATUS read through a core reset and
# the clear
[[extra_bench]]
top       = "zconv_regs_tb"
files     = ["build/eco3/src/model/zconv_model_pkg.sv", "tests/zconv_regs_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=write_before_start +seed=1",
    "+test=withdrawn_write +seed=1",
    "+test=status_core_reset +seed=1",
]

# ------------------------------------------------------------------------------
# Benches of 2.0 and 3.0
# ------------------------------------------------------------------------------
[[extra_bench]]
top       = "zconv_gate_tb"
files     = ["build/eco3/src/model/zconv_model_pkg.sv", "tests/zconv_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=restart +seed=1 +verilator+rand+reset+2",
    "+test=restart +seed=2 +verilator+rand+reset+2",
    "+test=update_reset +seed=1",
]

[[extra_bench]]
top       = "zconv_mutant_tb"
files     = ["build/eco3/src/model/zconv_model_pkg.sv", "tests/zconv_mutant_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=resend_taps +seed=1",
    "+test=resend_taps +seed=2",
    "+test=resend_clear +seed=1",
    "+test=resend_clear +seed=2",
]
