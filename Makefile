# ==============================================================================
# Makefile : zconv synthesis, layout and checks
# ==============================================================================
include tools/tools.mk

TOP         := zconv
MACROS      := fakeram_256x128 fakeregfile_64x64
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC    := constraints/zconv_func.sdc constraints/zconv_common.sdc
SHIFT_SDC   := constraints/zconv_shift.sdc constraints/zconv_common.sdc
VIEW_CORNERS := SS FF
VIEW_MODES   := func shift

# view_libs FOLDER, view_sdcs FOLDER: Liberty views and constraints of each
# mode at each corner
view_libs = $(foreach corner,$(VIEW_CORNERS),$(1)/views/$(TOP)_$(corner).lib $(1)/views/$(TOP)_shift_$(corner).lib)
view_sdcs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/views/$(TOP)_$(mode)_$(corner).sdc))

RESULTS     := build/zconv
STAMPS      := $(RESULTS)/stamps
# Release 1.1's layout, an ECO on the released one, and release 1.2's, an
# ECO on that of 1.1
ECO_DIR     := build/eco1
ECO2_DIR    := build/eco2
ECO3_DIR    := build/eco3
# The routed layout that the checks, reports and hand-off read, $(RESULTS) or
# $(ECO_DIR), and the design file of its RTL
LAYOUT      ?= $(RESULTS)
DESIGN_FILE ?= design.json
NETLIST     := $(RESULTS)/synth/$(TOP).v
SYNTH_SDC   := $(RESULTS)/synth/$(TOP).sdc
FLOW_DIR    := flow/zconv
FLOW_LIB    := flow/lib
# A later release names its settings over setup.tcl and the scripts that
# only it reads. Releases 1.0 to 1.3 name none.
FLOW_SETTINGS ?=
FLOW_EXTRA    ?=
FLOW_COMMON := $(FLOW_DIR)/setup.tcl $(wildcard $(FLOW_LIB)/*.tcl) tools/tools.mk $(LAYOUT_HOOKS) \
	$(FLOW_SETTINGS) $(FLOW_EXTRA)

export RESULTS_DIR  := $(RESULTS)
export NETLIST
export SDC_FILES    := $(SYNTH_SDC)
export SHIFT_SDC_FILES := $(SHIFT_SDC)
export PLATFORM_DIR
export FLOW_DIR
export FLOW_LIB
export FLOW_SETTINGS
export THREADS

.PHONY: all ci own-checks synth floorplan place picture doc-picture ci-flow early floorplan-check floorplan-check-case \
	constraints-check-case power-sources cts groute route eco final gds views signoff equiv clean FORCE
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
	$(call stamp,synth,$(RTL_FILES) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION)$(if $(SYNTH_OPTIONS), $(SYNTH_OPTIONS)))

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(call synth_run,$(@D),$(RTL_FILES),$(FLOW_SDC))

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
floorplan: $(RESULTS)/floorplan.odb
place: $(RESULTS)/place.def
cts: $(RESULTS)/clock.def
groute: $(RESULTS)/groute.def
route: $(RESULTS)/route.def
eco: $(RESULTS)/eco.def
final: $(RESULTS)/final.def
gds: $(LAYOUT)/final.gds
views: $(call view_libs,$(LAYOUT)) $(call view_sdcs,$(LAYOUT))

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

# Both modes at SS and FF from here on
$(STAMPS)/clock.sum: $(RESULTS)/place.def FORCE
	$(call stamp,clock,$(RESULTS)/place.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/clock.tcl,$(LAYOUT_VERSION))

$(RESULTS)/clock.def: $(STAMPS)/clock.sum
	@mkdir -p $(RESULTS)/reports
	$(call layout_run,$(FLOW_DIR)/clock.tcl,$(RESULTS)/clock.log)

$(STAMPS)/groute.sum: $(RESULTS)/clock.def FORCE
	$(call stamp,groute,$(RESULTS)/clock.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/global_route.tcl,$(LAYOUT_VERSION))

$(RESULTS)/groute.def: $(STAMPS)/groute.sum
	$(call layout_run,$(FLOW_DIR)/global_route.tcl,$(RESULTS)/groute.log)

$(STAMPS)/route.sum: $(RESULTS)/groute.def FORCE
	$(call stamp,route,$(RESULTS)/groute.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/route.tcl,$(LAYOUT_VERSION))

$(RESULTS)/route.def: $(STAMPS)/route.sum
	$(call layout_run,$(FLOW_DIR)/route.tcl,$(RESULTS)/route.log)

# Repair on extracted parasitics, restartable from the routed database
$(STAMPS)/eco.sum: $(RESULTS)/route.def FORCE
	$(call stamp,eco,$(RESULTS)/route.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/eco.tcl \
		$(FLOW_DIR)/eco_lib.tcl,$(LAYOUT_VERSION))

$(RESULTS)/eco.def: $(STAMPS)/eco.sum
	$(call layout_run,$(FLOW_DIR)/eco.tcl,$(RESULTS)/eco.log)

$(STAMPS)/final.sum: $(RESULTS)/eco.def FORCE
	$(call stamp,final,$(RESULTS)/eco.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/final.tcl \
		$(FLOW_LIB)/abstract_l.py,$(LAYOUT_VERSION))

$(RESULTS)/final.def: $(STAMPS)/final.sum
	$(call layout_run,$(FLOW_DIR)/final.tcl,$(RESULTS)/final.log)

# ------------------------------------------------------------------------------
# GDS and views
# ------------------------------------------------------------------------------
CELL_FLAVOURS   := L R SL
STREAM_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS      := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The kit has no layout of either fake memory.
STREAM_EMPTY    := fake.*
KLAYOUT         ?= klayout

# stream_run DEF GDS LOG
define stream_run
	$(KLAYOUT) -zz -r $(FLOW_LIB)/stream.py -rd design=$(1) -rd out=$(2) \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" \
		-rd gds="$(STREAM_GDS)" -rd empty='$(STREAM_EMPTY)' > $(3) 2>&1 \
		|| { grep -v "^Warning" $(3) | tail -20; exit 1; }
	@grep "^streamed" $(3)
endef

# layout_views FOLDER: GDS, Liberty views and constraints of a routed layout.
# Each view is written in a session of its own, one mode at one corner. The
# shift rule matches with a shorter stem, so it wins for its views. The final
# stage writes each mode's constraints with the input driver taken from the
# SS library, and each corner gets a copy that names its own library, so that
# a session at that corner alone can read it.
define layout_views
$(1)/final.gds: $(1)/final.def $(FLOW_LIB)/stream.py
	$$(call stream_run,$$<,$$@,$(1)/stream.log)

$(1)/views/$(TOP)_%.lib: $(1)/final.def $(FLOW_DIR)/views.tcl
	VIEW_CORNER=$$* RESULTS_DIR=$(1) $$(call layout_run,$(FLOW_DIR)/views.tcl,$(1)/views_$$*.log)

$(1)/views/$(TOP)_shift_%.lib: $(1)/final.def $(FLOW_DIR)/views.tcl $(SHIFT_SDC)
	VIEW_MODE=shift VIEW_CORNER=$$* RESULTS_DIR=$(1) \
		$$(call layout_run,$(FLOW_DIR)/views.tcl,$(1)/views_shift_$$*.log)

$(1)/views/$(TOP)_func_%.sdc: $(1)/views/$(TOP)_func.sdc $(FLOW_DIR)/corner_sdc.tcl
	tclsh $(FLOW_DIR)/corner_sdc.tcl $$< $$* $$@

$(1)/views/$(TOP)_shift_%.sdc: $(1)/views/$(TOP)_shift.sdc $(FLOW_DIR)/corner_sdc.tcl
	tclsh $(FLOW_DIR)/corner_sdc.tcl $$< $$* $$@

# The final stage writes these beside its DEF.
$(addprefix $(1)/views/,$(TOP).v $(TOP).lef $(TOP)_func.sdc $(TOP)_shift.sdc) $(1)/final.spef: $(1)/final.def ;
endef

$(foreach folder,$(RESULTS) $(ECO_DIR) $(ECO2_DIR) $(ECO3_DIR),$(eval $(call layout_views,$(folder))))

# Synthesis through global placement; every stage stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an open
# supply pin.
ci-flow: $(RESULTS)/place.def
	@echo "placed DEF: $<"

picture: $(RESULTS)/place.png

$(RESULTS)/place.png: $(RESULTS)/place.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(call picture_run,$(FLOW_DIR)/picture.tcl,$(RESULTS)/picture.log)

$(RESULTS)/final.png: $(RESULTS)/final.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(call picture_run,$(FLOW_DIR)/picture.tcl,$(RESULTS)/picture_final.log)

# The README's pictures, reduced copies of the placed and routed layouts
doc-picture: $(RESULTS)/place.png $(RESULTS)/final.png
	convert $(RESULTS)/place.png -resize 720x -colors 64 doc/zconv_placed.png
	convert $(RESULTS)/final.png -resize 720x -colors 64 doc/zconv_routed.png

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The test command of the README: the bench, coverage and mutants on the 2.0
# RTL, the design and bench checks of 1.0 and of the patched 1.1, 1.2 and
# 1.3 designs with the bench's two bad flag designs, the 2.0 faults on the
# clock gates, the 2.0 flow through placement with its gates, equivalence of
# its placed netlist, the early sign-off of its placed DEF, the floorplan
# check, and the bad cases of the checks that need no layout. Then the
# design and bench of 3.0 at its clock, its flow through placement with the
# same proofs, and the repair clock check on a placement with ideal clocks.
# Last, the survivors of the second 2.0 mutant draw: the register write bench
# on its planted fault, and the proofs of the three that change no output.
# Then the lock and design checks of 4.0, whose bench is that of 2.0. Last,
# the lock, design and bench checks of 4.1 with the register port bench, each
# fault of its configuration, its flow through placement with the same
# proofs, its floorplan check and the bad cases of the boundary checks, which
# 4.1 shares with 4.0.
ci:
	$(MAKE) eco3-src
	$(SIGNOFF) run signoff/zconv_2.toml --only lock,design,bench,coverage,mutants --out build/ci/function
	$(SIGNOFF) run signoff/zconv.toml --only design,bench --out build/ci/r10
	$(MAKE) eco1-ci eco2-ci flag-rule-case clip-rule-case eco3-ci fault-cases-2.0
	$(MAKE) ci-2.0-flow
	$(R2_MAKE) floorplan-check constraints-check-case
	$(MAKE) floorplan-check-case lef-check-case lef-pin-case power-groups-case liberty-ports-case
	$(SIGNOFF) run signoff/zconv_3.toml --only lock,design,bench --out build/ci/r3
	$(MAKE) ci-3.0-flow
	$(R3_MAKE) floorplan-check repair-clocks-case
	$(MAKE) hold-buffers-case
	$(MAKE) mutant-cases-2.0 mutant-equiv-2.0
	$(SIGNOFF) run signoff/zconv_4.toml --only lock,design --out build/ci/r4
	$(SIGNOFF) run signoff/zconv_41.toml --only lock,design,bench --out build/ci/r41
	$(MAKE) regs-bench-4.1 fault-cases-4.1
	$(MAKE) ci-4.1-flow
	$(R41_MAKE) floorplan-check
	$(MAKE) r41-cases
	$(R2_MAKE) floorplan-check-case-4.0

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

# ------------------------------------------------------------------------------
# Scan shift, reset and Vt checks
# ------------------------------------------------------------------------------
.PHONY: scan-shift scan-shift-case reset-xcheck reset-xcheck-case vt-mix vt-mix-case

CHECK_DEF     ?= $(RESULTS)/place.def
CHECK_DIR     ?= $(LAYOUT)/checks
CHECK_CPUS    ?= 0,1
CHECK_THREADS := 2
CHECK_RUN     := timeout 600 taskset -c $(CHECK_CPUS)
KIT_VERILOG   := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS    := $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS  := $(wildcard rtl/models/*.v)
SPARE_PREFIX   = $(shell echo 'source $(FLOW_DIR)/spares.tcl; puts $$spare_prefix' | tclsh)

# The kit's models are RVT only, and a cell works alike in every Vt, so each
# file is copied under the LVT and SLVT names as well.
$(CHECK_DIR)/cells/cells.f: $(KIT_MODELS)
	@mkdir -p $(@D)
	@set -e; for flavour in R L SL; do for file in $^; do \
		sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$file > $(@D)/$${flavour}_$$(basename $$file); \
		echo $(@D)/$${flavour}_$$(basename $$file); done; done > $@.new
	@mv $@.new $@

# scan_prepare DEF EDIT DIR: netlist, chain trace and shift run
define scan_prepare
	@mkdir -p $(3)
	@CHECK_DEF=$(1) CHECK_EDIT=$(2) CHECK_NETLIST=$(3)/netlist.v $(CHECK_RUN) $(OPENROAD) \
		-threads $(CHECK_THREADS) -no_init -no_splash -exit checks/def_netlist.tcl > $(3)/netlist.log 2>&1 \
		|| { tail -5 $(3)/netlist.log; exit 1; }
	@$(CHECK_RUN) python3 checks/scan_shift.py trace --netlist $(3)/netlist.v --dir $(3) \
		--bench checks/scan_shift_tb.sv --cells $(CHECK_DIR)/cells/cells.f --models $(MACRO_MODELS) \
		--spare-prefix '$(SPARE_PREFIX)'
	@$(CHECK_RUN) $(call sim_run,$(3)/shift.f,scan_shift_tb,$(3)/shift.log,$(CHECK_THREADS)) \
		|| { tail -5 $(3)/shift.log; exit 1; }
endef

scan-shift: $(CHECK_DEF) $(CHECK_DIR)/cells/cells.f
	$(call scan_prepare,$<,,$(CHECK_DIR)/scan)
	@$(CHECK_RUN) python3 checks/scan_shift.py judge --dir $(CHECK_DIR)/scan

# The check must fail on a chain that skips one flop.
scan-shift-case: $(CHECK_DEF) $(CHECK_DIR)/cells/cells.f
	$(call scan_prepare,$<,tests/cases/scan_skip_flop.tcl,$(CHECK_DIR)/cases/scan)
	@if $(CHECK_RUN) python3 checks/scan_shift.py judge --dir $(CHECK_DIR)/cases/scan \
		> $(CHECK_DIR)/cases/scan/judge.log; then echo "scan shift passed a broken chain"; exit 1; fi
	@grep -q "^FAIL  chain 5 *shift: pattern after" $(CHECK_DIR)/cases/scan/judge.log \
		|| { cat $(CHECK_DIR)/cases/scan/judge.log; echo "no shift failure on chain 5"; exit 1; }
	@grep "^FAIL\|^SCAN" $(CHECK_DIR)/cases/scan/judge.log

# xcheck_list LIST SWAPS: bench, RTL, macro and cell models
define xcheck_list
	@mkdir -p $(dir $(1))
	@{ echo checks/reset_xcheck_tb.sv && python3 checks/design_files.py --design $(DESIGN_FILE) $(2) \
		&& printf '%s\n' $(MACRO_MODELS) && cat $(CHECK_DIR)/cells/cells.f; } > $(1)
endef

reset-xcheck: $(CHECK_DIR)/cells/cells.f
	$(call xcheck_list,$(CHECK_DIR)/reset/rtl.f,)
	@$(CHECK_RUN) $(call sim_run,$(CHECK_DIR)/reset/rtl.f,reset_xcheck_tb,$(CHECK_DIR)/reset/rtl.log,$(CHECK_THREADS)); \
		status=$$?; cat $(CHECK_DIR)/reset/rtl.log; \
		test $$status -eq 0 && grep -q "^RESET XCHECK PASS" $(CHECK_DIR)/reset/rtl.log

# The check must fail on an output port whose sout_valid has no reset.
reset-xcheck-case: $(CHECK_DIR)/cells/cells.f
	$(call xcheck_list,$(CHECK_DIR)/cases/reset/rtl.f,--swap rtl/zconv_sout.v=tests/cases/zconv_sout_no_reset.v)
	@if $(CHECK_RUN) $(call sim_run,$(CHECK_DIR)/cases/reset/rtl.f,reset_xcheck_tb,$(CHECK_DIR)/cases/reset/rtl.log,$(CHECK_THREADS)); \
		then echo "reset check passed an unreset sout_valid"; exit 1; fi
	@grep -q "^RESET XCHECK FAIL" $(CHECK_DIR)/cases/reset/rtl.log \
		&& grep -q "^FAULT sout_valid .* in core reset" $(CHECK_DIR)/cases/reset/rtl.log \
		|| { tail -20 $(CHECK_DIR)/cases/reset/rtl.log; echo "no unknown sout_valid"; exit 1; }
	@grep -m 2 "^FAULT" $(CHECK_DIR)/cases/reset/rtl.log; grep "faults$$" $(CHECK_DIR)/cases/reset/rtl.log

vt-mix: $(CHECK_DEF)
	@$(CHECK_RUN) python3 checks/vt_mix.py $< --macros $(MACROS)

# The check must fail on a placement with too many SLVT cells.
vt-mix-case:
	@mkdir -p $(CHECK_DIR)/cases
	@if $(CHECK_RUN) python3 checks/vt_mix.py tests/cases/vt_mix_slvt.def --macros $(MACROS) \
		> $(CHECK_DIR)/cases/vt_mix.log; then echo "Vt check passed too many SLVT cells"; exit 1; fi
	@grep "^FAIL  SLVT on" $(CHECK_DIR)/cases/vt_mix.log || { cat $(CHECK_DIR)/cases/vt_mix.log; exit 1; }

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
.PHONY: spare-check spare-check-case spare-check-case-eco3

# The spares go in after routing, so the check reads the final DEF unless
# CHECK_DEF is given.
SPARE_DEF = $(if $(filter file,$(origin CHECK_DEF)),$(LAYOUT)/final.def,$(CHECK_DEF))

# A layout that uses spares names them in a list, such as
# $(FLOW_DIR)/eco3_spares.tcl for release 1.3. Without it every spare must be
# unused.
SPARE_USED ?=

# spare_run DEF EDIT LOG
spare_run = CHECK_DEF=$(1) CHECK_EDIT=$(2) SPARE_USED=$(SPARE_USED) $(CHECK_RUN) $(OPENROAD) -threads $(CHECK_THREADS) \
	-no_init -no_splash -exit checks/spare_check.tcl > $(3) 2>&1

spare-check: $(SPARE_DEF)
	@mkdir -p $(CHECK_DIR)
	@$(call spare_run,$<,,$(CHECK_DIR)/spare_check.log) \
		|| { grep "^PASS\|^FAIL\|^INFO\|^SPARE\|^Error" $(CHECK_DIR)/spare_check.log; exit 1; }
	@grep "^PASS\|^FAIL\|^INFO\|^SPARE" $(CHECK_DIR)/spare_check.log

# The check must fail on a layout without spare cluster 05, and on a spare
# input tied to VSS.
spare-check-case: $(SPARE_DEF)
	@mkdir -p $(CHECK_DIR)/cases
	@if $(call spare_run,$<,tests/cases/spare_missing_cluster.tcl,$(CHECK_DIR)/cases/spare_missing_cluster.log); \
		then echo "spare check passed a missing cluster"; exit 1; fi
	@grep -q "^FAIL  clusters .*missing c05" $(CHECK_DIR)/cases/spare_missing_cluster.log \
		|| { tail -5 $(CHECK_DIR)/cases/spare_missing_cluster.log; echo "no failure at cluster 05"; exit 1; }
	@grep "^edit:\|^FAIL\|^SPARE" $(CHECK_DIR)/cases/spare_missing_cluster.log
	@if $(call spare_run,$<,tests/cases/spare_input_on_rail.tcl,$(CHECK_DIR)/cases/spare_input_on_rail.log); \
		then echo "spare check passed a spare input on VSS"; exit 1; fi
	@grep -q "^FAIL  ties .*spare_c00_and2_0/A is on supply net VSS" $(CHECK_DIR)/cases/spare_input_on_rail.log \
		|| { tail -5 $(CHECK_DIR)/cases/spare_input_on_rail.log; echo "no tie failure at spare_c00_and2_0/A"; exit 1; }
	@grep "^edit:\|^FAIL\|^SPARE" $(CHECK_DIR)/cases/spare_input_on_rail.log

# With the list of used spares, the check must fail on a used spare that has
# one input back on its tie. The case picks the spare from the list, so the
# failure is looked for under the name that its edit line gives.
spare-check-case-eco3: $(SPARE_DEF)
	@test -n "$(SPARE_USED)" || { echo "SPARE_USED names no list of used spares"; exit 1; }
	@mkdir -p $(CHECK_DIR)/cases
	@if $(call spare_run,$<,tests/cases/spare_used_on_tie.tcl,$(CHECK_DIR)/cases/spare_used_on_tie.log); \
		then echo "spare check passed a used spare on its tie"; exit 1; fi
	@moved=$$(sed -n 's/^edit: \(.*\) moved from .*/\1/p' $(CHECK_DIR)/cases/spare_used_on_tie.log); \
		test -n "$$moved" && grep "^FAIL  used " $(CHECK_DIR)/cases/spare_used_on_tie.log \
		| grep -qF "$$moved is on spare tie net" \
		|| { tail -5 $(CHECK_DIR)/cases/spare_used_on_tie.log; echo "no tie failure at the used spare"; exit 1; }
	@grep "^edit:\|^FAIL\|^SPARE" $(CHECK_DIR)/cases/spare_used_on_tie.log

# ------------------------------------------------------------------------------
# Rerouted released nets
# ------------------------------------------------------------------------------
.PHONY: reroute-report reroute-report-case

# Layouts before and after a change, each a folder with final.def and
# final.spef. PARASITICS=signoff extracts both DEFs as the sign-off does.
BEFORE        ?= $(ECO_DIR)
AFTER         ?= $(ECO2_DIR)
PARASITICS    ?= layout
REROUTE_MODES ?= func,shift
REROUTE_DIR   ?= build/reroute/$(PARASITICS)

# reroute_run BEFORE AFTER OUT LOG FLAGS
reroute_run = python3 checks/reroute_report.py --before $(1) --after $(2) --out $(3) --parasitics $(PARASITICS) \
	--modes $(REROUTE_MODES) --threads $(THREADS) --openroad $(OPENROAD) $(5) > $(4) 2>&1

reroute-report:
	@mkdir -p $(REROUTE_DIR)
	@$(call reroute_run,$(BEFORE),$(AFTER),$(REROUTE_DIR),$(REROUTE_DIR)/report.txt,); \
		status=$$?; cat $(REROUTE_DIR)/report.txt; exit $$status

# The report must fail on a DEF whose nets are cut off, and on a layout
# folder that does not exist.
reroute-report-case:
	@mkdir -p $(REROUTE_DIR)/cases
	@if $(call reroute_run,$(BEFORE),$(AFTER),$(REROUTE_DIR)/cases,$(REROUTE_DIR)/cases/cut_nets.log,\
		--after-def tests/cases/reroute_cut_nets.def); then echo "the reroute report read a cut DEF"; exit 1; fi
	@grep -q "^FAIL  inputs .*reroute_cut_nets.def: no NETS section" $(REROUTE_DIR)/cases/cut_nets.log \
		|| { tail -5 $(REROUTE_DIR)/cases/cut_nets.log; echo "no failure at the cut NETS section"; exit 1; }
	@grep "^FAIL\|^REROUTE" $(REROUTE_DIR)/cases/cut_nets.log
	@if $(call reroute_run,$(BEFORE),build/no_layout,$(REROUTE_DIR)/cases,$(REROUTE_DIR)/cases/no_layout.log,); \
		then echo "the reroute report ran without a layout"; exit 1; fi
	@grep -q "^FAIL  inputs .*no layout folder build/no_layout" $(REROUTE_DIR)/cases/no_layout.log \
		|| { tail -5 $(REROUTE_DIR)/cases/no_layout.log; echo "no failure at the missing layout"; exit 1; }
	@grep "^FAIL\|^REROUTE" $(REROUTE_DIR)/cases/no_layout.log

# ------------------------------------------------------------------------------
# Abstract outline check
# ------------------------------------------------------------------------------
.PHONY: lef-check lef-check-case lef-pin-case

CHECK_LEF   ?= $(LAYOUT)/views/$(TOP).lef
LEF_PORTS   ?= --def $(LAYOUT)/final.def
LEF_HOLD    ?=
LEF_OUTLINE  = $(shell printf '%s\n' 'source $(FLOW_DIR)/setup.tcl' \
	'puts "--box $$box_width $$box_height --notch $$notch_left $$notch_bottom"' | tclsh)


lef-check: $(CHECK_LEF)
	@$(CHECK_RUN) python3 checks/lef_check.py $< $(LEF_OUTLINE) $(LEF_PORTS) $(LEF_HOLD)

# The check must fail on an abstract with an obstruction in the notch. That
# abstract holds a few pins only, which stand for the ports.
lef-check-case:
	@mkdir -p $(CHECK_DIR)/cases
	@if $(CHECK_RUN) python3 checks/lef_check.py tests/cases/notch_obstruction.lef $(LEF_OUTLINE) \
		--ports clk sin_valid sout_valid tap_valid 'tap_data[24]' VDD \
		> $(CHECK_DIR)/cases/notch_obstruction.log; then echo "LEF check passed an obstruction in the notch"; exit 1; fi
	@grep "^FAIL  notch" $(CHECK_DIR)/cases/notch_obstruction.log || { cat $(CHECK_DIR)/cases/notch_obstruction.log; exit 1; }

# The check must fail on an abstract without the pin of scan_in[23], with
# the ports taken from the RTL.
lef-pin-case:
	@mkdir -p $(CHECK_DIR)/cases
	@if $(CHECK_RUN) python3 checks/lef_check.py tests/cases/missing_pin.lef $(LEF_OUTLINE) --verilog rtl/$(TOP).v \
		> $(CHECK_DIR)/cases/missing_pin.log; then echo "LEF check passed an abstract without a pin"; exit 1; fi
	@grep -q "^FAIL  ports: 1 port without a pin" $(CHECK_DIR)/cases/missing_pin.log \
		&& grep -q "^ *scan_in\[23\]: no pin" $(CHECK_DIR)/cases/missing_pin.log \
		|| { cat $(CHECK_DIR)/cases/missing_pin.log; echo "no failure at scan_in[23]"; exit 1; }
	@grep -A 1 "^FAIL  ports" $(CHECK_DIR)/cases/missing_pin.log

power-sources:
	tclsh $(FLOW_DIR)/bumps.tcl > signoff/zconv_power.toml

# Worst static drop per 20 um tile from a sign-off run's drop analysis
SIGNOFF_OUT ?= build/signoff/$(TOP)
NOTCH       = $(shell echo 'source $(FLOW_DIR)/setup.tcl; puts "$$notch_left $$notch_bottom"' | tclsh)

.PHONY: drop-map
# It reads the layout that the sign-off run read, and builds nothing.
drop-map:
	@mkdir -p $(RESULTS)/reports
	python3 $(FLOW_LIB)/drop_map.py --ir $(SIGNOFF_OUT)/ir --def $(RESULTS)/final.def --notch $(NOTCH) \
		--table $(RESULTS)/reports/drop_map.txt --picture $(RESULTS)/reports/drop_map.png

# ------------------------------------------------------------------------------
# Clock and hold net reports on the routed layout
# ------------------------------------------------------------------------------
.PHONY: clock-report clock-report-case hold-net-report hold-net-report-case hold-net-report-ideal-case \
	hold-net-report-load-case

FINAL_DEF  := $(LAYOUT)/final.def
FINAL_SPEF := $(LAYOUT)/final.spef
REPORTS    := $(LAYOUT)/reports

# report_run SCRIPT LOG EDIT
report_run = CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_EDIT=$(3) \
	CHECK_FUNC_SDC="$(CHECK_FUNC_SDC)" CHECK_SHIFT_SDC="$(CHECK_SHIFT_SDC)" CHECK_PERIOD=$(CHECK_PERIOD) \
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

clock-report: $(FINAL_DEF)
	@$(call report_run,checks/clock_report.tcl,$(REPORTS)/clock_report.log,) \
		|| { grep "^FAIL\|^CLOCK\|^Error" $(REPORTS)/clock_report.log; exit 1; }
	@grep "^PASS\|^FAIL\|^INFO\|^CLOCK" $(REPORTS)/clock_report.log

# The report must fail on a sample input register clocked late.
clock-report-case: $(FINAL_DEF)
	@if $(call report_run,checks/clock_report.tcl,$(REPORTS)/late_port_clock.log,tests/cases/late_port_clock.tcl); \
		then echo "the clock report passed a late port register"; exit 1; fi
	@grep -q "^FAIL  port skew sample" $(REPORTS)/late_port_clock.log \
		|| { tail -5 $(REPORTS)/late_port_clock.log; echo "no port skew failure"; exit 1; }
	@grep "^FAIL\|^CLOCK" $(REPORTS)/late_port_clock.log

hold-net-report: $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	@CHECK_REPORT=$(REPORTS)/hold_net_endpoints.rpt CHECK_GATES=$(REPORTS)/hold_net_gates.rpt \
		$(call report_run,checks/hold_net_report.tcl,$(REPORTS)/hold_net_report.log,) \
		|| { grep "^FAIL\|^HOLD\|^Error" $(REPORTS)/hold_net_report.log; exit 1; }
	@grep "^PASS\|^FAIL\|^INFO\|^HOLD" $(REPORTS)/hold_net_report.log

# The report must fail on a hold copy whose way to a region gate is slowed.
hold-net-report-case: $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	@if $(call report_run,checks/hold_net_report.tcl,$(REPORTS)/slow_hold_net.log,tests/cases/slow_hold_net.tcl); \
		then echo "the hold net report passed a slowed gate enable"; exit 1; fi
	@grep -q "^FAIL  region_gates setup func SS" $(REPORTS)/slow_hold_net.log \
		|| { tail -5 $(REPORTS)/slow_hold_net.log; echo "no setup failure at a region gate"; exit 1; }
	@grep -q "^FAIL  budget .*farthest clock gate" $(REPORTS)/slow_hold_net.log \
		|| { tail -5 $(REPORTS)/slow_hold_net.log; echo "no budget failure at a region gate"; exit 1; }
	@grep "^FAIL\|^HOLD" $(REPORTS)/slow_hold_net.log

# The report must fail when the function mode is timed with ideal clocks.
hold-net-report-ideal-case: $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	@if $(call report_run,checks/hold_net_report.tcl,$(REPORTS)/ideal_func_clocks.log,tests/cases/ideal_func_clocks.tcl); \
		then echo "the hold net report passed ideal function mode clocks"; exit 1; fi
	@grep -q "^FAIL  clocks func SS .*clk ideal" $(REPORTS)/ideal_func_clocks.log \
		|| { tail -5 $(REPORTS)/ideal_func_clocks.log; echo "no failure on ideal clocks"; exit 1; }
	@grep "^FAIL\|^HOLD" $(REPORTS)/ideal_func_clocks.log

# The report must find a gate added behind a region gate, group it as a load
# gate of its region and unit, and fail on its slow enable.
hold-net-report-load-case: $(FINAL_DEF)
	@mkdir -p $(REPORTS)
	@if CHECK_GATES=$(REPORTS)/slow_load_gate_gates.rpt \
		$(call report_run,checks/hold_net_report.tcl,$(REPORTS)/slow_load_gate.log,tests/cases/slow_load_gate.tcl); \
		then echo "the hold net report passed a slow load gate enable"; exit 1; fi
	@grep -q "^INFO  gates load .*u_synth in u_icg_syn, gates 1," $(REPORTS)/slow_load_gate.log \
		|| { tail -5 $(REPORTS)/slow_load_gate.log; echo "the added gate is not a load gate of u_icg_syn"; exit 1; }
	@grep -q "^FAIL  load_gates setup func SS" $(REPORTS)/slow_load_gate.log \
		|| { tail -5 $(REPORTS)/slow_load_gate.log; echo "no setup failure at the load gate"; exit 1; }
	@grep "^FAIL\|^INFO  gates load\|^HOLD" $(REPORTS)/slow_load_gate.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every stage to GDS and the views, then the whole sign-off run.
# The sign-off command, then the project's own checks on the final layout.
# Both run even when the first fails, and either failing fails the target.
# The verdict's status waits in a file, so that make -n, which runs every
# line that calls make, never starts the sign-off itself.
SIGNOFF_FLAGS ?=

signoff: $(RESULTS)/final.gds $(call view_libs,$(RESULTS)) $(call view_sdcs,$(RESULTS))
	-$(SIGNOFF) run signoff/zconv.toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(RESULTS)/signoff.status
	$(MAKE) own-checks
	@exit $$(cat $(RESULTS)/signoff.status)

own-checks: $(LAYOUT)/final.def
	CHECK_DEF=$< $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit checks/floorplan_check.tcl
	$(MAKE) scan-shift vt-mix CHECK_DEF=$<
	$(MAKE) lef-check
	$(MAKE) reset-xcheck clock-report hold-net-report

# ------------------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------------------
.PHONY: handoff handoff-readback handoff-readback-parasitics handoff-readback-case handoff-readback-loadless-case

HANDOFF_DIR    ?= $(LAYOUT)/handoff
SIGNOFF_REPORT := build/signoff/$(TOP)/report.json
HANDOFF_VIEWS  := $(TOP).lef $(TOP).v $(notdir $(call view_libs,.) $(call view_sdcs,.))
HANDOFF_FILES  := $(TOP).gds $(HANDOFF_VIEWS) $(TOP).spef hold_net_endpoints.rpt \
	signoff_report.json signoff_summary.txt
SIGNOFF_INPUTS := $(wildcard signoff/$(TOP)*.toml) signoff/pending design.json $(RTL_FILES) \
	$(wildcard rtl/models/*.v model/* tb/*) $(FLOW_SDC) $(SHIFT_SDC)

handoff: $(HANDOFF_DIR)/manifest.txt
	@cat $<
	$(MAKE) handoff-readback handoff-readback-case handoff-readback-loadless-case

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(LAYOUT)/views/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).spef: $(LAYOUT)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# A failing report stops the hand-off, and the rule deletes it.
$(LAYOUT)/reports/hold_net_endpoints.rpt: $(LAYOUT)/final.def checks/hold_net_report.tcl $(FLOW_SDC) $(SHIFT_SDC)
	$(MAKE) hold-net-report

$(HANDOFF_DIR)/hold_net_endpoints.rpt: $(LAYOUT)/reports/hold_net_endpoints.rpt
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Sign-off report
# ------------------------------------------------------------------------------
# The whole sign-off and the own checks. An OPEN verdict exits 0 and is
# handed off with its pending items. A failed run loses its report.json, so
# the next hand-off runs it again. The sign-off configuration reads the
# layout of $(RESULTS) only, so another layout's report must be given.
$(SIGNOFF_REPORT): $(LAYOUT)/final.gds $(call view_libs,$(LAYOUT)) $(SIGNOFF_INPUTS)
	@test "$(LAYOUT)" = "$(RESULTS)" || { echo "$@ is missing or older than $(LAYOUT)."; \
		echo "Sign off that layout and give its report as SIGNOFF_REPORT."; exit 1; }
	$(MAKE) signoff
	@test -f $@ || { echo "the sign-off wrote no $@"; exit 1; }

$(HANDOFF_DIR)/signoff_report.json: $(SIGNOFF_REPORT)
	@mkdir -p $(@D)
	cp $< $@

# Every file that the sign-off read must still hold what it held then, so a
# report older than the tree is never handed off. Runs with --only or
# --early, and failed runs, stop here.
define SIGNOFF_SUMMARY
import hashlib, json, sys

path = sys.argv[1]
report = json.load(open(path))
changed = []
for name, digest in sorted(report.get("inputs", {}).items()):
    try:
        current = hashlib.sha256(open(name, "rb").read()).hexdigest()
    except OSError:
        current = "missing"
    if current != digest:
        changed.append(name)
verdict = report.get("verdict", "none")
if changed or verdict not in ("PASS", "OPEN"):
    sys.exit("sign-off report %s: verdict %s, changed since the run: %s"
             % (path, verdict, ", ".join(changed) or "nothing"))

checks = report["checks"]
figures = report["figures"]
print("%s sign-off summary" % report["name"])
print("")
print("%-14s %s" % ("report", path))
print("%-14s %s" % ("sign-off", report.get("version", "-")))
print("%-14s %s%s" % ("verdict", verdict, "" if report.get("release") else ", release bars not applied"))
print("%-14s %d files, none changed since the run" % ("inputs", len(report.get("inputs", {}))))

print("")
print("%-14s %-6s %s" % ("check", "status", "items passed"))
for name, check in checks.items():
    items = check.get("items", [])
    passed = sum(1 for entry in items if entry["status"] == "pass")
    print("%-14s %-6s %d of %d" % (name, check["status"], passed, len(items)))

print("")
print("open or failed items")
opened = 0
for name, check in checks.items():
    for entry in check.get("items", []):
        if entry["status"] in ("pass", "n/a"):
            continue
        opened += 1
        print("  %s %s: %s" % (name, entry["name"], entry["text"]))
        if entry.get("pending"):
            print("    pending: %s" % entry["pending"])
if not opened:
    print("  none")

print("")
print("%-34s %s" % ("figure", "value"))
shown = [
    ("setup_slack_func_SS_ns", "setup slack, func SS (ps)", 1000, "%+.1f"),
    ("hold_slack_func_FF_ns", "hold slack, func FF (ps)", 1000, "%+.1f"),
    ("setup_slack_shift_SS_ns", "setup slack, shift SS (ps)", 1000, "%+.1f"),
    ("hold_slack_shift_FF_ns", "hold slack, shift FF (ps)", 1000, "%+.1f"),
    ("clock_arrival_clk_func_SS_ns", "clk mean arrival, SS (ps)", 1000, "%.1f"),
    ("clock_arrival_clk_func_FF_ns", "clk mean arrival, FF (ps)", 1000, "%.1f"),
    ("clock_arrival_cfg_clk_func_SS_ns", "cfg_clk mean arrival, SS (ps)", 1000, "%.1f"),
    ("clock_arrival_cfg_clk_func_FF_ns", "cfg_clk mean arrival, FF (ps)", 1000, "%.1f"),
    ("clock_skew_ns", "clock skew (ps)", 1000, "%.1f"),
    ("port_skew_ns", "port skew (ps)", 1000, "%.1f"),
    ("power_mw", "power at the workload (mW)", 1, "%.1f"),
    ("ir_drop_pct", "static drop, worst rail (%)", 1, "%.2f"),
    ("ir_drop_mv", "static drop, worst rail (mV)", 1, "%.1f"),
    ("synth_cells", "cells after synthesis", 1, "%.0f"),
    ("cell_area_um2", "cell area (um2)", 1, "%.0f"),
    ("die_area_um2", "die area (um2)", 1, "%.0f"),
    ("router_violations", "router violations", 1, "%.0f"),
    ("drc_violations", "DRC markers", 1, "%.0f"),
]
for key, title, scale, style in shown:
    value = figures.get(key)
    print("%-34s %s" % (title, "-" if value is None else style % (value * scale)))
endef
export SIGNOFF_SUMMARY

$(HANDOFF_DIR)/signoff_summary.txt: $(SIGNOFF_REPORT)
	@mkdir -p $(@D)
	python3 -c "$$SIGNOFF_SUMMARY" $< > $@

# File, size in bytes and SHA-256 of every file handed off. A file left in
# the folder by an earlier hand-off stops it. The sign-off comes first,
# because its own checks write the hold net report as well.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_DIR)/signoff_report.json $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@extra=$$(cd $(@D) && ls | grep -vxF -e manifest.txt -e manifest.txt.new $(addprefix -e ,$(HANDOFF_FILES))); \
		test -z "$$extra" || { echo "not a hand-off file: $$extra"; exit 1; }
	@cd $(@D) && { printf '%-24s %12s  %s\n' file bytes sha256; for file in $(HANDOFF_FILES); do \
		printf '%-24s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
		done; } > manifest.txt.new
	@mv $@.new $@

# ------------------------------------------------------------------------------
# Read-back of the hand-off views
# ------------------------------------------------------------------------------
# Each view is read in a session of its own by OpenROAD, which reads no .odb
# of the router. READBACK_DIR may name another folder of views, such as
# $(LAYOUT)/views, with READBACK_SPEF set to its SPEF.
READBACK_DIR   ?= $(HANDOFF_DIR)
READBACK_SPEF  ?= $(READBACK_DIR)/$(TOP).spef
READBACK_WORK  ?= $(LAYOUT)/readback
READBACK_NEEDS := $(if $(filter $(HANDOFF_DIR),$(READBACK_DIR)),$(HANDOFF_DIR)/manifest.txt)

# readback_run SESSION LOG SETTINGS
readback_run = env READBACK_SESSION=$(1) READBACK_NETLIST=$(READBACK_DIR)/$(TOP).v $(3) \
	$(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit checks/handoff_readback.tcl > $(2) 2>&1

# readback_judge LOG: its lines, and a status of 1 without a PASS verdict
readback_judge = grep "^PASS\|^FAIL\|^INFO\|^READBACK" $(1); grep -q "^READBACK .* PASS$$" $(1) || status=1

# The SPEF on the netlist. Drivers without a load are reported by class, and
# listed one by one in $(READBACK_WORK)/loadless_drivers.txt. A layout made
# by a metal-only change names the cells that it cut in READBACK_CUT, such as
# $(FLOW_DIR)/eco3_cut.tcl for release 1.3.
READBACK_CUT ?=
readback_parasitics = $(call readback_run,parasitics,$(READBACK_WORK)/parasitics.log,READBACK_SPEF=$(READBACK_SPEF) \
	READBACK_WORK=$(READBACK_WORK) READBACK_CUT=$(READBACK_CUT)); \
	$(call readback_judge,$(READBACK_WORK)/parasitics.log)

# The constraints whose clocks each mode's read-back must find: those of
# 1.0 to 2.0 unless a release names its own
READBACK_FUNC_CLOCKS  ?= constraints/zconv_func.sdc
READBACK_SHIFT_CLOCKS ?= constraints/zconv_shift.sdc

# Views and constraints of each mode at each corner, with only that
# corner's libraries loaded. The function views keep the names of release
# 1.0.
handoff-readback: $(READBACK_NEEDS)
	@mkdir -p $(READBACK_WORK)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
		for mode in $(VIEW_MODES); do \
			lib=$(TOP)_$${mode}_$$corner.lib; test $$mode = func && lib=$(TOP)_$$corner.lib; \
			$(call readback_run,abstract,$(READBACK_WORK)/abstract_$${mode}_$$corner.log,READBACK_CORNER=$$corner \
				READBACK_MODE=$$mode READBACK_LEF=$(READBACK_DIR)/$(TOP).lef READBACK_LIB=$(READBACK_DIR)/$$lib \
				READBACK_WORK=$(READBACK_WORK)); \
			$(call readback_judge,$(READBACK_WORK)/abstract_$${mode}_$$corner.log); \
			clocks=$(READBACK_FUNC_CLOCKS); test $$mode = shift && clocks=$(READBACK_SHIFT_CLOCKS); \
			$(call readback_run,constraints,$(READBACK_WORK)/constraints_$${mode}_$$corner.log,READBACK_MODE=$$mode \
				READBACK_CORNER=$$corner READBACK_SDC=$(READBACK_DIR)/$(TOP)_$${mode}_$$corner.sdc \
				READBACK_CLOCK_SDC=$$clocks); \
			$(call readback_judge,$(READBACK_WORK)/constraints_$${mode}_$$corner.log); \
		done; \
	done; \
	$(readback_parasitics); \
	exit $$status

# The parasitics session alone, for a folder that holds only the netlist and
# the SPEF of a hand-off, such as an earlier release's layout views.
handoff-readback-parasitics: $(READBACK_NEEDS)
	@mkdir -p $(READBACK_WORK)
	@status=0; $(readback_parasitics); exit $$status

# The read-back must fail on function constraints that name a port the
# netlist lacks, on SS constraints read at FF, and on a function view read
# as the shift view. The constraint cases check the release's own clocks,
# so that each fails on its fault alone.
handoff-readback-case: $(READBACK_NEEDS)
	@mkdir -p $(READBACK_WORK)
	@if $(call readback_run,constraints,$(READBACK_WORK)/unknown_port.log,READBACK_MODE=func \
		READBACK_CORNER=SS READBACK_SDC="$(READBACK_DIR)/$(TOP)_func_SS.sdc tests/cases/readback_unknown_port.sdc" \
		READBACK_CLOCK_SDC=$(READBACK_FUNC_CLOCKS)); \
		then echo "the read-back passed a constraint on a missing port"; exit 1; fi
	@grep -q "^FAIL  sdc readback_unknown_port.sdc .*sin_parity" $(READBACK_WORK)/unknown_port.log \
		|| { tail -5 $(READBACK_WORK)/unknown_port.log; echo "no failure at the missing port"; exit 1; }
	@! grep "^FAIL  clock" $(READBACK_WORK)/unknown_port.log || { echo "a clock failed beside the missing port"; exit 1; }
	@grep "^FAIL\|^READBACK" $(READBACK_WORK)/unknown_port.log
	@if $(call readback_run,constraints,$(READBACK_WORK)/slow_driver_at_ff.log,READBACK_MODE=func \
		READBACK_CORNER=FF READBACK_SDC=$(READBACK_DIR)/$(TOP)_func_SS.sdc READBACK_CLOCK_SDC=$(READBACK_FUNC_CLOCKS)); \
		then echo "the read-back passed SS constraints at FF"; exit 1; fi
	@grep -q "^FAIL  driving cell .*not loaded at FF" $(READBACK_WORK)/slow_driver_at_ff.log \
		|| { tail -5 $(READBACK_WORK)/slow_driver_at_ff.log; echo "no failure at the driving cell"; exit 1; }
	@! grep "^FAIL  clock" $(READBACK_WORK)/slow_driver_at_ff.log || { echo "a clock failed beside the driving cell"; exit 1; }
	@grep "^FAIL\|^READBACK" $(READBACK_WORK)/slow_driver_at_ff.log
	@if $(call readback_run,abstract,$(READBACK_WORK)/function_as_shift.log,READBACK_MODE=shift \
		READBACK_CORNER=SS READBACK_LEF=$(READBACK_DIR)/$(TOP).lef READBACK_LIB=$(READBACK_DIR)/$(TOP)_SS.lib \
		READBACK_WORK=$(READBACK_WORK)); \
		then echo "the read-back passed a shift view without scan_en arcs"; exit 1; fi
	@grep -q "^FAIL  scan arcs .*scan_en" $(READBACK_WORK)/function_as_shift.log \
		|| { tail -5 $(READBACK_WORK)/function_as_shift.log; echo "no failure at the scan arcs"; exit 1; }
	@grep "^FAIL\|^READBACK" $(READBACK_WORK)/function_as_shift.log

# The parasitics read-back must fail on a driver without a load that no class
# explains: the case adds a gate of u_regs whose output drives nothing, and a
# gate named as a spare whose inputs no tie cell drives.
handoff-readback-loadless-case: $(READBACK_NEEDS)
	@mkdir -p $(READBACK_WORK)/loadless_case
	@if $(call readback_run,parasitics,$(READBACK_WORK)/loadless_case.log,READBACK_SPEF=$(READBACK_SPEF) \
		READBACK_WORK=$(READBACK_WORK)/loadless_case READBACK_EDIT=tests/cases/readback_loadless_gate.tcl); \
		then echo "the read-back passed a driver without a load of no class"; exit 1; fi
	@grep -q "^FAIL  loadless .* 2 drivers without a load of no class: spare_c00_and2_9/Y .*u_regs.readback_case_nand/Y" \
		$(READBACK_WORK)/loadless_case.log \
		|| { tail -5 $(READBACK_WORK)/loadless_case.log; echo "no failure at the loadless drivers"; exit 1; }
	@grep "^edit:\|^FAIL\|^READBACK" $(READBACK_WORK)/loadless_case.log

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
.PHONY: equiv-case

# Function mode: scan_en is held low, and scan_out, which the RTL ties low,
# is taken off both designs. The checker's budget runs out before the 600 s
# timeout of CHECK_RUN, so a slow proof ends with no answer and fails.
EQUIV_DIR     := $(RESULTS)/equiv
EQUIV_CLOCKS  := clk cfg_clk
EQUIV_HELD    := scan_en=0
EQUIV_REMOVED := scan_out
EQUIV_BUDGET  := 480
DESIGN_FILES   = $(shell python3 checks/design_files.py --design $(DESIGN_FILE))

# equiv_netlist DEF EDIT NETLIST LOG
define equiv_netlist
	@mkdir -p $(dir $(3)) $(dir $(4))
	@CHECK_DEF=$(1) CHECK_EDIT=$(2) CHECK_NETLIST=$(3) $(CHECK_RUN) $(OPENROAD) \
		-threads $(CHECK_THREADS) -no_init -no_splash -exit checks/def_netlist.tcl > $(4) 2>&1 \
		|| { tail -5 $(4); exit 1; }
endef

$(RESULTS)/place.v: $(RESULTS)/place.def
	$(call equiv_netlist,$<,,$@,$(EQUIV_DIR)/place_netlist.log)

equiv: $(RESULTS)/place.v
	@$(CHECK_RUN) $(call equiv_run,$(EQUIV_DIR)/place,$<,$(DESIGN_FILES),$(CHECK_THREADS),equal)

# The proof must fail on the placed layout with the sout_valid port buffer
# made an inverter.
equiv-case: $(RESULTS)/place.def
	$(call equiv_netlist,$<,tests/cases/invert_gate.tcl,$(EQUIV_DIR)/inverted_gate.v,$(EQUIV_DIR)/inverted_gate.log)
	@grep "^edit:" $(EQUIV_DIR)/inverted_gate.log
	@$(CHECK_RUN) $(call equiv_run,$(EQUIV_DIR)/case,$(EQUIV_DIR)/inverted_gate.v,$(DESIGN_FILES),$(CHECK_THREADS),different) \
		> $(EQUIV_DIR)/case.log; status=$$?; cat $(EQUIV_DIR)/case.log; test $$status -eq 0
	@grep -q "^equivalence: difference at sout_valid" $(EQUIV_DIR)/case.log \
		|| { echo "no difference at sout_valid"; exit 1; }

# ------------------------------------------------------------------------------
# Release 1.1: functional ECO on the released layout
# ------------------------------------------------------------------------------
# rtl/, tb/ and model/ stay as released. The patches in eco/ are applied to a
# copy, which is synthesized only as the reference of the equivalence proof.
# The layout change is a script on the released final database.
.PHONY: eco1-src eco1-synth eco1 eco1-views eco1-ci signoff-eco1

ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := eco/zconv_eco1.json
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST  := $(ECO_DIR)/synth/$(TOP).v
ECO_SOURCES  := $(RTL_FILES) $(wildcard rtl/models/*.v model/* tb/*) $(ECO_PATCHES)

eco1-src: $(ECO_SRC)/patched
eco1-synth: $(ECO_NETLIST)
eco1: $(ECO_DIR)/final.def
eco1-views: $(call view_libs,$(ECO_DIR)) $(call view_sdcs,$(ECO_DIR))

$(STAMPS)/eco1_src.sum: FORCE
	$(call stamp,eco1_src,$(ECO_SOURCES),patch -p1)

$(ECO_SRC)/patched: $(STAMPS)/eco1_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -p1 -s -N -d $(ECO_SRC) < $$patch; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched ;

$(STAMPS)/eco1_synth.sum: $(ECO_SRC)/patched FORCE
	$(call stamp,eco1_synth,$(ECO_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(ECO_NETLIST): $(STAMPS)/eco1_synth.sum
	@mkdir -p $(@D)
	$(call synth_run,$(@D),$(ECO_RTL),$(FLOW_SDC))

# The change itself, on the released final database
$(STAMPS)/eco1_layout.sum: $(RESULTS)/final.def $(ECO_NETLIST) FORCE
	$(call stamp,eco1_layout,$(RESULTS)/final.odb $(ECO_NETLIST) $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
		$(FLOW_DIR)/eco1.tcl $(FLOW_DIR)/eco_lib.tcl,$(LAYOUT_VERSION))

$(ECO_DIR)/eco.def: $(STAMPS)/eco1_layout.sum
	@mkdir -p $(ECO_DIR)/reports
	RELEASED_DIR=$(RESULTS) ECO_NETLIST=$(ECO_NETLIST) ECO_CROSSING_SDC=constraints/zconv_common.sdc RESULTS_DIR=$(ECO_DIR) \
		$(call layout_run,$(FLOW_DIR)/eco1.tcl,$(ECO_DIR)/eco1.log)

$(STAMPS)/eco1_final.sum: $(ECO_DIR)/eco.def FORCE
	$(call stamp,eco1_final,$(ECO_DIR)/eco.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/final.tcl \
		$(FLOW_LIB)/abstract_l.py,$(LAYOUT_VERSION))

$(ECO_DIR)/final.def: $(STAMPS)/eco1_final.sum
	RESULTS_DIR=$(ECO_DIR) $(call layout_run,$(FLOW_DIR)/final.tcl,$(ECO_DIR)/final.log)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.def ;

# Picture of the 1.1 layout with the inserted cells ringed, for the README
.PHONY: doc-picture-eco1
DIE_AREA = $(shell echo 'source $(FLOW_DIR)/setup.tcl; puts "0 0 $$box_width $$box_height"' | tclsh)

$(ECO_DIR)/final.png: $(ECO_DIR)/final.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_AREA="$(DIE_AREA)" \
		$(call picture_run,$(FLOW_DIR)/picture.tcl,$(ECO_DIR)/picture_final.log)

doc-picture-eco1: $(ECO_DIR)/final.png $(FLOW_LIB)/mark_cells.py
	python3 $(FLOW_LIB)/mark_cells.py $< $(ECO_DIR)/reports/eco1_changes.rpt doc/zconv_eco1_routed.png \
		--area $(DIE_AREA) --width 720

# The patched design's own checks in CI: the design file and the bench
eco1-ci: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/zconv_eco1.toml --only design,bench --out build/ci/eco1

# The ECO's sign-off, then the own checks on the 1.1 layout and the patched
# RTL, as for the release
signoff-eco1: $(ECO_DIR)/final.gds eco1-views $(ECO_SRC)/patched
	-$(SIGNOFF) run signoff/zconv_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(ECO_DIR)/signoff.status
	$(MAKE) own-checks LAYOUT=$(ECO_DIR) DESIGN_FILE=$(ECO_DESIGN)
	@exit $$(cat $(ECO_DIR)/signoff.status)

# ------------------------------------------------------------------------------
# Release 1.2: bench corrections on the 1.1 sources
# ------------------------------------------------------------------------------
# The 1.1 patches stay as released. The patches in eco/eco2/ are applied to a
# copy of the patched 1.1 sources.
.PHONY: eco2-src eco2-ci flag-rule-case

ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_DESIGN  := eco/zconv_eco2.json

eco2-src: $(ECO2_SRC)/patched

$(STAMPS)/eco2_src.sum: FORCE
	$(call stamp,eco2_src,$(ECO_SOURCES) $(ECO2_PATCHES),patch -p1)

$(ECO2_SRC)/patched: $(STAMPS)/eco2_src.sum $(ECO_SRC)/patched
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl tb model) $(ECO2_SRC)/
	set -e; for patch in $(ECO2_PATCHES); do patch -p1 -s -N -d $(ECO2_SRC) < $$patch; done
	touch $@

eco2-ci: $(ECO2_SRC)/patched
	$(SIGNOFF) run signoff/zconv_eco2.toml --only design,bench --out build/ci/eco2

# The bench must fail on flags whose clear wins over a set in the same cycle.
# The case runs flag_clears, which races a set of each flag against its
# clear. The simulator's error limit is raised so that the run goes on after
# the first failed assertion and shows both flags.
FLAG_CASE_DIR  := $(ECO2_DIR)/cases/flag_rule
FLAG_CASE_RUNS := +test=flag_clears +seed=1 +verilator+error+limit+100

define FLAG_CASE_DESIGN
import json, sys

design = json.load(open(sys.argv[1]))
text = json.dumps(design, indent=2).replace(sys.argv[2] + "/", sys.argv[3] + "/")
design = json.loads(text)
design["bench"]["plusargs"] = [sys.argv[4]]
print(json.dumps(design, indent=2))
endef
export FLAG_CASE_DESIGN

flag-rule-case: $(ECO2_SRC)/patched
	@rm -rf $(FLAG_CASE_DIR)
	@mkdir -p $(FLAG_CASE_DIR)/src
	@cp -r $(addprefix $(ECO2_SRC)/,rtl tb model) $(FLAG_CASE_DIR)/src/
	@patch -p1 -s -N -d $(FLAG_CASE_DIR)/src < tests/cases/flag_clear_wins.patch
	@python3 -c "$$FLAG_CASE_DESIGN" eco/zconv_eco2.json $(ECO2_SRC) $(FLAG_CASE_DIR)/src \
		'$(FLAG_CASE_RUNS)' > $(FLAG_CASE_DIR)/design.json
	@sed 's#^design *=.*#design  = "$(FLAG_CASE_DIR)/design.json"#' signoff/zconv_eco2.toml \
		> $(FLAG_CASE_DIR)/flag_clear_wins.toml
	@if $(SIGNOFF) run $(FLAG_CASE_DIR)/flag_clear_wins.toml --only design,bench --out $(FLAG_CASE_DIR)/ci \
		> $(FLAG_CASE_DIR)/signoff.log 2>&1; then echo "the bench passed flags whose clear wins"; exit 1; fi
	@grep -q "Assertion failed .*CLIP not set" $(FLAG_CASE_DIR)/ci/bench/run.*.log \
		&& grep -q "Assertion failed .*MISS not set" $(FLAG_CASE_DIR)/ci/bench/run.*.log \
		|| { tail -20 $(FLAG_CASE_DIR)/signoff.log; echo "no failed assertion of both flags"; exit 1; }
	@grep -h "Assertion failed\|^race:\|^BENCH" $(FLAG_CASE_DIR)/ci/bench/run.*.log
	@grep "FAIL\|fail run" $(FLAG_CASE_DIR)/signoff.log

# ------------------------------------------------------------------------------
# Release 1.2: spare cells on the 1.1 layout
# ------------------------------------------------------------------------------
# The spares carry no function, so the 1.1 synthesis stays the reference of
# the equivalence proof. The script adds them to the 1.1 final database.
.PHONY: eco2 eco2-views signoff-eco2 doc-picture-eco2

eco2: $(ECO2_DIR)/final.def
eco2-views: $(call view_libs,$(ECO2_DIR)) $(call view_sdcs,$(ECO2_DIR))

$(STAMPS)/eco2_layout.sum: $(ECO_DIR)/final.def FORCE
	$(call stamp,eco2_layout,$(ECO_DIR)/final.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
		$(FLOW_DIR)/eco2.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/eco_lib.tcl,$(LAYOUT_VERSION))

$(ECO2_DIR)/eco.def: $(STAMPS)/eco2_layout.sum
	@mkdir -p $(ECO2_DIR)/reports
	RELEASED_DIR=$(ECO_DIR) RESULTS_DIR=$(ECO2_DIR) \
		$(call layout_run,$(FLOW_DIR)/eco2.tcl,$(ECO2_DIR)/eco2.log)

$(STAMPS)/eco2_final.sum: $(ECO2_DIR)/eco.def FORCE
	$(call stamp,eco2_final,$(ECO2_DIR)/eco.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/final.tcl \
		$(FLOW_LIB)/abstract_l.py,$(LAYOUT_VERSION))

$(ECO2_DIR)/final.def: $(STAMPS)/eco2_final.sum
	RESULTS_DIR=$(ECO2_DIR) $(call layout_run,$(FLOW_DIR)/final.tcl,$(ECO2_DIR)/final.log)

$(ECO2_DIR)/final.odb: $(ECO2_DIR)/final.def ;

# Picture of the 1.2 layout with the spare cells ringed, for the README
$(ECO2_DIR)/final.png: $(ECO2_DIR)/final.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_AREA="$(DIE_AREA)" \
		$(call picture_run,$(FLOW_DIR)/picture.tcl,$(ECO2_DIR)/picture_final.log)

doc-picture-eco2: $(ECO2_DIR)/final.png $(FLOW_LIB)/mark_cells.py
	python3 $(FLOW_LIB)/mark_cells.py $< $(ECO2_DIR)/reports/eco2_changes.rpt doc/zconv_eco2_routed.png \
		--area $(DIE_AREA) --width 720

# The ECO's sign-off, then the own checks on the 1.2 layout, with the spare
# check, as for the release
signoff-eco2: $(ECO2_DIR)/final.gds eco2-views $(ECO2_SRC)/patched
	-$(SIGNOFF) run signoff/zconv_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(ECO2_DIR)/signoff.status
	$(MAKE) own-checks LAYOUT=$(ECO2_DIR) DESIGN_FILE=$(ECO2_DESIGN)
	$(MAKE) spare-check spare-check-case LAYOUT=$(ECO2_DIR)
	@exit $$(cat $(ECO2_DIR)/signoff.status)

# ------------------------------------------------------------------------------
# Release 1.3: CLIP set by output saturation, on the 1.2 sources
# ------------------------------------------------------------------------------
# The 1.1 and 1.2 patches stay as released. The patches in eco/eco3/ are
# applied to a copy of the 1.2 sources, which is synthesized as the reference
# of the equivalence proof.
.PHONY: eco3-src eco3-synth eco3-ci clip-rule-case

ECO3_SRC     := $(ECO3_DIR)/src
ECO3_PATCHES := $(sort $(wildcard eco/eco3/*.patch))
ECO3_DESIGN  := eco/zconv_eco3.json
ECO3_RTL     := $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_NETLIST := $(ECO3_DIR)/synth/$(TOP).v

eco3-src: $(ECO3_SRC)/patched
eco3-synth: $(ECO3_NETLIST)

$(STAMPS)/eco3_src.sum: FORCE
	$(call stamp,eco3_src,$(ECO_SOURCES) $(ECO2_PATCHES) $(ECO3_PATCHES),patch -p1)

$(ECO3_SRC)/patched: $(STAMPS)/eco3_src.sum $(ECO2_SRC)/patched
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(addprefix $(ECO2_SRC)/,rtl tb model) $(ECO3_SRC)/
	set -e; for patch in $(ECO3_PATCHES); do patch -p1 -s -N -d $(ECO3_SRC) < $$patch; done
	touch $@

$(ECO3_RTL): $(ECO3_SRC)/patched ;

$(STAMPS)/eco3_synth.sum: $(ECO3_SRC)/patched FORCE
	$(call stamp,eco3_synth,$(ECO3_RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION))

$(ECO3_NETLIST): $(STAMPS)/eco3_synth.sum
	@mkdir -p $(@D)
	$(call synth_run,$(@D),$(ECO3_RTL),$(FLOW_SDC))

eco3-ci: $(ECO3_SRC)/patched
	$(SIGNOFF) run signoff/zconv_eco3.toml --only design,bench --out build/ci/eco3

# The bench must fail on a CLIP set by the output codes 0x7FFF and 0x8000,
# the rule of releases 1.1 and 1.2, in a design that reads ID 0x5A43_0003.
# The case runs the rounding parts of each carrier set alone, whose beats at
# exactly full scale must leave CLIP at 0.
CLIP_CASE_DIR  := $(ECO3_DIR)/cases/clip_rule
CLIP_CASE_RUNS := clip_round_a clip_round_b clip_round_ab

define CLIP_CASE_DESIGN
import json, sys

design = json.load(open(sys.argv[1]))
text = json.dumps(design, indent=2).replace(sys.argv[2] + "/", sys.argv[3] + "/")
design = json.loads(text)
design["bench"]["plusargs"] = ["+test=%s +seed=1" % test for test in sys.argv[4:]]
print(json.dumps(design, indent=2))
endef
export CLIP_CASE_DESIGN

clip-rule-case: $(ECO3_SRC)/patched
	@rm -rf $(CLIP_CASE_DIR)
	@mkdir -p $(CLIP_CASE_DIR)/src
	@cp -r $(addprefix $(ECO3_SRC)/,rtl tb model) $(CLIP_CASE_DIR)/src/
	@patch -p1 -s -N -d $(CLIP_CASE_DIR)/src < tests/cases/clip_code_compare.patch
	@python3 -c "$$CLIP_CASE_DESIGN" $(ECO3_DESIGN) $(ECO3_SRC) $(CLIP_CASE_DIR)/src \
		$(CLIP_CASE_RUNS) > $(CLIP_CASE_DIR)/design.json
	@sed 's#^design *=.*#design  = "$(CLIP_CASE_DIR)/design.json"#' signoff/zconv_eco3.toml \
		> $(CLIP_CASE_DIR)/clip_code_compare.toml
	@if $(SIGNOFF) run $(CLIP_CASE_DIR)/clip_code_compare.toml --only design,bench --out $(CLIP_CASE_DIR)/ci \
		> $(CLIP_CASE_DIR)/signoff.log 2>&1; then echo "the bench passed a CLIP set by the output codes"; exit 1; fi
	@for test in $(CLIP_CASE_RUNS); do \
		grep -q "shows CLIP = 1, expected 0 .*; beats at exactly" $(CLIP_CASE_DIR)/ci/bench/run.test=$$test,seed=1.log \
			|| { tail -20 $(CLIP_CASE_DIR)/signoff.log; echo "$$test: no CLIP failure at exactly full scale"; exit 1; }; \
	done
	@grep -h "BENCH FAIL" $(CLIP_CASE_DIR)/ci/bench/run.*.log
	@grep "FAIL\|fail run" $(CLIP_CASE_DIR)/signoff.log

# ------------------------------------------------------------------------------
# Release 1.3: the change in the metal layers of the 1.2 layout
# ------------------------------------------------------------------------------
# Spare cells of 1.2 are rewired, and only the nets that the change taps or
# cuts are routed again. The route report compares every net's wiring with
# 1.2, fails on a rerouted net that the change did not touch, and names the
# layers that changed.
.PHONY: eco3 eco3-views signoff-eco3 doc-picture-eco3 release-views release-views-case

ECO3_SPARES := $(FLOW_DIR)/eco3_spares.tcl
ECO3_HOOKS  := tools/eco3_hooks.tcl

eco3: $(ECO3_DIR)/final.def
eco3-views: $(call view_libs,$(ECO3_DIR)) $(call view_sdcs,$(ECO3_DIR))

$(STAMPS)/eco3_layout.sum: $(ECO2_DIR)/final.def FORCE
	$(call stamp,eco3_layout,$(ECO2_DIR)/final.odb $(ECO2_DIR)/final.def $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) \
		$(FLOW_DIR)/eco3.tcl $(ECO3_SPARES) $(FLOW_DIR)/eco3_cut.tcl $(ECO3_HOOKS) $(FLOW_DIR)/eco_lib.tcl $(FLOW_LIB)/route_diff.py,$(LAYOUT_VERSION))

$(ECO3_DIR)/eco.def: $(STAMPS)/eco3_layout.sum
	@mkdir -p $(ECO3_DIR)/reports
	RELEASED_DIR=$(ECO2_DIR) RESULTS_DIR=$(ECO3_DIR) ECO3_HOOKS=$(ECO3_HOOKS) \
		$(call layout_run,$(FLOW_DIR)/eco3.tcl,$(ECO3_DIR)/eco3.log)
	python3 $(FLOW_LIB)/route_diff.py $(ECO2_DIR)/final.def $@ --touched $(ECO3_DIR)/reports/eco3_touched.txt \
		--segments $(ECO3_DIR)/reports/eco3_wires.txt > $(ECO3_DIR)/reports/eco3_routes.rpt \
		|| { tail -12 $(ECO3_DIR)/reports/eco3_routes.rpt; exit 1; }
	@sed -n '/^layers/,$$p' $(ECO3_DIR)/reports/eco3_routes.rpt

$(STAMPS)/eco3_final.sum: $(ECO3_DIR)/eco.def FORCE
	$(call stamp,eco3_final,$(ECO3_DIR)/eco.odb $(SYNTH_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(FLOW_DIR)/final.tcl \
		$(FLOW_LIB)/abstract_l.py,$(LAYOUT_VERSION))

$(ECO3_DIR)/final.def: $(STAMPS)/eco3_final.sum
	RESULTS_DIR=$(ECO3_DIR) $(call layout_run,$(FLOW_DIR)/final.tcl,$(ECO3_DIR)/final.log)

$(ECO3_DIR)/final.odb: $(ECO3_DIR)/final.def ;

# Picture of the 1.3 layout with the used spare cells ringed, for the README
$(ECO3_DIR)/final.png: $(ECO3_DIR)/final.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_AREA="$(DIE_AREA)" \
		$(call picture_run,$(FLOW_DIR)/picture.tcl,$(ECO3_DIR)/picture_final.log)

doc-picture-eco3: $(ECO3_DIR)/final.png $(FLOW_LIB)/mark_cells.py
	python3 $(FLOW_LIB)/mark_cells.py $< $(ECO3_DIR)/reports/eco3_changes.rpt doc/zconv_eco3_routed.png \
		--area $(DIE_AREA) --width 720 --change used --wires $(ECO3_DIR)/reports/eco3_wires.txt

# The released nets that decide the clamp of each output word, found by
# simulating the cone of its register inputs on sums around the clamp points
.PHONY: eco3-decisions eco3-decisions-case

eco3-decisions: $(ECO2_DIR)/final.def
	python3 checks/saturation_nets.py $(ECO2_DIR)/views/$(TOP).v --liberty $(PLATFORM_DIR)/lib/NLDM

# The search must fail where it finds no cell functions.
eco3-decisions-case: $(ECO2_DIR)/final.def
	@if python3 checks/saturation_nets.py $(ECO2_DIR)/views/$(TOP).v --liberty build/no_liberty \
		> build/saturation_nets_case.log; then echo "the search ran without Liberty"; exit 1; fi
	@grep "^FAIL" build/saturation_nets_case.log

# The views that the earlier releases handed off, byte for byte, as their
# release runs recorded them. The 1.2 and 1.3 GDS and Liberty views and the
# 2.0 and 3.0 layouts are built here.
release-views: $(RESULTS)/final.def $(ECO_DIR)/final.def $(ECO2_DIR)/final.gds eco2-views $(ECO3_DIR)/final.gds \
	eco3-views
	$(R2_MAKE) final gds views
	$(R3_MAKE) final gds views
	@python3 checks/release_views.py tests/fixtures/release_views.sha256

# The check must fail on a sum that differs in one digit.
release-views-case: $(RESULTS)/final.def $(ECO_DIR)/final.def $(ECO2_DIR)/final.gds eco2-views
	@if python3 checks/release_views.py tests/cases/release_views_wrong_sum.sha256 > build/release_views_case.log; \
		then echo "the release views check passed a wrong sum"; exit 1; fi
	@grep -q "^build/eco2/final.spef: FAILED" build/release_views_case.log \
		|| { cat build/release_views_case.log; echo "no failure at the 1.2 SPEF"; exit 1; }
	@grep "FAILED\|^RELEASE" build/release_views_case.log

# The ECO's sign-off, then the own checks on the 1.3 layout, with the spare
# check knowing the used spares, and the earlier releases' views
signoff-eco3: $(ECO3_DIR)/final.gds eco3-views $(ECO3_SRC)/patched $(ECO3_NETLIST)
	-$(SIGNOFF) run signoff/zconv_eco3.toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(ECO3_DIR)/signoff.status
	$(MAKE) own-checks LAYOUT=$(ECO3_DIR) DESIGN_FILE=$(ECO3_DESIGN)
	$(MAKE) spare-check spare-check-case spare-check-case-eco3 LAYOUT=$(ECO3_DIR) SPARE_USED=$(ECO3_SPARES)
	$(MAKE) release-views release-views-case
	@exit $$(cat $(ECO3_DIR)/signoff.status)

# ------------------------------------------------------------------------------
# Power analysis
# ------------------------------------------------------------------------------
.PHONY: power-groups power-groups-case enable-census enable-census-case

POWER_DIR      ?= build/signoff_eco3_release/power
POWER_LIMITS   := signoff/zconv.limits.toml
CENSUS_DESIGN  ?= $(ECO3_DESIGN)
CENSUS_GROUPS  ?= checks/census/zconv_eco3.groups
CENSUS_DIR     ?= build/census/$(basename $(notdir $(CENSUS_GROUPS)))
CENSUS_CPUS    ?= 0-2
CENSUS_THREADS := 3
CENSUS_SOURCES := $(if $(filter $(ECO3_DESIGN),$(CENSUS_DESIGN)),$(ECO3_SRC)/patched)

power-groups:
	@python3 checks/power_groups.py $(POWER_DIR) --limits $(POWER_LIMITS) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST))

# The check must fail on a cell that no Liberty of the run holds.
power-groups-case:
	@mkdir -p build/power
	@if python3 checks/power_groups.py tests/cases/power_unknown_cell/power --limits $(POWER_LIMITS) \
		> build/power/unknown_cell.log; then echo "power groups passed an unknown cell"; exit 1; fi
	@grep "^FAIL power groups: cannot classify _000102_" build/power/unknown_cell.log \
		|| { cat build/power/unknown_cell.log; echo "no failure on the unknown cell"; exit 1; }

# CENSUS_POWER names a sign-off power folder of the same design, whose
# netlist gives each group its flops, clock-pin power and hold multiplexers.
enable-census: $(CENSUS_SOURCES)
	@timeout 1800 taskset -c $(CENSUS_CPUS) python3 checks/enable_census.py --design $(CENSUS_DESIGN) --simulator "$(SIM_VERILATE)" \
		--groups $(CENSUS_GROUPS) --dir $(CENSUS_DIR) --threads $(CENSUS_THREADS) \
		$(if $(CENSUS_POWER),--power-dir $(CENSUS_POWER) --output $(CENSUS_DIR)/table.txt)

# The census must fail on a group whose load names a signal that the 1.3 RTL
# does not have.
enable-census-case: $(ECO3_SRC)/patched
	@mkdir -p build/census
	@if timeout 1800 taskset -c $(CENSUS_CPUS) python3 checks/enable_census.py --design $(ECO3_DESIGN) --simulator "$(SIM_VERILATE)" \
		--groups tests/cases/census_missing_signal.groups --dir build/census/missing_signal \
		--threads $(CENSUS_THREADS) > build/census/missing_signal.log; \
		then echo "the census passed a missing signal"; exit 1; fi
	@grep "^FAIL enable census: group 'u_chan.u_ha0, output sample'" build/census/missing_signal.log \
		|| { cat build/census/missing_signal.log; echo "no failure on the missing signal"; exit 1; }

# ------------------------------------------------------------------------------
# Release 2.0: a new layout of the clock-gated RTL
# ------------------------------------------------------------------------------
# The RTL of rtl2/ runs through the stages of release 1.0 in a make of its
# own, whose results, stamps and views are in build/r2. The 2.0 settings turn
# on the steps that only this release takes, such as the spare cells at
# placement. Its bench is that of 1.3, so the 1.3 sources are made first.
.PHONY: r2-synth r2-floorplan r2-place r2-cts r2-groute r2-route r2-eco r2 r2-views r2-picture \
	r2-picture-routed pins-1.3 ci-2.0 ci-2.0-flow signoff-2.0

R2_DIR      := build/r2
R2_RTL      := $(sort $(wildcard rtl2/*.v))
R2_DESIGN   := design_2.json
R2_SETTINGS := $(FLOW_DIR)/setup_2.tcl
R2_PINS     := $(FLOW_DIR)/zconv_1.3_pins.def
R2_SCRIPTS  := $(R2_PINS) $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/place_spares.tcl $(FLOW_DIR)/gate_clearance.tcl
R2_MAKE      = $(MAKE) RESULTS=$(R2_DIR) LAYOUT=$(R2_DIR) RTL_FILES="$(R2_RTL)" DESIGN_FILE=$(R2_DESIGN) \
	FLOW_SETTINGS=$(R2_SETTINGS) FLOW_EXTRA="$(R2_SCRIPTS)"

r2-synth:
	$(R2_MAKE) synth

r2-floorplan:
	$(R2_MAKE) floorplan

r2-place:
	$(R2_MAKE) place

r2-cts:
	$(R2_MAKE) cts

r2-groute:
	$(R2_MAKE) groute

r2-route:
	$(R2_MAKE) route

r2-eco:
	$(R2_MAKE) eco

r2:
	$(R2_MAKE) final

r2-views:
	$(R2_MAKE) gds views

r2-picture:
	$(R2_MAKE) picture

r2-picture-routed:
	$(R2_MAKE) $(R2_DIR)/final.png

# The outline, rows, macros and pins of release 1.3, which the 2.0 floorplan
# copies and the 2.0 sign-off holds. It is made once from the 1.3 final DEF
# and committed, so that 2.0 needs no 1.3 layout.
pins-1.3: $(ECO3_DIR)/final.def $(FLOW_LIB)/pins_def.py
	python3 $(FLOW_LIB)/pins_def.py $< --source "the release 1.3 final DEF" --masters $(MACROS) > $(R2_PINS)

# Design and bench of 2.0, its flow through placement, equivalence of the
# placed netlist with rtl2/ and the early sign-off of the placed DEF
ci-2.0: $(ECO3_SRC)/patched
	$(SIGNOFF) run signoff/zconv_2.toml --only design,bench --out build/ci/r2
	$(MAKE) ci-2.0-flow

ci-2.0-flow:
	$(R2_MAKE) ci-flow
	$(R2_MAKE) equiv
	$(SIGNOFF) run signoff/zconv_2.toml --early $(R2_DIR)/place.def --out build/ci/r2_early

# The whole sign-off of 2.0, then the own checks and the spare check on its
# layout, as for release 1.3
signoff-2.0: $(ECO3_SRC)/patched
	$(R2_MAKE) final gds views
	-$(SIGNOFF) run signoff/zconv_2.toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(R2_DIR)/signoff.status
	$(R2_MAKE) own-checks
	$(R2_MAKE) spare-check spare-check-case
	@exit $$(cat $(R2_DIR)/signoff.status)

# Port timing of the 2.0 Liberty views against those of another release,
# 1.3 by default, by interface and arc
.PHONY: liberty-ports liberty-ports-case doc-picture-2.0
BEFORE_VIEWS ?= $(ECO3_DIR)/views
LIBERTY_VIEWS := $(TOP)_SS.lib $(TOP)_FF.lib $(TOP)_shift_SS.lib $(TOP)_shift_FF.lib

liberty-ports:
	@python3 checks/liberty_ports.py --before $(BEFORE_VIEWS) --after $(R2_DIR)/views --views $(LIBERTY_VIEWS)

# The comparison must fail on a folder that lacks the views.
liberty-ports-case:
	@mkdir -p build/liberty_ports
	@if python3 checks/liberty_ports.py --before $(BEFORE_VIEWS) --after build/no_views --views $(LIBERTY_VIEWS) \
		> build/liberty_ports/no_views.log; then echo "the port timing compare passed without views"; exit 1; fi
	@grep "^FAIL  build/no_views/$(TOP)_SS.lib: no such view" build/liberty_ports/no_views.log \
		|| { cat build/liberty_ports/no_views.log; echo "no failure at the missing view"; exit 1; }

# Share of the workload's cycles that each clock gate of 2.0 passes, from
# the activity of a sign-off run on that layout
ACTIVITY_DIR ?= build/signoff/zconv_2/activity
.PHONY: gate-shares gate-shares-case

gate-shares:
	@python3 checks/gate_shares.py $(ACTIVITY_DIR)/activity.tcl $(R2_DIR)/final.def

# The shares must fail without the run's activity.
gate-shares-case:
	@mkdir -p build/gate_shares
	@if python3 checks/gate_shares.py build/no_activity/activity.tcl $(R2_DIR)/final.def \
		> build/gate_shares/no_activity.log; then echo "the gate shares passed without activity"; exit 1; fi
	@grep "^FAIL  build/no_activity/activity.tcl: no such file" build/gate_shares/no_activity.log \
		|| { cat build/gate_shares/no_activity.log; echo "no failure at the missing activity"; exit 1; }

# Picture of the 2.0 layout with every clock gate ringed, for the README
$(R2_DIR)/reports/clock_gates.rpt: $(R2_DIR)/final.def
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
		inside && $$3 ~ /^ICG/ && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
		split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
		printf "%-48s gate %-22s %10.3f %10.3f\n", $$2, $$3, place[1] / 1000, place[2] / 1000 }' $< > $@
	@test -s $@ || { echo "no clock gate in $<"; exit 1; }

$(R2_DIR)/final_die.png: $(R2_DIR)/final.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_AREA="$(DIE_AREA)" \
		$(call picture_run,$(FLOW_DIR)/picture.tcl,$(R2_DIR)/picture_die.log)

doc-picture-2.0: $(R2_DIR)/final_die.png $(R2_DIR)/reports/clock_gates.rpt $(FLOW_LIB)/mark_cells.py
	python3 $(FLOW_LIB)/mark_cells.py $< $(R2_DIR)/reports/clock_gates.rpt doc/zconv_2_routed.png \
		--area $(DIE_AREA) --width 720 --change gate

# ------------------------------------------------------------------------------
# Release 2.0: restart bench and faults on the clock gates
# ------------------------------------------------------------------------------
# The sign-off runs the restart bench of the verification configuration for
# coverage and mutants only. gate-bench-2.0 runs it as the design's bench on
# GATE_RTL, a copy of rtl2/, so that a fault it catches fails a check.
.PHONY: gate-bench-2.0 fault-cases-2.0

VERIFY_2       := signoff/zconv_2_verify.toml
GATE_RTL       ?= rtl2
GATE_BENCH_DIR ?= build/rel2/gate_bench
GATE_CASE_DIR  := build/rel2/cases

# gate_config DESIGN_JSON TOML: a sign-off configuration of the 2.0 limits
gate_config = printf 'include = ["%s", "%s", "%s", "%s"]\ndesign  = "%s"\n' signoff/zconv.limits.toml \
	signoff/zconv_power.toml signoff/zconv_block.toml signoff/zconv_modes.toml $(1) > $(2)

define GATE_BENCH_DESIGN
import json, sys, tomllib

design = json.load(open(sys.argv[1]))
bench = tomllib.load(open(sys.argv[2], "rb"))["extra_bench"][0]
design["files"] = [sys.argv[3] + name[4:] if name.startswith("rtl2/") else name for name in design["files"]]
design["bench"].update(top=bench["top"], files=bench["files"], plusargs=bench["plusargs"])
print(json.dumps(design, indent=2))
endef
export GATE_BENCH_DESIGN

gate-bench-2.0: $(ECO3_SRC)/patched
	@mkdir -p $(GATE_BENCH_DIR)
	@python3 -c "$$GATE_BENCH_DESIGN" design_2.json $(VERIFY_2) $(GATE_RTL) > $(GATE_BENCH_DIR)/design.json
	@$(call gate_config,$(GATE_BENCH_DIR)/design.json,$(GATE_BENCH_DIR)/gate_bench.toml)
	@$(SIGNOFF) run $(GATE_BENCH_DIR)/gate_bench.toml --only design,bench -j $(THREADS) --out $(GATE_BENCH_DIR)/ci \
		> $(GATE_BENCH_DIR)/signoff.log 2>&1 \
		|| { grep -h "^BENCH FAIL" $(GATE_BENCH_DIR)/ci/bench/run.*.log; grep "FAIL" $(GATE_BENCH_DIR)/signoff.log; exit 1; }
	@grep "^PASS\|^SIGNOFF" $(GATE_BENCH_DIR)/signoff.log

# Each [[fault]] of the verification configuration is planted in a copy of
# rtl2/ (and rtl41/ for 4.1). A fault that names a run of the locked bench
# must fail that run, which is the only one made. One that names a command,
# one of the benches after the configuration, must fail the own bench of
# that make target and print what the entry says.
define GATE_CASE_LIST
import sys, tomllib

benches = ["make " + name for name in sys.argv[2:]]
for fault in tomllib.load(open(sys.argv[1], "rb"))["fault"]:
    if "command" in fault:
        if fault["command"] not in benches:
            sys.exit("%s: unknown command %s" % (fault["patch"], fault["command"]))
        print(fault["patch"], fault["command"].removeprefix("make "), fault["says"])
        continue
    check, item = fault["fails"].split(":", 1)
    if check != "bench" or not item.startswith("run/test="):
        sys.exit("%s: not a run of the locked bench: %s" % (fault["patch"], fault["fails"]))
    print(fault["patch"], "locked", item.removeprefix("run/"))
endef
export GATE_CASE_LIST

define GATE_CASE_DESIGN
import json, sys

design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[2] + "/" + name if name.startswith(("rtl2/", "rtl41/")) else name
                   for name in design["files"]]
design["bench"]["plusargs"] = [" ".join("+" + field for field in sys.argv[3].split(","))]
print(json.dumps(design, indent=2))
endef
export GATE_CASE_DESIGN

# fault_cases VERIFY,CASE_DIR,DESIGN,FOLDERS,BENCHES: each fault of VERIFY in
# a copy of the RTL FOLDERS, run by the locked bench on DESIGN or by one of
# the own BENCHES, which take the copy through GATE_RTL or R41_BENCH_ROOT
define fault_cases
	@mkdir -p $(2)
	@python3 -c "$$GATE_CASE_LIST" $(1) $(5) > $(2).list || { rm -f $(2).list; exit 1; }
	@test -s $(2).list || { echo "no faults in $(1)"; exit 1; }
	@while read patch bench expect; do \
		case=$(2)/$$(basename $$patch .patch); \
		rm -rf $$case && mkdir -p $$case && cp -r $(4) $$case/ || exit 1; \
		patch -p1 -s -N -d $$case < $$patch || exit 1; \
		if [ $$bench != locked ]; then \
			says="$$expect"; \
			if $(MAKE) -s $$bench GATE_RTL=$$case/rtl2 GATE_BENCH_DIR=$$case R41_BENCH_ROOT=$$case \
				R41_BENCH_DIR=$$case > $$case/gate_bench.log 2>&1; \
				then echo "$$patch: $$bench passed it"; exit 1; fi; \
			grep -q -F "$$says" $$case/gate_bench.log \
				|| { tail -20 $$case/gate_bench.log; echo "$$patch: no failure saying $$says"; exit 1; }; \
			echo "$$patch: $$bench"; grep -m 1 -F "$$says" $$case/gate_bench.log; \
			continue; \
		fi; \
		python3 -c "$$GATE_CASE_DESIGN" $(3) $$case "$$expect" > $$case/design.json || exit 1; \
		$(call gate_config,$$case/design.json,$$case/case.toml); \
		if $(SIGNOFF) run $$case/case.toml --only design,bench -j $(THREADS) --out $$case/ci \
			> $$case/signoff.log 2>&1; then echo "$$patch: the bench passed it"; exit 1; fi; \
		grep -q "^FAIL  bench" $$case/signoff.log && grep -q "^BENCH FAIL" $$case/ci/bench/run.$$expect.log \
			|| { tail -20 $$case/signoff.log; echo "$$patch: run $$expect did not fail"; exit 1; }; \
		echo "$$patch: $$expect"; grep -m 1 "^BENCH FAIL" $$case/ci/bench/run.$$expect.log; \
	done < $(2).list
endef

fault-cases-2.0: $(ECO3_SRC)/patched
	$(call fault_cases,$(VERIFY_2),$(GATE_CASE_DIR),design_2.json,rtl2,gate-bench-2.0 mutant-bench-2.0)

# ------------------------------------------------------------------------------
# Release 3.0: the 2.0 RTL at 1.35168 GHz
# ------------------------------------------------------------------------------
# The RTL of rtl2/ with the 3.0 constraints, synthesis options and settings,
# through the stages of release 1.0 in build/r3. The own checks read the 3.0
# constraints and the hold-net budgets of its period.
.PHONY: r3-synth r3-floorplan r3-place r3-cts r3-groute r3-route r3-eco r3 r3-views r3-checks ci-3.0-flow \
	signoff-3.0 liberty-ports-3.0 doc-picture-3.0 repair-clocks-case handoff-3.0

R3_DIR      := build/r3
R3_DESIGN   := design_3.json
R3_SETTINGS := $(FLOW_DIR)/setup_3.tcl
R3_FUNC_SDC := constraints/zconv_3_func.sdc constraints/zconv_3_common.sdc
R3_SHIFT_SDC := constraints/zconv_shift.sdc constraints/zconv_3_common.sdc
R3_CHECKS    = LAYOUT=$(R3_DIR) RTL_FILES="$(R2_RTL)" DESIGN_FILE=$(R3_DESIGN) \
	FLOW_SDC="$(R3_FUNC_SDC)" SHIFT_SDC="$(R3_SHIFT_SDC)" \
	CHECK_FUNC_SDC="$(R3_FUNC_SDC)" CHECK_SHIFT_SDC="$(R3_SHIFT_SDC)" CHECK_PERIOD=739.8 \
	READBACK_FUNC_CLOCKS=constraints/zconv_3_func.sdc
R3_MAKE      = $(MAKE) RESULTS=$(R3_DIR) $(R3_CHECKS) SYNTH_OPTIONS="$(SYNTH_OPTIONS_3)" \
	FLOW_SETTINGS=$(R3_SETTINGS) FLOW_EXTRA="$(R2_SETTINGS) $(R2_SCRIPTS)"

r3-synth:
	$(R3_MAKE) synth

r3-floorplan:
	$(R3_MAKE) floorplan

r3-place:
	$(R3_MAKE) place

r3-cts:
	$(R3_MAKE) cts

r3-groute:
	$(R3_MAKE) groute

r3-route:
	$(R3_MAKE) route

r3-eco:
	$(R3_MAKE) eco

r3:
	$(R3_MAKE) final

r3-views:
	$(R3_MAKE) gds views

r3-checks:
	$(R3_MAKE) own-checks spare-check spare-check-case

# Flow of 3.0 through placement, equivalence of the placed netlist with
# rtl2/ and the early sign-off of the placed DEF
ci-3.0-flow:
	$(R3_MAKE) ci-flow
	$(R3_MAKE) equiv
	$(SIGNOFF) run signoff/zconv_3.toml --early $(R3_DIR)/place.def --out build/ci/r3_early

# The whole sign-off of 3.0, then the own checks and the spare check
signoff-3.0: $(ECO3_SRC)/patched
	$(R3_MAKE) final gds views
	-$(SIGNOFF) run signoff/zconv_3.toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(R3_DIR)/signoff.status
	$(MAKE) r3-checks
	@exit $$(cat $(R3_DIR)/signoff.status)

# Hold buffers of a routed layout by the pins they pad, and the scan links
# within and across clock branches with the hold buffers on them
.PHONY: hold-buffers hold-buffers-case

hold-buffers: $(LAYOUT)/final.def
	@python3 checks/hold_buffers.py $<

# The report must fail on a DEF without hold buffers.
hold-buffers-case:
	@mkdir -p build/hold_buffers
	@if python3 checks/hold_buffers.py tests/cases/no_hold_buffers.def > build/hold_buffers/no_buffers.log; \
		then echo "the hold buffer report passed a layout without hold buffers"; exit 1; fi
	@grep "^FAIL  tests/cases/no_hold_buffers.def: no cell named hold<n>" build/hold_buffers/no_buffers.log \
		|| { cat build/hold_buffers/no_buffers.log; echo "no failure at the missing buffers"; exit 1; }

# Picture of the 3.0 layout with every SLVT cell marked, for the README
$(R3_DIR)/reports/slvt_cells.rpt: $(R3_DIR)/final.def
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
		inside && $$3 ~ /_ASAP7_75t_SL$$/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ && match($$0, /\( -?[0-9]+ -?[0-9]+ \)/) { \
		split(substr($$0, RSTART + 2, RLENGTH - 4), place, " "); \
		printf "%-48s slvt %-22s %10.3f %10.3f\n", $$2, $$3, place[1] / 1000, place[2] / 1000 }' $< > $@
	@test -s $@ || { echo "no SLVT cell in $<"; exit 1; }

$(R3_DIR)/final_die.png: $(R3_DIR)/final.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_AREA="$(DIE_AREA)" \
		$(call picture_run,$(FLOW_DIR)/picture.tcl,$(R3_DIR)/picture_die.log)

doc-picture-3.0: $(R3_DIR)/final_die.png $(R3_DIR)/reports/slvt_cells.rpt $(FLOW_LIB)/mark_cells.py
	python3 $(FLOW_LIB)/mark_cells.py $< $(R3_DIR)/reports/slvt_cells.rpt doc/zconv_3_routed.png \
		--area $(DIE_AREA) --width 720 --change slvt --radius 1.5

# The stages' clock check must stop repair on a placement whose function
# mode clocks were left ideal after the constraints were read.
repair-clocks-case: $(RESULTS)/place.def
	@mkdir -p $(RESULTS)/cases
	@if $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit tests/cases/ideal_repair_clocks.tcl \
		> $(RESULTS)/cases/ideal_repair_clocks.log 2>&1; then echo "the repair clock check passed ideal clocks"; exit 1; fi
	@grep "FLOW FAIL: repair in case would time func_SS clk: ideal" $(RESULTS)/cases/ideal_repair_clocks.log \
		|| { tail -5 $(RESULTS)/cases/ideal_repair_clocks.log; echo "no stop at the ideal function clocks"; exit 1; }

# Port timing of the 3.0 Liberty views against those of 2.0, by default as
# a build of 2.0 in this tree gives them
BEFORE_VIEWS_3 ?= $(R2_DIR)/views

liberty-ports-3.0:
	@python3 checks/liberty_ports.py --before $(BEFORE_VIEWS_3) --after $(R3_DIR)/views --views $(LIBERTY_VIEWS)

# Hand-off of 3.0 with the report of a sign-off run on its layout, by
# default the release run
R3_RELEASE_REPORT ?= build/signoff_3_release/report.json

handoff-3.0:
	$(MAKE) handoff $(R3_CHECKS) HANDOFF_DIR=$(R3_DIR)/handoff SIGNOFF_REPORT=$(R3_RELEASE_REPORT)

# ------------------------------------------------------------------------------
# Release 4.0: the 2.0 block in a smaller L
# ------------------------------------------------------------------------------
# The RTL of rtl2/ at the 2.0 clock and constraints, with the 4.0 outline,
# pins and bump sites, through the stages of release 1.0 in build/r4.
.PHONY: r4-synth r4-floorplan r4-place r4-cts r4-groute r4-route r4-eco r4 r4-views r4-checks \
	pins-4.0 power-sources-4.0 signoff-4.0 liberty-ports-4.0 handoff-4.0 ci-4.0-flow doc-picture-4.0

R4_DIR      := build/r4
R41_DIR     := build/r41
R4_SETTINGS := $(FLOW_DIR)/setup_4.tcl
R4_PINS     := $(FLOW_DIR)/zconv_4.0_pins.def
R4_POWER    := signoff/zconv_4_power.toml
R4_CHECKS    = LAYOUT=$(R4_DIR) RTL_FILES="$(R2_RTL)" DESIGN_FILE=$(R2_DESIGN) POWER_SOURCES=$(R4_POWER) \
	FLOW_SETTINGS=$(R4_SETTINGS) LEF_HOLD="$(R4_LEF_HOLD)"
R4_MAKE      = $(MAKE) RESULTS=$(R4_DIR) $(R4_CHECKS) FLOW_EXTRA="$(R2_SETTINGS) $(R2_SCRIPTS) $(R4_PINS)"

# A make of a release's folder with RESULTS alone would build it again with
# the settings of 1.0, so it stops unless the release's settings are named.
RELEASE_SETTINGS_$(R2_DIR) := $(R2_SETTINGS)
RELEASE_SETTINGS_$(R3_DIR) := $(R3_SETTINGS)
RELEASE_SETTINGS_$(R4_DIR) := $(R4_SETTINGS)
RELEASE_SETTINGS_$(R41_DIR) := $(R4_SETTINGS)
ifneq ($(RELEASE_SETTINGS_$(RESULTS)),)
ifneq ($(RELEASE_SETTINGS_$(RESULTS)),$(FLOW_SETTINGS))
$(error $(RESULTS) is built with FLOW_SETTINGS=$(RELEASE_SETTINGS_$(RESULTS)), not "$(FLOW_SETTINGS)": use the release's own targets)
endif
endif

r4-synth:
	$(R4_MAKE) synth

r4-floorplan:
	$(R4_MAKE) floorplan

r4-place:
	$(R4_MAKE) place

r4-cts:
	$(R4_MAKE) cts

r4-groute:
	$(R4_MAKE) groute

r4-route:
	$(R4_MAKE) route

r4-eco:
	$(R4_MAKE) eco

r4:
	$(R4_MAKE) final

r4-views:
	$(R4_MAKE) gds views

r4-checks:
	$(R4_MAKE) own-checks spare-check spare-check-case clock-report-case hold-net-report-case
	$(MAKE) r4-cases

# Flow of 4.0 through placement, equivalence of the placed netlist with
# rtl2/ and the early sign-off of the placed DEF
ci-4.0-flow:
	$(R4_MAKE) ci-flow
	$(R4_MAKE) equiv
	$(SIGNOFF) run signoff/zconv_4.toml --early $(R4_DIR)/place.def --out build/ci/r4_early

# The 1.3 pins moved with their edges to the 4.0 outline, and the 4.0 bump
# sites, both made from the settings and committed
R4_OUTLINE = $(shell printf '%s\n' 'source $(FLOW_DIR)/setup.tcl' \
	'puts [format "--to-box %.3f %.3f --to-notch %.3f %.3f" $$box_width $$box_height $$notch_left $$notch_bottom]' | FLOW_SETTINGS=$(R4_SETTINGS) tclsh)
R2_NOTCH   = $(shell printf '%s\n' 'source $(FLOW_DIR)/setup.tcl' 'puts "$$notch_left $$notch_bottom"' | FLOW_SETTINGS= tclsh)

# The abstract keeps the notch size of 1.3, and its tap link pins their
# offsets from the notch corner in the 1.3 pins.
R4_LEF_HOLD = $(shell printf '%s\n' 'source $(FLOW_DIR)/setup.tcl' \
	'puts [format "--notch-size %.3f %.3f --from-notch %.3f %.3f" [expr {$$box_width - $$notch_left}] \
	[expr {$$box_height - $$notch_bottom}] $$notch_left $$notch_bottom]' | FLOW_SETTINGS= tclsh) --tap-pins-from $(R2_PINS)

pins-4.0: $(R2_PINS) $(FLOW_LIB)/pins_move.py $(R4_SETTINGS)
	python3 $(FLOW_LIB)/pins_move.py $(R2_PINS) --notch $(R2_NOTCH) $(R4_OUTLINE) \
		--source "the release 1.3 pin DEF" --command "make pins-4.0" > $(R4_PINS).new
	mv $(R4_PINS).new $(R4_PINS)

power-sources-4.0:
	FLOW_SETTINGS=$(R4_SETTINGS) tclsh $(FLOW_DIR)/bumps.tcl $(notdir $(R4_POWER)) > $(R4_POWER)

# The whole sign-off of 4.0, then the own checks and the spare check
signoff-4.0: $(ECO3_SRC)/patched
	$(R4_MAKE) final gds views
	-$(SIGNOFF) run signoff/zconv_4.toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(R4_DIR)/signoff.status
	$(MAKE) r4-checks
	@exit $$(cat $(R4_DIR)/signoff.status)

# Picture of the 4.0 layout in the box of 1.0 to 3.0, with the earlier L
# drawn over it, for the README
R3_L_OUTLINE = $(shell printf '%s\n' 'source $(FLOW_DIR)/setup.tcl' \
	'puts "0 0 $$box_width 0 $$box_width $$notch_bottom $$notch_left $$notch_bottom $$notch_left $$box_height 0 $$box_height"' \
	| FLOW_SETTINGS= tclsh)
R3_BOX       = $(shell echo 'source $(FLOW_DIR)/setup.tcl; puts "0 0 $$box_width $$box_height"' | FLOW_SETTINGS= tclsh)

$(R4_DIR)/final_3.0_box.png: $(R4_DIR)/final.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_AREA="$(R3_BOX)" FLOW_SETTINGS= \
		$(call picture_run,$(FLOW_DIR)/picture.tcl,$(R4_DIR)/picture_3.0_box.log)

$(R4_DIR)/place.png: $(R4_DIR)/place.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ $(call picture_run,$(FLOW_DIR)/picture.tcl,$(R4_DIR)/picture.log)

doc-picture-4.0: $(R4_DIR)/final_3.0_box.png $(FLOW_LIB)/draw_outline.py $(R4_DIR)/place.png
	python3 $(FLOW_LIB)/draw_outline.py $< doc/zconv_4_routed.png --area $(R3_BOX) --width 720 \
		--outline $(R3_L_OUTLINE)
	convert $(R4_DIR)/place.png -resize 720x -colors 64 doc/zconv_4_placed.png

# Port timing of the 4.0 Liberty views against those of 2.0, by default as
# a build of 2.0 in this tree gives them
BEFORE_VIEWS_4 ?= $(R2_DIR)/views

liberty-ports-4.0:
	@python3 checks/liberty_ports.py --before $(BEFORE_VIEWS_4) --after $(R4_DIR)/views --views $(LIBERTY_VIEWS)

# Hand-off of 4.0 with the report of a sign-off run on its layout, by
# default the release run
R4_RELEASE_REPORT ?= build/signoff_4_release/report.json

handoff-4.0:
	$(MAKE) handoff $(R4_CHECKS) HANDOFF_DIR=$(R4_DIR)/handoff SIGNOFF_REPORT=$(R4_RELEASE_REPORT)

# ------------------------------------------------------------------------------
# Release 4.0: boundary check cases
# ------------------------------------------------------------------------------
# Each check of the 4.0 boundary must fail on its bad input with the expected
# line. The floorplan stage and frozen cases read the 4.0 netlist and
# placement, and the floorplan check case the 2.0 placement, so r4-cases
# runs them through the release's make, which builds what is missing.
.PHONY: r4-cases lef-notch-case lef-tap-case floorplan-pins-case frozen-pins-case floorplan-check-case-4.0

# The cases read the netlist and placement of CASE_LAYOUT and the frozen check
# of CASE_CONFIG, those of 4.0 unless 4.1 names its own.
CASE_LAYOUT    ?= $(R4_DIR)
CASE_CONFIG    ?= signoff/zconv_4.toml
R4_CASES       := $(CASE_LAYOUT)/cases
R4_LEF_OUTLINE  = $(shell printf '%s\n' 'source $(FLOW_DIR)/setup.tcl' \
	'puts "--box $$box_width $$box_height --notch $$notch_left $$notch_bottom"' | FLOW_SETTINGS=$(R4_SETTINGS) tclsh)
R4_CASE_PORTS  := clk sin_valid sout_valid tap_valid tap_ready 'tap_data[0]' 'tap_data[23]' 'tap_data[24]' \
	'tap_data[47]' VDD
OUTLINE_CASE_DEF ?= $(R2_DIR)/place.def

r4-cases:
	$(MAKE) lef-notch-case lef-tap-case
	$(R4_MAKE) floorplan-pins-case frozen-pins-case
	$(R2_MAKE) floorplan-check-case-4.0

# The abstract check must pass a small 4.0 abstract with the notch and tap
# link pins of 1.3, and fail on the notch size when the notch is one row
# shorter.
lef-notch-case:
	@mkdir -p $(R4_CASES)
	@$(CHECK_RUN) python3 checks/lef_check.py tests/fixtures/zconv_4.0_corner.lef $(R4_LEF_OUTLINE) $(R4_LEF_HOLD) \
		--ports $(R4_CASE_PORTS) > $(R4_CASES)/notch_held.log || { cat $(R4_CASES)/notch_held.log; exit 1; }
	@grep "^PASS  notch_size" $(R4_CASES)/notch_held.log && grep "^PASS  tap_pins" $(R4_CASES)/notch_held.log
	@sed -f tests/cases/notch_short.sed tests/fixtures/zconv_4.0_corner.lef > $(R4_CASES)/notch_short.lef
	@if $(CHECK_RUN) python3 checks/lef_check.py $(R4_CASES)/notch_short.lef $(R4_LEF_OUTLINE) $(R4_LEF_HOLD) \
		--ports $(R4_CASE_PORTS) > $(R4_CASES)/notch_short.log; then \
		echo "LEF check passed a notch one row short"; exit 1; fi
	@grep "^FAIL  notch_size" $(R4_CASES)/notch_short.log || { cat $(R4_CASES)/notch_short.log; exit 1; }

# It must also fail on the tap link pins when tap_data[24] lies one track
# off its place.
lef-tap-case:
	@mkdir -p $(R4_CASES)
	@sed -f tests/cases/tap_pin_moved.sed tests/fixtures/zconv_4.0_corner.lef > $(R4_CASES)/tap_pin_moved.lef
	@if $(CHECK_RUN) python3 checks/lef_check.py $(R4_CASES)/tap_pin_moved.lef $(R4_LEF_OUTLINE) $(R4_LEF_HOLD) \
		--ports $(R4_CASE_PORTS) > $(R4_CASES)/tap_pin_moved.log; then \
		echo "LEF check passed a tap link pin off its place"; exit 1; fi
	@grep -q "^FAIL  tap_pins: 1 fault" $(R4_CASES)/tap_pin_moved.log \
		&& grep -q "^ *tap_data\[24\]: RECT" $(R4_CASES)/tap_pin_moved.log \
		|| { cat $(R4_CASES)/tap_pin_moved.log; echo "no failure at tap_data[24]"; exit 1; }
	@grep -A 1 "^FAIL" $(R4_CASES)/tap_pin_moved.log

# pins_case NAME,PIN,X,Y,PLACE: the 4.0 floorplan stage with a pin plan
# whose PIN is moved to X Y um must stop on that pin alone
define pins_case
	@python3 tests/cases/pin_edit.py $(R4_PINS) $(R4_CASES)/$(1).def --move $(2) $(3) $(4)
	@if RESULTS_DIR=$(R4_CASES) NETLIST=$(CASE_LAYOUT)/synth/$(TOP).v SDC_FILES=$(CASE_LAYOUT)/synth/$(TOP).sdc \
		FLOW_SETTINGS=$(R4_SETTINGS) PIN_PLAN=$(R4_CASES)/$(1).def \
		$(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit $(FLOW_DIR)/floorplan.tcl \
		> $(R4_CASES)/$(1).log 2>&1; then echo "the floorplan stage passed $(2) $(5)"; exit 1; fi
	@grep "FLOW FAIL: 1 pins misplaced: .*$(2) $(5)" $(R4_CASES)/$(1).log \
		|| { tail -5 $(R4_CASES)/$(1).log; echo "no failure at $(2) $(5)"; exit 1; }
endef

floorplan-pins-case: $(CASE_LAYOUT)/synth/$(TOP).v
	@mkdir -p $(R4_CASES)/reports
	$(call pins_case,pin_off_die,sin_valid,-5,44.076,off the die)
	$(call pins_case,pin_in_notch,sout_valid,270.854,100,in the notch)

# The frozen check of 4.0 must fail on the pin order of a placement with two
# east pins swapped. It reads the DEF alone.
frozen-pins-case: $(CASE_LAYOUT)/place.def
	@mkdir -p $(R4_CASES)/swapped_pins
	@python3 tests/cases/pin_edit.py $< $(R4_CASES)/swapped_pins/final.def --swap 'sout_data[0]' 'sout_data[1]'
	@if $(SIGNOFF) run $(CASE_CONFIG) --only frozen -D layout=$(R4_CASES)/swapped_pins \
		--out build/cases/frozen_swapped > $(R4_CASES)/swapped_pins.log 2>&1; then \
		echo "the frozen check passed two swapped pins"; exit 1; fi
	@grep "fail pin_order: .*sout_data\[0\]" $(R4_CASES)/swapped_pins.log \
		|| { cat $(R4_CASES)/swapped_pins.log; echo "no pin order failure"; exit 1; }

# With the 4.0 settings, the floorplan check must fail the outline of the 2.0
# placement.
floorplan-check-case-4.0: $(OUTLINE_CASE_DEF)
	@mkdir -p $(R4_CASES)
	@if FLOW_SETTINGS=$(R4_SETTINGS) POWER_SOURCES=$(R4_POWER) CHECK_DEF=$< $(OPENROAD) -threads $(THREADS) \
		-no_init -no_splash -exit checks/floorplan_check.tcl > $(R4_CASES)/outline_2.0.log 2>&1; then \
		echo "floorplan check passed the 2.0 outline"; exit 1; fi
	@grep -q "^FAIL  outline" $(R4_CASES)/outline_2.0.log || { cat $(R4_CASES)/outline_2.0.log; exit 1; }
	@grep "^FAIL" $(R4_CASES)/outline_2.0.log

# ------------------------------------------------------------------------------
# Release 4.1: the register file repaired
# ------------------------------------------------------------------------------
# The RTL of 4.0 with the register file of rtl41/, at the 2.0 clock and
# constraints, laid out again with the 4.0 settings, pins and bump sites in
# build/r41.
.PHONY: r41-synth r41-floorplan r41-place r41-cts r41-groute r41-route r41-eco r41 r41-views r41-checks \
	r41-cases signoff-4.1 handoff-4.1 ci-4.1-flow doc-picture-4.1 liberty-ports-4.1 \
	regs-bench-4.1 gate-bench-4.1 mutant-bench-4.1 fault-cases-4.1

R41_RTL     := $(filter-out rtl2/zconv_regs.v,$(R2_RTL)) rtl41/zconv_regs.v
R41_DESIGN  := design_41.json
VERIFY_41   := signoff/zconv_41_verify.toml
R41_CHECKS   = LAYOUT=$(R41_DIR) RTL_FILES="$(R41_RTL)" DESIGN_FILE=$(R41_DESIGN) POWER_SOURCES=$(R4_POWER) \
	FLOW_SETTINGS=$(R4_SETTINGS) LEF_HOLD="$(R4_LEF_HOLD)"
R41_MAKE     = $(MAKE) RESULTS=$(R41_DIR) $(R41_CHECKS) FLOW_EXTRA="$(R2_SETTINGS) $(R2_SCRIPTS) $(R4_PINS)"

r41-synth:
	$(R41_MAKE) synth

r41-floorplan:
	$(R41_MAKE) floorplan

r41-place:
	$(R41_MAKE) place

r41-cts:
	$(R41_MAKE) cts

r41-groute:
	$(R41_MAKE) groute

r41-route:
	$(R41_MAKE) route

r41-eco:
	$(R41_MAKE) eco

r41:
	$(R41_MAKE) final

r41-views:
	$(R41_MAKE) gds views

# The own checks, the spare check and the boundary cases on the 4.1 layout,
# and each repaired fault planted back, which the register port bench must
# fail
r41-checks:
	$(R41_MAKE) own-checks spare-check spare-check-case clock-report-case hold-net-report-case
	$(MAKE) r41-cases fault-cases-4.1

r41-cases:
	$(MAKE) lef-notch-case lef-tap-case
	$(R41_MAKE) floorplan-pins-case frozen-pins-case CASE_LAYOUT=$(R41_DIR) CASE_CONFIG=signoff/zconv_41.toml

# Flow of 4.1 through placement, equivalence of the placed netlist with its
# RTL and the early sign-off of the placed DEF
ci-4.1-flow:
	$(R41_MAKE) ci-flow
	$(R41_MAKE) equiv
	$(SIGNOFF) run signoff/zconv_41.toml --early $(R41_DIR)/place.def --out build/ci/r41_early

# The whole sign-off of 4.1, then the own checks, the spare check and the
# cases
signoff-4.1: $(ECO3_SRC)/patched
	$(R41_MAKE) final gds views
	-$(SIGNOFF) run signoff/zconv_41.toml -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(R41_DIR)/signoff.status
	$(MAKE) r41-checks
	@exit $$(cat $(R41_DIR)/signoff.status)

$(R41_DIR)/final_3.0_box.png: $(R41_DIR)/final.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_AREA="$(R3_BOX)" FLOW_SETTINGS= \
		$(call picture_run,$(FLOW_DIR)/picture.tcl,$(R41_DIR)/picture_3.0_box.log)

doc-picture-4.1: $(R41_DIR)/final_3.0_box.png $(FLOW_LIB)/draw_outline.py
	python3 $(FLOW_LIB)/draw_outline.py $< doc/zconv_41_routed.png --area $(R3_BOX) --width 720 \
		--outline $(R3_L_OUTLINE)

# Port timing of the 4.1 Liberty views against those of 4.0, by default as
# a build of 4.0 in this tree gives them
BEFORE_VIEWS_41 ?= $(R4_DIR)/views

liberty-ports-4.1:
	@python3 checks/liberty_ports.py --before $(BEFORE_VIEWS_41) --after $(R41_DIR)/views --views $(LIBERTY_VIEWS)

R41_RELEASE_REPORT ?= build/signoff_41_release/report.json

handoff-4.1:
	$(MAKE) handoff $(R41_CHECKS) HANDOFF_DIR=$(R41_DIR)/handoff SIGNOFF_REPORT=$(R41_RELEASE_REPORT)

# ------------------------------------------------------------------------------
# Release 4.1: benches of the verification configuration
# ------------------------------------------------------------------------------
# Each own bench of the 4.1 configuration runs as the design's bench on the
# 4.1 RTL, or on the copy under R41_BENCH_ROOT, so that a fault it catches
# fails a check.
R41_BENCH_ROOT ?= .
R41_BENCH_DIR  ?= build/r41_benches

define R41_BENCH_DESIGN
import json, sys, tomllib

design = json.load(open(sys.argv[1]))
root, top = sys.argv[3], sys.argv[4]
benches = [bench for bench in tomllib.load(open(sys.argv[2], "rb"))["extra_bench"] if bench["top"] == top]
if len(benches) != 1:
    sys.exit("%s: %d benches of top %s" % (sys.argv[2], len(benches), top))
design["files"] = [root + "/" + name if name.startswith(("rtl2/", "rtl41/")) else name for name in design["files"]]
design["bench"].update(top=top, files=benches[0]["files"], plusargs=benches[0]["plusargs"])
print(json.dumps(design, indent=2))
endef
export R41_BENCH_DESIGN

# r41_bench TOP,NAME: the bench of top TOP in the folder NAME
define r41_bench
	@mkdir -p $(R41_BENCH_DIR)/$(2)
	@python3 -c "$$R41_BENCH_DESIGN" $(R41_DESIGN) $(VERIFY_41) $(R41_BENCH_ROOT) $(1) \
		> $(R41_BENCH_DIR)/$(2)/design.json || exit 1
	@$(call gate_config,$(R41_BENCH_DIR)/$(2)/design.json,$(R41_BENCH_DIR)/$(2)/bench.toml)
	@$(SIGNOFF) run $(R41_BENCH_DIR)/$(2)/bench.toml --only design,bench -j $(THREADS) \
		--out $(R41_BENCH_DIR)/$(2)/ci > $(R41_BENCH_DIR)/$(2)/signoff.log 2>&1 \
		|| { grep -h "^BENCH FAIL" $(R41_BENCH_DIR)/$(2)/ci/bench/run.*.log; \
		grep "FAIL" $(R41_BENCH_DIR)/$(2)/signoff.log; exit 1; }
	@grep "^PASS\|^SIGNOFF" $(R41_BENCH_DIR)/$(2)/signoff.log
endef

regs-bench-4.1: $(ECO3_SRC)/patched
	$(call r41_bench,zconv_regs_tb,regs)

gate-bench-4.1: $(ECO3_SRC)/patched
	$(call r41_bench,zconv_gate_tb,gate)

mutant-bench-4.1: $(ECO3_SRC)/patched
	$(call r41_bench,zconv_mutant_tb,mutant)

fault-cases-4.1: $(ECO3_SRC)/patched
	$(call fault_cases,$(VERIFY_41),build/r41_cases,$(R41_DESIGN),rtl2 rtl41,\
		regs-bench-4.1 gate-bench-4.1 mutant-bench-4.1)

# ------------------------------------------------------------------------------
# Slack by path class and unit
# ------------------------------------------------------------------------------
.PHONY: timing-classes timing-classes-case

# Release 3.0 starts from the routed 2.0 layout, timed with the 3.0
# constraints. Each mode is timed in a session of its own, both at once on
# two threads each.
TIMING_LAYOUT    ?= build/r2
TIMING_SPEF_SS   ?= $(TIMING_LAYOUT)/final.spef
TIMING_SPEF_FF   ?= $(TIMING_SPEF_SS)
TIMING_FUNC_SDC  ?= constraints/zconv_3_func.sdc constraints/zconv_3_common.sdc
TIMING_SHIFT_SDC ?= constraints/zconv_shift.sdc constraints/zconv_3_common.sdc
TIMING_DIR       ?= build/timing_classes
TIMING_THREADS   := 2

# classes_run MODE SDC LOG EDIT ROUNDS
classes_run = CHECK_MODE=$(1) CHECK_SDC="$(2)" CHECK_DEF=$(TIMING_LAYOUT)/final.def \
	CHECK_SPEF_SS=$(TIMING_SPEF_SS) CHECK_SPEF_FF=$(TIMING_SPEF_FF) CHECK_EDIT=$(4) CHECK_SLVT_ROUNDS=$(5) \
	CHECK_REPORT=$(TIMING_DIR)/classes_$(1).rpt CHECK_PATHS=$(TIMING_DIR)/paths_$(1).rpt \
	$(OPENROAD) -threads $(TIMING_THREADS) -no_init -no_splash -exit checks/timing_classes.tcl > $(3) 2>&1

timing-classes:
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/classes_*.rpt
	@$(call classes_run,func,$(TIMING_FUNC_SDC),$(TIMING_DIR)/func.log,,15) & func_job=$$!; \
		$(call classes_run,shift,$(TIMING_SHIFT_SDC),$(TIMING_DIR)/shift.log,,0); shift_status=$$?; \
		wait $$func_job; func_status=$$?; \
		grep -h "^PASS\|^FAIL\|^INFO\|^TIMING\|^Error" $(TIMING_DIR)/func.log $(TIMING_DIR)/shift.log; \
		cat $(TIMING_DIR)/classes_func.rpt $(TIMING_DIR)/classes_shift.rpt > $(TIMING_DIR)/timing_classes.rpt 2>/dev/null; \
		test $$func_status = 0 -a $$shift_status = 0

# The lane product registers renamed, as a retimed RTL could name them: the
# lane multiplier class then matches nothing, and the report must fail.
timing-classes-case:
	@mkdir -p $(TIMING_DIR)
	@if $(call classes_run,func,$(TIMING_FUNC_SDC),$(TIMING_DIR)/renamed_lane_products.log,tests/cases/renamed_lane_products.tcl,0); \
		then echo "the timing classes passed a class that matches nothing"; exit 1; fi
	@grep -q "^FAIL  class lane_multiply .*matches nothing" $(TIMING_DIR)/renamed_lane_products.log \
		|| { tail -5 $(TIMING_DIR)/renamed_lane_products.log; echo "no failure on the empty class"; exit 1; }
	@grep "^FAIL\|^TIMING" $(TIMING_DIR)/renamed_lane_products.log

# ------------------------------------------------------------------------------
# Release 2.0: survivors of the second mutant draw
# ------------------------------------------------------------------------------
# The draw of --seed 2 left four mutants that both benches of 2.0 pass. One
# fails the register write bench of the 3.0 verification configuration,
# which mutant-bench-2.0 runs by the recipe of the restart bench. The other
# three change no output, which mutant-equiv-2.0 proves, each beside a bad
# copy that the same proof must find different.
.PHONY: mutant-bench-2.0 mutant-cases-2.0 mutant-equiv-2.0

VERIFY_3            := signoff/zconv_3_verify.toml
MUTANT_BENCH_DIR    ?= build/rel2/mutant_bench
MUTANT_EQUIV_DIR    := build/rel2/mutant_equiv
MUTANT_EQUIV_SCRIPT := tools/mutant_equiv.tcl

mutant-bench-2.0: VERIFY_2 = $(VERIFY_3)
mutant-bench-2.0: GATE_BENCH_DIR = $(MUTANT_BENCH_DIR)
mutant-bench-2.0: gate-bench-2.0

mutant-cases-2.0:
	@$(MAKE) -s fault-cases-2.0 VERIFY_2=$(VERIFY_3) GATE_CASE_DIR=build/rel2/mutant_cases

# Proof contexts: the tap store wrapper with its macro model (FIRST_CACHE 0,
# as u_taps_b), the hold decision with the modules that feed it, and the
# carrier B halfband cascade as u_hb1
MUTANT_TAPS_FILES := rtl2/zconv_icg.v rtl2/zconv_taps.v rtl/models/fakeregfile_64x64.v
MUTANT_HOLD_FILES := rtl2/zconv_sync.v rtl2/zconv_rstctl.v rtl2/zconv_hold.v rtl2/zconv_sin.v \
	tests/zconv_hold_context.v
MUTANT_HB_FILES   := rtl2/zconv_icg.v rtl2/zconv_chan_hb.v

# mutant_copy PATCH: a copy of rtl2/ with the patch planted, in a folder
# named after it
mutant_copy = rm -rf $(MUTANT_EQUIV_DIR)/$(1) && mkdir -p $(MUTANT_EQUIV_DIR)/$(1) \
	&& cp -r rtl2 $(MUTANT_EQUIV_DIR)/$(1)/ && patch -p1 -s -N -d $(MUTANT_EQUIV_DIR)/$(1) < tests/cases/$(1).patch

# mutant_equivalence PATCH,TOP,FILES,HELD,RESET,UNSET,EXPECT: the equivalence
# checker from a reset held for eight cycles
define mutant_equivalence
	@$(call mutant_copy,$(1))
	@$(CHECK_RUN) env TOP=$(2) MACROS= PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_DIR=$(MUTANT_EQUIV_DIR)/$(1)/equiv \
		RTL_FILES="$(3)" MUTANT_FILES="$(patsubst rtl2/%,$(MUTANT_EQUIV_DIR)/$(1)/rtl2/%,$(3))" \
		EQUIV_THREADS=$(CHECK_THREADS) EQUIV_EXPECT=$(7) EQUIV_CLOCKS=clk EQUIV_HELD="$(4)" EQUIV_REMOVED= \
		EQUIV_BUDGET=480 EQUIV_MODE=reset EQUIV_RESET="$(5)" EQUIV_RESET_CYCLES=8 EQUIV_UNSET=$(6) \
		SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) tclsh $(MUTANT_EQUIV_SCRIPT) > $(MUTANT_EQUIV_DIR)/$(1).log; \
		status=$$?; grep -v "at work" $(MUTANT_EQUIV_DIR)/$(1).log; test $$status -eq 0
endef

# mutant_pdr PATCH,TOP,FILES,PARAMETER,EXPECT: a property-directed proof from
# a start of zeros, where the equivalence checker found no answer
define mutant_pdr
	@$(call mutant_copy,$(1))
	@$(CHECK_RUN) python3 checks/mutant_pdr.py --top $(2) --parameter $(4) --golden $(3) \
		--mutant $(patsubst rtl2/%,$(MUTANT_EQUIV_DIR)/$(1)/rtl2/%,$(3)) --dir $(MUTANT_EQUIV_DIR)/$(1)/pdr \
		--expect $(5)
endef

mutant-equiv-2.0:
	$(call mutant_equivalence,mut2_taps_b_read_enable,zconv_taps,$(MUTANT_TAPS_FILES),scan_en=0,rst=1,,equal)
	$(call mutant_equivalence,mut2_taps_b_read_off,zconv_taps,$(MUTANT_TAPS_FILES),scan_en=0,rst=1,,different)
	$(call mutant_equivalence,mut2_hold_stays_full,zconv_hold_context,$(MUTANT_HOLD_FILES),,rst_n=0,chosen_after_reset,equal)
	$(call mutant_equivalence,mut2_hold_no_stay,zconv_hold_context,$(MUTANT_HOLD_FILES),,rst_n=0,chosen_after_reset,different)
	$(call mutant_pdr,mut2_hb1_warm_bit0,zconv_chan_hb,$(MUTANT_HB_FILES),START=33,equal)
	$(call mutant_pdr,mut2_hb1_warm_reset,zconv_chan_hb,$(MUTANT_HB_FILES),START=33,different)

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
clean:
	rm -rf $(RESULTS)

# ------------------------------------------------------------------------------
# Cell area, region density and routing use
# ------------------------------------------------------------------------------
.PHONY: area-report area-report-case

# The routed 2.0 layout unless LAYOUT names another, and smaller outlines of
# the same notch by the width of the west arm and the height of the lower leg
AREA_LAYOUT   = $(if $(filter file,$(origin LAYOUT)),$(R2_DIR),$(LAYOUT))
AREA_SETTINGS = $(or $(FLOW_SETTINGS),$(R2_SETTINGS))
AREA_SDC      ?= $(FLOW_SDC)
AREA_OUTLINES ?= --arm 125.28 --leg 45.90 --arm 112.6 --leg 54.54 --arm 145.584 --leg 33.9
AREA_DIR      := build/area_report
AREA_THREADS  := 2

area_run = python3 checks/area_report.py --platform $(PLATFORM_DIR) --flow-dir $(FLOW_DIR) --settings "$(AREA_SETTINGS)"

area-report:
	@mkdir -p $(AREA_DIR)
	@AREA_ODB=$(AREA_LAYOUT)/groute.odb AREA_GUIDES=$(AREA_DIR)/guides.txt \
		$(LAYOUT_TOOL) -threads $(AREA_THREADS) -no_init -no_splash -exit checks/area_guides.tcl > $(AREA_DIR)/guides.log 2>&1 \
		|| { grep "^FAIL" $(AREA_DIR)/guides.log || tail -5 $(AREA_DIR)/guides.log; exit 1; }
	@AREA_DEF=$(AREA_LAYOUT)/final.def AREA_SPEF=$(AREA_LAYOUT)/final.spef AREA_SDC="$(AREA_SDC)" \
		AREA_SLACKS=$(AREA_DIR)/slacks.txt $(LAYOUT_TOOL) -threads $(AREA_THREADS) -no_init -no_splash \
		-exit checks/area_slacks.tcl > $(AREA_DIR)/slacks.log 2>&1 \
		|| { grep "^FAIL" $(AREA_DIR)/slacks.log || tail -5 $(AREA_DIR)/slacks.log; exit 1; }
	@grep "^guides:" $(AREA_DIR)/guides.log; grep "^slacks:\|^worst slack" $(AREA_DIR)/slacks.log
	@$(area_run) $(AREA_LAYOUT) --guides $(AREA_DIR)/guides.txt --slacks $(AREA_DIR)/slacks.txt $(AREA_OUTLINES) \
		> $(AREA_DIR)/area_report.rpt; status=$$?; cat $(AREA_DIR)/area_report.rpt; test $$status -eq 0

# The report must fail on a layout with a latch, a master it has no group for.
area-report-case:
	@mkdir -p $(AREA_DIR)/latch
	@for stage in floorplan place final; do cp tests/cases/area_latch.def $(AREA_DIR)/latch/$$stage.def; done
	@if $(area_run) $(AREA_DIR)/latch > $(AREA_DIR)/latch.log; then \
		echo "the area report passed a latch"; exit 1; fi
	@grep "^FAIL  $(AREA_DIR)/latch/final.def: cell master DHLx1_ASAP7_75t_R of u_regs.hold_latch cannot be classed" \
		$(AREA_DIR)/latch.log || { cat $(AREA_DIR)/latch.log; echo "no failure at the latch"; exit 1; }
