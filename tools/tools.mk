# ==============================================================================
# tools.mk : tool commands, threads and paths of the zconv flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Threads
# ------------------------------------------------------------------------------
THREADS        ?= 4

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_TOOL     := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION   = $(shell $(SYNTH_TOOL) --version)

# Options of the synthesis command beyond the script's. Releases up to 2.0
# take none. Release 3.0 builds at high effort, which the tool's own note
# (FLOW-044) gives for a clock missed by a few percent in its estimate.
SYNTH_OPTIONS  ?=
SYNTH_OPTIONS_3 := -effort high

# synth_run OUT_DIR RTL_FILES SDC_FILES
synth_run = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) \
	TOP=$(TOP) MACROS="$(MACROS)" RTL_FILES="$(2)" SDC_FILES="$(3)" SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# ------------------------------------------------------------------------------
# Layout: the router takes OpenROAD's Tcl
# ------------------------------------------------------------------------------
LAYOUT_TOOL    := laypnr
LAYOUT_VERSION  = $(shell $(LAYOUT_TOOL) --version)

# The router's own options and the messages that the flow lets pass
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# layout_run SCRIPT LOG
layout_run = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Pictures: the router draws none, so OpenROAD makes them
# ------------------------------------------------------------------------------
PICTURE_TOOL   := QT_QPA_PLATFORM=offscreen openroad
picture_run = $(PICTURE_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------
SIM_TOOL       := poppy
EQUIV_TOOL     := eqcheck

# sim_run FILE_LIST TOP LOG THREADS: four states from X, specify blocks off
sim_run = $(SIM_TOOL) sim -nospecify --threads $(4) --seed 1 -f $(1) --top $(2) > $(3) 2>&1

# The simulator's front end that takes Verilator's options, for own
# benches that build a binary of their own
SIM_VERILATE   := $(SIM_TOOL) verilate

EQUIV_SCRIPT   := tools/equiv.tcl

# equiv_run DIR NETLIST RTL_FILES THREADS equal|different
equiv_run = env TOP=$(TOP) MACROS="$(MACROS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	STAGES_DIR=$(dir $(NETLIST))stages EQUIV_DIR=$(1) EQUIV_NETLIST=$(2) RTL_FILES="$(3)" \
	EQUIV_THREADS=$(4) EQUIV_EXPECT=$(5) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_HELD="$(EQUIV_HELD)" \
	EQUIV_REMOVED="$(EQUIV_REMOVED)" EQUIV_BUDGET=$(EQUIV_BUDGET) \
	SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) tclsh $(EQUIV_SCRIPT)

# ------------------------------------------------------------------------------
# Open tools
# ------------------------------------------------------------------------------
OPENROAD       := openroad
SIGNOFF        := signoff
