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
