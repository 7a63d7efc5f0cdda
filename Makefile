# ==============================================================================
# Makefile : zconv synthesis, layout and checks
# ==============================================================================
include tools/tools.mk

TOP         := zconv
MACROS      := fakeram_256x128 fakeregfile_64x64
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC    := constraints/zconv_func.sdc constraints/zconv_common.sdc

RESULTS     := build/zconv
STAMPS      := $(RESULTS)/stamps
NETLIST     := $(RESULTS)/synth/$(TOP).v
SYNTH_SDC   := $(RESULTS)/synth/$(TOP).sdc
FLOW_DIR    := flow/zconv
FLOW_LIB    := flow/lib
FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(wildcard $(FLOW_LIB)/*.tcl) tools/tools.mk

export RESULTS_DIR  := $(RESULTS)
export NETLIST
export SDC_FILES    := $(SYNTH_SDC)
export PLATFORM_DIR
export FLOW_DIR
export FLOW_LIB

.PHONY: all ci synth floorplan place picture doc-picture ci-flow early floorplan-check floorplan-check-case \
	constraints-check-case power-sources cts route gds views signoff equiv clean FORCE
.DELETE_ON_ERROR:

all: ci-flow

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage is redone when the sum over its inputs' contents changes, not their
# dates: each stamp file is rewritten only when its sum differs.
# stamp NAME, FILES, WORDS
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; then rm $(STAMPS)/$(1).new; \
	else mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; echo "$(1): inputs changed"; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(NETLIST)

$(STAMPS)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL under rtl/"; exit 1; }
	$(call stamp,synth,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call synth_run,$(@D),$(RTL_FILES),$(FLOW_SDC))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
floorplan: $(RESULTS)/floorplan.odb
place: $(RESULTS)/place.def

$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	$(call stamp,floorplan,$(NETLIST) $(SYNTH_SDC) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl,$(LAYOUT_VERSION))

$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(RESULTS)/reports
	$(call layout_run,$(FLOW_DIR)/floorplan.tcl,$(RESULTS)/floorplan.log)

$(STAMPS)/place.sum: $(RESULTS)/floorplan.odb FORCE
	$(call stamp,place,$(RESULTS)/floorplan.odb $(SYNTH_SDC) $(FLOW_COMMON) $(FLOW_DIR)/place.tcl,$(LAYOUT_VERSION))

$(RESULTS)/place.def: $(STAMPS)/place.sum
	@mkdir -p $(RESULTS)/reports
	$(call layout_run,$(FLOW_DIR)/place.tcl,$(RESULTS)/place.log)

# Synthesis through global placement; every stage stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an open
# supply pin.
ci-flow: $(RESULTS)/place.def
	@echo "placed DEF: $<"

picture: $(RESULTS)/place.png

$(RESULTS)/place.png: $(RESULTS)/place.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(call picture_run,$(FLOW_DIR)/picture.tcl,$(RESULTS)/picture.log)

# The README's picture, a reduced copy of the latest layout picture
doc-picture: $(RESULTS)/place.png
	convert $< -resize 720x -colors 64 doc/zconv_placed.png

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The test command of the README: the bench and coverage on the RTL, the flow
# through placement with its gates, equivalence of the placed netlist, the
# early sign-off of the placed DEF, and the floorplan check with its bad case.
ci:
	$(SIGNOFF) run signoff/zconv.toml --only lock,design,bench,coverage --out build/ci/function
	$(MAKE) ci-flow
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-check floorplan-check-case constraints-check-case

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
early: $(RESULTS)/place.def
	$(SIGNOFF) run signoff/zconv.toml --early $<

floorplan-check: $(RESULTS)/place.def
	CHECK_DEF=$< $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit checks/floorplan_check.tcl

# The check must fail on a placement with a flipped bank.
floorplan-check-case:
	@if CHECK_DEF=tests/cases/flipped_bank.def $(OPENROAD) -threads $(THREADS) -no_init -no_splash \
		-exit checks/floorplan_check.tcl > $(RESULTS)/flipped_bank.log 2>&1; then \
		echo "floorplan check passed a flipped bank"; exit 1; fi
	@grep -q "^FAIL  orientation" $(RESULTS)/flipped_bank.log || { echo "no orientation failure"; exit 1; }
	@grep "^FAIL" $(RESULTS)/flipped_bank.log

# The flow must stop on a constraint that matches nothing.
constraints-check-case: $(NETLIST)
	@mkdir -p $(RESULTS)/cases/reports
	@if RESULTS_DIR=$(RESULTS)/cases SDC_FILES="$(SYNTH_SDC) tests/cases/unmatched_pin.sdc" \
		$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(FLOW_DIR)/floorplan.tcl \
		> $(RESULTS)/cases/unmatched_pin.log 2>&1; then \
		echo "the floorplan stage passed an unmatched constraint"; exit 1; fi
	@grep "FLOW FAIL: constraints" $(RESULTS)/cases/unmatched_pin.log

power-sources:
	tclsh $(FLOW_DIR)/bumps.tcl > signoff/zconv_power.toml

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------
cts route gds views signoff equiv:
	@echo "make $@: this stage is not written yet; the flow ends at placement"; exit 1

clean:
	rm -rf $(RESULTS)
