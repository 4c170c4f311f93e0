# Kumquat-BSEL build

PROJECT_ROOT := $(abspath .)
DESIGN_NAME := kumquat_bsel
THREADS := 8
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Speed grade
# Empty builds the released 1,105.92 MHz grade as released. GRADE=1229 builds the
# 1,228.8 MHz grade from the same RTL with its own design file, constraints, flow
# settings, sign-off configuration and build folder, which flow/1229/grade.mk sets.
# Both grades share the floorplan settings of flow/config.mk.
GRADE :=
BUILD_DIR := $(PROJECT_ROOT)/build
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_CONFIG := $(PROJECT_ROOT)/flow/config.mk
FLOORPLAN_SETTINGS := $(PROJECT_ROOT)/flow/config.mk
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml
ifneq ($(GRADE),)
include flow/$(GRADE)/grade.mk
else
# A grade's settings reach the released grade's make, which a grade's make starts
# for release 1.6's DEF, only through the environment; keep them out of it.
unexport CONSTRAINTS_DIR HARNESS_PERIOD_PS XCHECK_PERIOD_NS
endif

# Indent the lines that a deliberate case prints and mark them, so that its
# expected FAIL lines read apart from a real failure in make's output
case_lines = sed 's/^/  [case] /'

include tools/tools.mk
include tools/equivalence.mk
include tools/gating_proof.mk
include scripts/checks.mk
include scripts/strip.mk
include scripts/census.mk
include scripts/power_census.mk
include scripts/bench.mk

# Sources and cells
FLOW_HOME ?= /opt/orfs/flow
RTL_LIST := rtl/files.f
RTL_FILES = $(shell cat $(RTL_LIST) 2>/dev/null)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_NAMES := fakeram7_256x256 fakeram_256x128
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Build folders
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
FLOW_DIR := $(BUILD_DIR)/flow
RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN_NAME)/base
REPORTS := $(FLOW_DIR)/reports/asap7/$(DESIGN_NAME)/base
PLACED_DEF := $(RESULTS)/3_place.def
START_DEF := $(RESULTS)/2_1_floorplan_start.def

.PHONY: all synth floorplan place cts placed-def early picture check-floorplan check-floorplan-cases \
        check-placed check-placed-cases ci-flow clean-flow FORCE
.PHONY: ci unit function xcheck xcheck-case check-cases clock-report clock-report-case mutant-cases mutant-proofs \
        mutant-equivalence \
        views-manifest-case
.PHONY: grt grt-picture route final eco layout-picture signoff signoff-run signoff-floorplan signoff-placed \
        signoff-clock signoff-macro-power signoff-scan scan-enable-paths signoff-harness signoff-hold hold-drift hold-drift-case \
        macro-power-case views model-agreement model-agreement-shift harness-interface-hold-case
all: place

# Write a stamp that holds the hash of its inputs, touched only when that hash changes
define hash_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(@F) changed"; fi
endef

# Synthesis
SYNTH_SETTINGS = $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_SETUP_UNCERTAINTY) $(MACRO_NAMES)
SYNTH_ENV = DESIGN_NAME=$(DESIGN_NAME) SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
    MACRO_NAMES="$(MACRO_NAMES)" TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    DONT_USE_CELLS="$(DONT_USE)" RTL_FILE_LIST=$(RTL_LIST) SDC_FILE=$(FUNC_SDC) \
    SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SETUP_UNCERTAINTY=$(SYNTH_SETUP_UNCERTAINTY) SDC_SCAN_ENABLE_FREE=1

$(SYNTH_DIR)/inputs.sha256: FORCE
	@test -f $(RTL_LIST) || { echo "$(RTL_LIST) is missing"; exit 1; }
	$(call hash_stamp,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(SYNTH_SETTINGS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "Synthesis of $(DESIGN_NAME) on $(THREADS) threads"
	$(SYNTH_ENV) $(synthesize) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@awk '$$1 ~ /_ASAP7_75t_/ { cells++; if ($$1 ~ /_SL$$/) slvt++; else if ($$1 ~ /_L$$/) lvt++; else other++; \
	      if ($$1 ~ /^(DFF|SDF)/) flops++ } $$1 ~ /^fakeram/ { macros++ } \
	      END { printf "cells %d\nflops %d\nlvt %d\nslvt %d\nother_vt %d\nslvt_pct %.1f\nmacros %d\n", \
	            cells, flops, lvt, slvt, other, 100 * slvt / cells, macros }' $@ | tee $(SYNTH_DIR)/cell_counts.txt

synth: $(NETLIST)

# Slow corner libraries, LVT ahead of SLVT, RVT buffers for the port drivers, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)

# Layout flow
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOORPLAN_SETTINGS))
ORFS = $(FLOW_TOOL_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) \
    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE) *_ASAP7_75t_R" $(FLOW_TOOL_VARS)
FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) flow/config.mk $(if $(GRADE),flow/$(GRADE)/config.mk) flow/core_size.tcl flow/pins.tcl flow/macros.tcl \
    flow/tapcell.tcl flow/pdn.tcl flow/post_floorplan.tcl $(wildcard flow/scan_swap.tcl) tools/tools.mk
PLACE_INPUTS = flow/post_global_place.tcl flow/post_resize.tcl flow/post_detail_place.tcl $(wildcard flow/scan_stitch.tcl) \
    flow/port_registers.tcl

$(FLOW_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call hash_stamp,$(FLOORPLAN_INPUTS),$(DONT_USE) $(THREADS))

$(RESULTS)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	@echo "Core in the fixed outline"
	@mkdir -p $(RESULTS)
	NETLIST=$(NETLIST) DESIGN_NAME=$(DESIGN_NAME) FLOORPLAN_MK=$(FLOW_DIR)/floorplan.mk \
	    TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    SC_LEF="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	    ADDITIONAL_LEFS="$(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)" \
	    $(foreach name,DIE_WIDTH DIE_HEIGHT CORE_TARGET_UTILIZATION DIE_ASPECT_RATIO CORE_SIDE_SPACE CORE_END_SPACE CORE_LEAST_HEIGHT,$(name)=$(call flow_setting,$(name))) \
	    $(router) flow/core_size.tcl 2>&1 | tee $(FLOW_DIR)/core_size.log
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_DIR)/place.sha256: FORCE
	$(call hash_stamp,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(FLOW_DIR)/place.sha256
	$(ORFS) do-place

place: $(RESULTS)/3_place.odb

# Clock tree, from the hooks and settings of flow/cts*
CTS_INPUTS = $(wildcard flow/cts.mk flow/cts*.tcl) flow/hold_repair.tcl flow/scan_restitch.tcl

$(FLOW_DIR)/cts.sha256: FORCE
	$(call hash_stamp,$(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(FLOW_DIR)/cts.sha256
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

# Clock insertion and skew, macros' clock pins included, one corner a session
clock-report: $(RESULTS)/4_cts.odb
	@for corner in SS TT FF; do \
	    CLOCK_CORNER=$$corner CLOCK_DESIGN=$(RESULTS)/4_cts.odb CLOCK_REPORT=$(REPORTS)/clock_$$corner.tsv \
	        $(router) scripts/clock_tree_report.tcl || exit 1; \
	done

# Clock report on a layout with one macro clock pin left open, and on one with a
# macro behind a clock gate, each of which must fail
clock-report-case:
	@if CLOCK_CORNER=SS CLOCK_DESIGN=tests/cases/clock/unclocked_macro.def \
	    CLOCK_SDC=tests/cases/clock/unclocked_macro.sdc $(router) scripts/clock_tree_report.tcl \
	    > $(FLOW_DIR)/clock_case.log 2>&1; then \
	    echo "clock report passed the unclocked macro, which it must not"; exit 1; \
	else echo "clock report failed the unclocked macro, as it must"; fi
	@if CLOCK_CORNER=SS CLOCK_DESIGN=tests/cases/clock/gated_macro.def \
	    CLOCK_SDC=tests/cases/clock/unclocked_macro.sdc $(router) scripts/clock_tree_report.tcl \
	    > $(FLOW_DIR)/clock_gated_case.log 2>&1; then \
	    echo "clock report passed the gated macro, which it must not"; exit 1; \
	elif grep -q "clock gate sample_gate lies on the clock path of panel_memory_0" $(FLOW_DIR)/clock_gated_case.log; then \
	    echo "clock report failed the gated macro, as it must"; \
	else echo "clock report failed the gated macro for another reason"; tail -3 $(FLOW_DIR)/clock_gated_case.log; exit 1; fi

# Global route, stopped by the router on any overflow
ROUTE_INPUTS = $(wildcard flow/route_*.tcl) flow/hold_repair.tcl

$(FLOW_DIR)/route.sha256: FORCE
	$(call hash_stamp,$(ROUTE_INPUTS))

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(FLOW_DIR)/route.sha256
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# Picture of the globally routed placement, to judge before detailed routing
$(FLOW_DIR)/$(DESIGN_NAME)_grt.png: $(RESULTS)/5_1_grt.odb
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(CELL_LEFS)" \
	    PICTURE_DEF=$(RESULTS)/5_1_grt.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 \
	    openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl

grt-picture: $(FLOW_DIR)/$(DESIGN_NAME)_grt.png

# Detailed route and row fill
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -q "Number of violations = 0\." $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/5_2_route.log || \
	    { echo "detailed route left violations"; exit 1; }

route: $(RESULTS)/5_route.odb

# Final database, DEF, netlist, parasitics and GDS
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

final: $(RESULTS)/6_final.gds

# Parasitics of the routed layout, extracted as sign-off extracts them
# The router's own extraction reads the clock nets lighter than sign-off's, by
# up to 4 ps of hold on one capture path at FF, so the ECO judges hold on these.
ECO_SPEF_DIR := $(RESULTS)/eco_parasitics
EXTRACT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

$(ECO_SPEF_DIR)/FF.spef: $(RESULTS)/6_final.gds $(FLOW_DIR)/eco.sha256
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(RESULTS)/6_final.def \
	    EXTRACT_SPEF=$(@D)/SS.spef openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	    > $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/6_extract.log 2>&1 || \
	    { tail -5 $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/6_extract.log; exit 1; }
	cp $(@D)/SS.spef $@

# Scripted ECO on the routed database, rerun whenever its script changes
$(FLOW_DIR)/eco.sha256: FORCE
	$(call hash_stamp,flow/eco.tcl flow/extract.tcl flow/hold_repair.tcl flow/hold_trim.tcl flow/vt_recover.tcl)

$(RESULTS)/7_eco.def: $(RESULTS)/6_final.gds $(FLOW_DIR)/eco.sha256 $(ECO_SPEF_DIR)/FF.spef
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) EXTRACT_LEFS="$(EXTRACT_LEFS)" $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	@grep -q "Number of violations = 0\." $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/7_eco.log || \
	    { echo "ECO routing left violations"; exit 1; }

# Stream a layout beside the flow's own, so the technology file finds its LEFs
define stream_layout
	GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< \
	    -rd in_files="$(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/objects/asap7/$(DESIGN_NAME)/base/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/$(basename $(@F))_gds.log
endef

$(RESULTS)/7_eco.gds: $(RESULTS)/7_eco.def
	$(stream_layout)

eco: $(RESULTS)/7_eco.gds


# Sign-off of the final layout, then the project's own checks on it
# Every check runs, and the target fails if any of them failed. Misses listed
# in signoff/pending leave the sign-off command at SIGNOFF OPEN, which passes.
# The own checks run the scripts and constraints under CHECK_ROOT, a copy of
# the project where an ECO patches them.
SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
CHECK_ROOT ?= $(PROJECT_ROOT)
FINAL_DB := $(RESULTS)/7_eco.odb
FINAL_DEF := $(RESULTS)/7_eco.def
FINAL_GDS := $(RESULTS)/7_eco.gds
FINAL_NETLIST := $(RESULTS)/7_eco.v
FINAL_SCAN_DEF := $(RESULTS)/scan_chains.def
MODE_SDCS := $(FUNC_SDC) $(SHIFT_SDC)
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := signoff-run signoff-floorplan signoff-placed signoff-clock signoff-macro-power \
    signoff-scan scan-enable-paths signoff-harness signoff-hold hold-drift hold-drift-case model-agreement harness-interface-hold-case \
    model-agreement-shift views-manifest-case strip strip-cases

# Release 1.5's database keeps its sign-off, and the own checks run on the scan
# output ECO's layout, which is the one handed off. The 1,228.8 MHz grade is
# then built and signed off with its own checks, one sign-off at a time.
signoff: eco scan-out-eco eco-tree
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory GRADE=1229 grade-signoff || status=1; \
	exit $$status
	@echo "signoff: the sign-off command on the three layouts and every own check passed"

# A grade's final layout, its sign-off and its own checks, as in make GRADE=1229 grade-signoff
# Its [frozen] table starts from release 1.6's final DEF, which the released
# grade's make builds first. Two checks run only in the released grade's
# checks, because their deliberate faults are release 1.5's layout and sign-off.
GRADE_CHECKS := $(SIGNOFF_CHECKS) scan-capture-case scan-capture-cycle-case xcheck-netlist xcheck-netlist-case \
    harness-feed-through-case scan-out-slack grade-lef-pins grade-lef-pins-case
.PHONY: grade-layout grade-signoff grade-lef-pins grade-lef-pins-case grade-picture

grade-layout: $(FINAL_GDS) $(FINAL_SPEF)

grade-signoff: grade-layout eco-tree
	@test -n "$(GRADE)" || { echo "grade-signoff: name a grade, as in make GRADE=1229 grade-signoff"; exit 1; }
	$(MAKE) --no-print-directory GRADE= released-env scan-out-eco
	$(MAKE) --no-print-directory -k $(GRADE_CHECKS)
	@echo "signoff: the sign-off command on the $(GRADE) grade and every own check passed"

# The released grade's make sees none of a grade's exported settings, and a
# grade's own make, which exports them, must fail the same test
GRADE_EXPORTS := CONSTRAINTS_DIR HARNESS_PERIOD_PS XCHECK_PERIOD_NS
.PHONY: released-env released-env-case

released-env:
	@for name in $(GRADE_EXPORTS); do \
	    if printenv $$name > /dev/null; then echo "released-env: FAIL, $$name is set to $$(printenv $$name)"; exit 1; fi; \
	done
	@echo "released-env: none of $(GRADE_EXPORTS) is set"

released-env-case:
	@mkdir -p $(BUILD_DIR)
	@$(MAKE) --no-print-directory GRADE= released-env
	@if $(MAKE) --no-print-directory GRADE=1229 released-env > $(BUILD_DIR)/released_env_case.log 2>&1; then \
	    echo "released-env passed the grade's own make, which it must not"; exit 1; fi
	@grep "FAIL" $(BUILD_DIR)/released_env_case.log | $(case_lines)
	@echo "released-env failed the grade's own make, as it must"

# Layout picture of a grade, a generated file drawn by OpenROAD from the grade's final DEF
GRADE_PICTURE := doc/images/$(DESIGN_NAME)_$(GRADE).png

$(GRADE_PICTURE): $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(CELL_LEFS)" \
	    PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	    openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl

grade-picture: $(GRADE_PICTURE)

# The grade's abstract has the released grade's pins, as the released checks wrote its views
# Both grades' views are rebuilt in the same make run, so the released pin order
# is also held to release 1.6's, by the SHA-256 in its views manifest.
RELEASED_LEF := $(PROJECT_ROOT)/build/views/$(DESIGN_NAME).lef
RELEASED_PINS := $(PROJECT_ROOT)/build/views/$(DESIGN_NAME)_pins.tsv
RELEASE_1_6_PINS_SHA256 := c54ac2c66bc7e018777e8b8d212c96619ccf26ce896cbb6ba2c717f11b3dc931
pins_against_release = echo "$(RELEASE_1_6_PINS_SHA256)  $(1)" | sha256sum --check --status

grade-lef-pins: views
	python3 scripts/lef_pins.py $(RELEASED_LEF) $(VIEWS_DIR)/$(DESIGN_NAME).lef
	@$(call pins_against_release,$(RELEASED_PINS)) || { echo "pin order: $(RELEASED_PINS) is not release 1.6's"; exit 1; }
	@$(call pins_against_release,$(VIEWS_DIR)/$(DESIGN_NAME)_pins.tsv) || \
	    { echo "pin order: $(VIEWS_DIR)/$(DESIGN_NAME)_pins.tsv is not release 1.6's"; exit 1; }
	@echo "pin order: both grades' pin order files are release 1.6's ($(RELEASE_1_6_PINS_SHA256))"

# The same comparison with chain_in[0] moved one track, which must fail
grade-lef-pins-case: views
	@sed -f tests/cases/views/moved_chain_in_pin.lef.sed $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEWS_LOG_DIR)/case_moved_pin.lef
	@if cmp -s $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_LOG_DIR)/case_moved_pin.lef; then echo "lef pins case: the edit changed nothing"; exit 1; fi
	@if python3 scripts/lef_pins.py $(RELEASED_LEF) $(VIEWS_LOG_DIR)/case_moved_pin.lef > $(VIEWS_LOG_DIR)/case_moved_pin.log 2>&1; then \
	    echo "lef pins passed a moved pin, which they must not"; exit 1; fi
	@grep -q "^lef pins: FAIL pin chain_in\[0\]: shapes" $(VIEWS_LOG_DIR)/case_moved_pin.log || \
	    { echo "lef pins failed for another reason"; cat $(VIEWS_LOG_DIR)/case_moved_pin.log; exit 1; }
	@$(case_lines) $(VIEWS_LOG_DIR)/case_moved_pin.log
	@echo "lef pins failed a moved pin, as they must"
	@sed '/^chain_in\[0\]\t/ s/\t2\.220\t/\t2.364\t/' $(VIEWS_DIR)/$(DESIGN_NAME)_pins.tsv > $(VIEWS_LOG_DIR)/case_moved_pin.tsv
	@if cmp -s $(VIEWS_DIR)/$(DESIGN_NAME)_pins.tsv $(VIEWS_LOG_DIR)/case_moved_pin.tsv; then echo "pin order case: the edit changed nothing"; exit 1; fi
	@if $(call pins_against_release,$(VIEWS_LOG_DIR)/case_moved_pin.tsv); then \
	    echo "pin order passed a moved pin, which it must not"; exit 1; fi
	@echo "pin order failed a moved pin against release 1.6's sum, as it must"

signoff-run:
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_OUT).log

signoff-floorplan:
	$(FLOORPLAN_CHECK) --placed $(FINAL_DEF) --start $(START_DEF) --settings $(FLOORPLAN_SETTINGS)

signoff-placed:
	@for sdc in $(MODE_SDCS); do \
	    echo "Placed design checks of $(FINAL_DB) with $$sdc"; \
	    CHECK_LIBS="$(SLOW_LIBS)" CHECK_SLVT_PCT=32 CHECK_DB=$(FINAL_DB) CHECK_SDC=$$sdc \
	        $(router) flow/check_placed.tcl > $(FLOW_DIR)/check_final_$$(basename $$sdc .sdc).log 2>&1 || \
	        { grep "^FAIL" $(FLOW_DIR)/check_final_$$(basename $$sdc .sdc).log; exit 1; }; \
	done

signoff-clock:
	@for corner in SS TT FF; do \
	    CLOCK_CORNER=$$corner CLOCK_DESIGN=$(FINAL_DB) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	        CLOCK_REPORT=$(REPORTS)/clock_final_$$corner.tsv $(router) scripts/clock_tree_report.tcl \
	        > $(FLOW_DIR)/clock_final_$$corner.log 2>&1 || { tail -5 $(FLOW_DIR)/clock_final_$$corner.log; exit 1; }; \
	    grep -E "insertion|ahead|PASS" $(FLOW_DIR)/clock_final_$$corner.log; \
	done

signoff-macro-power:
	python3 scripts/macro_power.py $(SIGNOFF_OUT)/power/instances.tsv

signoff-scan:
	$(CHECK_ROOT)/scripts/scan_shift --layout $(FINAL_DB) --scan-def $(FINAL_SCAN_DEF) --out $(BUILD_DIR)/scan_shift/final

# Hold buffer census against the release bar of 2,000, its failing cases, and the hold paths behind it
HOLD_BUFFER_LIMIT := 2000

signoff-hold:
	$(MAKE) --no-print-directory hold-census hold-census-cases hold-paths CENSUS_MAX_BUFFERS=$(HOLD_BUFFER_LIMIT)

# Worst setup and hold from scan_en in shift at SS and FF, by the cells it reaches
SCAN_ENABLE_DIR := $(BUILD_DIR)/scan_enable

scan-enable-paths:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@for corner in SS FF; do \
	    PROJECT_ROOT=$(CHECK_ROOT) FLOW_HOME=$(FLOW_HOME) SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_DB=$(FINAL_DB) \
	    SCAN_ENABLE_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef SCAN_ENABLE_TABLE=$(SCAN_ENABLE_DIR)/paths_$$corner.tsv \
	        THREADS=4 tools/router.sh $(CHECK_ROOT)/scripts/scan_enable/paths.tcl > $(SCAN_ENABLE_DIR)/paths_$$corner.log 2>&1 || \
	        { tail -5 $(SCAN_ENABLE_DIR)/paths_$$corner.log; exit 1; }; \
	    grep "^scan enable: $$corner" $(SCAN_ENABLE_DIR)/paths_$$corner.log; \
	done

# Hold slack that each step of the flow loses on its way to sign-off, at FF
HOLD_DRIFT_DIR := $(BUILD_DIR)/hold_drift
HOLD_DRIFT_LAYOUT_STEPS := cts global_route_start global_route route eco
HOLD_DRIFT_STEPS = $(foreach step,$(HOLD_DRIFT_LAYOUT_STEPS),$(step)=$(REPORTS)/hold_$(step).rpt) \
    signoff=$(HOLD_DRIFT_DIR)/hold_signoff.rpt
HOLD_DRIFT_ROUTER_PORTS := $(REPORTS)/port_hold_eco.tsv

hold-drift:
	@mkdir -p $(HOLD_DRIFT_DIR)
	@$(FLOW_TOOL_ENV) HOLD_DRIFT_DB=$(FINAL_DB) HOLD_DRIFT_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef HOLD_DRIFT_REPORT=$(HOLD_DRIFT_DIR)/hold_signoff.rpt \
	    FLOW_HOME=$(FLOW_HOME) THREADS=4 tools/router.sh scripts/hold_drift/endpoints.tcl > $(HOLD_DRIFT_DIR)/endpoints.log 2>&1 || \
	    { tail -5 $(HOLD_DRIFT_DIR)/endpoints.log; exit 1; }
	python3 scripts/hold_drift/drift.py --near 15 --out $(HOLD_DRIFT_DIR)/drift.tsv $(HOLD_DRIFT_STEPS) \
	    --router-ports $(HOLD_DRIFT_ROUTER_PORTS) --signoff-timing $(SIGNOFF_OUT)/timing/func/FF/sta.tsv \
	    --ports-out $(HOLD_DRIFT_DIR)/ports.tsv

# Drift on a step report with one line damaged, which must fail
hold-drift-case: hold-drift
	@sed -f tests/cases/hold_drift/unparsed_line.sed $(REPORTS)/hold_eco.rpt > $(HOLD_DRIFT_DIR)/case_eco.rpt
	@if python3 scripts/hold_drift/drift.py eco=$(HOLD_DRIFT_DIR)/case_eco.rpt signoff=$(HOLD_DRIFT_DIR)/hold_signoff.rpt \
	    > $(HOLD_DRIFT_DIR)/case.log 2>&1; then \
	    echo "hold drift passed a damaged report, which it must not"; exit 1; \
	else grep "FAIL" $(HOLD_DRIFT_DIR)/case.log | $(case_lines); echo "hold drift failed a damaged report, as it must"; fi
	@sed -f tests/cases/hold_drift/optimistic_port.sed $(REPORTS)/port_hold_eco.tsv > $(HOLD_DRIFT_DIR)/case_ports.tsv
	@if python3 scripts/hold_drift/drift.py eco=$(REPORTS)/hold_eco.rpt signoff=$(HOLD_DRIFT_DIR)/hold_signoff.rpt \
	    --router-ports $(HOLD_DRIFT_DIR)/case_ports.tsv --signoff-timing $(SIGNOFF_OUT)/timing/func/FF/sta.tsv \
	    > $(HOLD_DRIFT_DIR)/case_ports.log 2>&1; then \
	    echo "hold drift passed a port that the router reads above sign-off, which it must not"; exit 1; \
	else grep "FAIL" $(HOLD_DRIFT_DIR)/case_ports.log | $(case_lines); echo "hold drift failed a port that the router reads above sign-off, as it must"; fi

signoff-harness:
	$(CHECK_ROOT)/scripts/harness/run --netlist $(FINAL_NETLIST) --spef $(SIGNOFF_OUT)/parasitics/SS.spef --view $(FINAL_DEF) \
	    --out $(BUILD_DIR)/harness/final

# Parasitics of a final layout, extracted as sign-off extracts them
FINAL_SPEF := $(RESULTS)/7_eco_extracted.spef

$(RESULTS)/%_extracted.spef: $(RESULTS)/%.gds flow/extract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_DEF=$(RESULTS)/$*.def EXTRACT_SPEF=$@ \
	    openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl \
	    > $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/$*_extract.log 2>&1 || \
	    { tail -5 $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/$*_extract.log; exit 1; }

# Hand-off views from the final layout, each corner in a run of its own on four threads
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_ENV = VIEW_DB=$(FINAL_DB) VIEW_SPEF=$(FINAL_SPEF) VIEW_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) \
    PROJECT_ROOT=$(CHECK_ROOT) THREADS=4 VIEW_ABSTRACT_HOOK=$(VIEW_ABSTRACT_HOOK) VIEW_DATABASE_DEF=$(VIEWS_DATABASE_DEF)
VIEWS_LOG_DIR := $(BUILD_DIR)/views_check
VIEWS_DATABASE_DEF := $(VIEWS_LOG_DIR)/database.def
VIEWS_REPORT := $(SIGNOFF_OUT)/report.json
VIEWS_COMMIT = $(shell git rev-parse --short=12 HEAD)$(shell git status --porcelain --untracked-files=no | grep -q . && echo +changes)

views: $(FINAL_GDS) $(FINAL_SPEF)
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOG_DIR)
	@for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner VIEW_REFERENCE=$(VIEWS_LOG_DIR)/reference_$$corner.tsv $(VIEW_ENV) tools/router.sh flow/views.tcl \
	        > $(VIEWS_LOG_DIR)/views_$$corner.log 2>&1 || { tail -5 $(VIEWS_LOG_DIR)/views_$$corner.log; exit 1; }; \
	    grep "^views:" $(VIEWS_LOG_DIR)/views_$$corner.log; \
	    python3 scripts/views_latency.py --lib $(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib --corner $$corner \
	        --reference $(VIEWS_LOG_DIR)/reference_$$corner.tsv || exit 1; \
	done
	@for corner in SS TT FF; do \
	    VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_REFERENCE=$(VIEWS_LOG_DIR)/reference_shift_$$corner.tsv $(VIEW_ENV) \
	        tools/router.sh flow/views.tcl > $(VIEWS_LOG_DIR)/views_shift_$$corner.log 2>&1 || \
	        { tail -5 $(VIEWS_LOG_DIR)/views_shift_$$corner.log; exit 1; }; \
	    grep "^views:" $(VIEWS_LOG_DIR)/views_shift_$$corner.log; \
	    python3 scripts/views_latency.py --lib $(VIEWS_DIR)/$(DESIGN_NAME)_shift_$$corner.lib --corner $$corner \
	        --reference $(VIEWS_LOG_DIR)/reference_shift_$$corner.tsv || exit 1; \
	done
	cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN_NAME).gds
	cp $(FINAL_SCAN_DEF) $(VIEWS_DIR)/$(DESIGN_NAME)_scan_chains.def
	python3 scripts/views_manifest.py --views $(VIEWS_DIR) --database $(FINAL_DB) --database-def $(VIEWS_DATABASE_DEF) \
	    --def $(FINAL_DEF) --gds $(FINAL_GDS) --report $(VIEWS_REPORT) --commit "$(VIEWS_COMMIT)" \
	    --out $(VIEWS_DIR)/$(DESIGN_NAME)_manifest.tsv

# Manifest check against a sign-off report that names another DEF, which must fail
# The case's edit zeroes the sum of the final DEF that the report names.
VIEWS_DEF_CASE ?= tests/cases/views/other_def.sed
views-manifest-case: views
	@sed -f $(CHECK_ROOT)/$(VIEWS_DEF_CASE) $(VIEWS_REPORT) > $(VIEWS_LOG_DIR)/case_report.json
	@if cmp -s $(VIEWS_REPORT) $(VIEWS_LOG_DIR)/case_report.json; then echo "views manifest case: the edit changed nothing"; exit 1; fi
	@if python3 scripts/views_manifest.py --views $(VIEWS_DIR) --database $(FINAL_DB) --database-def $(VIEWS_DATABASE_DEF) \
	    --def $(FINAL_DEF) --gds $(FINAL_GDS) --report $(VIEWS_LOG_DIR)/case_report.json --commit case \
	    --out $(VIEWS_LOG_DIR)/case_manifest.tsv > $(VIEWS_LOG_DIR)/case.log 2>&1; then \
	    echo "views manifest passed a DEF that sign-off did not judge, which it must not"; exit 1; \
	else grep "^FAIL" $(VIEWS_LOG_DIR)/case.log | $(case_lines); echo "views manifest failed a DEF that sign-off did not judge, as it must"; fi
	@sed -f tests/cases/views/no_late_latency.sed $(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib > $(VIEWS_LOG_DIR)/case_latency.lib
	@if python3 scripts/views_latency.py --lib $(VIEWS_LOG_DIR)/case_latency.lib --corner FF \
	    --reference $(VIEWS_LOG_DIR)/reference_FF.tsv > $(VIEWS_LOG_DIR)/case_latency.log 2>&1; then \
	    echo "views latency passed a model without a late clock latency, which it must not"; exit 1; \
	else grep "FAIL" $(VIEWS_LOG_DIR)/case_latency.log | $(case_lines); echo "views latency failed a model without a late clock latency, as it must"; fi

# Agreement of the SS, TT and FF timing views with flat timing of the four-copy harness
model-agreement: views
	$(CHECK_ROOT)/scripts/harness/run --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --spef $(VIEWS_DIR)/$(DESIGN_NAME).spef --view $(FINAL_DEF) \
	    --corners "SS TT FF" --models "$(foreach corner,SS TT FF,$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)" \
	    --out $(BUILD_DIR)/harness/models

# Agreement of the shift views with the four-copy harness timed flat in shift, on every scan path
# The case moves one scan_out arc of the SS view 15 ps late, which must fail.
MODELS_SHIFT_DIR := $(BUILD_DIR)/harness/models_shift
MODELS_SHIFT_ARGS = --mode shift --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --spef $(VIEWS_DIR)/$(DESIGN_NAME).spef \
    --view $(FINAL_DEF) --scan-def $(VIEWS_DIR)/$(DESIGN_NAME)_scan_chains.def

model-agreement-shift: views
	$(CHECK_ROOT)/scripts/harness/run $(MODELS_SHIFT_ARGS) --corners "SS TT FF" \
	    --models "$(foreach corner,SS TT FF,$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_shift_$(corner).lib)" --out $(MODELS_SHIFT_DIR)
	@if $(CHECK_ROOT)/scripts/harness/run $(MODELS_SHIFT_ARGS) --corners SS --models SS=$(VIEWS_DIR)/$(DESIGN_NAME)_shift_SS.lib \
	    --edit-model tests/cases/harness/late_scan_out_arc.tsv --out $(MODELS_SHIFT_DIR)/case_late_scan_out_arc \
	    > $(MODELS_SHIFT_DIR)/case_late_scan_out_arc.log 2>&1; then \
	    echo "model comparison passed a late scan_out arc, which it must not"; exit 1; fi
	@grep -q "^model comparison: FAIL at SS" $(MODELS_SHIFT_DIR)/case_late_scan_out_arc.log || \
	    { echo "model comparison did not run on the late scan_out arc"; tail -5 $(MODELS_SHIFT_DIR)/case_late_scan_out_arc.log; exit 1; }
	@grep -E "^arc shift|^model comparison: .*scan_out copy|^model comparison: FAIL" $(MODELS_SHIFT_DIR)/case_late_scan_out_arc.log | $(case_lines)
	@echo "model comparison failed the late scan_out arc, as it must"

# Seam hold check on a copy of the FF table with one seam at 5.0 ps, which must fail
HARNESS_CASE_DIR := $(BUILD_DIR)/harness/runs

harness-interface-hold-case:
	@mkdir -p $(HARNESS_CASE_DIR)
	@if python3 scripts/harness/interface_hold.py --summary tests/cases/harness/seam_hold_under_bar_FF.tsv \
	    > $(HARNESS_CASE_DIR)/case_interface_hold.log 2>&1; then \
	    echo "harness interface hold passed a seam at 5.0 ps of hold, which it must not"; exit 1; fi
	@grep -q "^harness interface hold: FAIL, FF .* 5.00 ps .*under the 6.0 ps bar" $(HARNESS_CASE_DIR)/case_interface_hold.log || \
	    { echo "harness interface hold did not fail on the bar"; cat $(HARNESS_CASE_DIR)/case_interface_hold.log; exit 1; }
	@grep "FAIL" $(HARNESS_CASE_DIR)/case_interface_hold.log | $(case_lines)
	@echo "harness interface hold failed a seam at 5.0 ps of hold, as it must"

placed-def: $(RESULTS)/3_place.odb
	@test -s $(PLACED_DEF) || { echo "$(PLACED_DEF) is missing"; exit 1; }
	@echo "Placed DEF: $(PLACED_DEF)"

early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Picture of the placed block, drawn by OpenROAD from the DEF
PICTURE := $(FLOW_DIR)/$(DESIGN_NAME)_placed.png
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

$(PICTURE): $(RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(CELL_LEFS)" \
	    PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 \
	    openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl

picture: $(PICTURE)

clean-flow:
	rm -rf $(FLOW_DIR)

# Placed design checks on the flow's constraints and on each mode's own
check-placed: $(RESULTS)/3_place.odb
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_SLVT_PCT=32 CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(FUNC_SDC) SDC_SCAN_ENABLE_FREE=1 \
	    $(router) flow/check_placed.tcl 2>&1 | tee $(FLOW_DIR)/check_placed_flow.log
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_SLVT_PCT=32 CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(FUNC_SDC) \
	    $(router) flow/check_placed.tcl 2>&1 | tee $(FLOW_DIR)/check_placed_func.log
	CHECK_LIBS="$(SLOW_LIBS)" CHECK_SLVT_PCT=32 CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(SHIFT_SDC) \
	    $(router) flow/check_placed.tcl 2>&1 | tee $(FLOW_DIR)/check_placed_shift.log

# Placed design checks on deliberate faults, each of which must fail
check-placed-cases: $(RESULTS)/3_place.odb
	@status=0; \
	for case in tests/cases/placed/*; do \
	    sdc=$(FUNC_SDC); edit=; \
	    case $$case in *.sdc) sdc=$$case ;; *.tcl) edit=$$case ;; esac; \
	    echo "Case $$case"; \
	    if CHECK_LIBS="$(SLOW_LIBS)" CHECK_SLVT_PCT=32 CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$$sdc CHECK_EDIT=$$edit \
	        $(router) flow/check_placed.tcl > $(FLOW_DIR)/case_$$(basename $$case).log 2>&1; then \
	        echo "  passed, which it must not"; status=1; \
	    else grep '^FAIL' $(FLOW_DIR)/case_$$(basename $$case).log | head -3 | $(case_lines); fi; \
	done; exit $$status

# Floorplan check of the placed design and the flow settings
FLOORPLAN_CHECK = python3 $(CHECK_ROOT)/scripts/check_floorplan.py --lef $(CELL_LEFS)

check-floorplan: $(RESULTS)/3_place.odb
	$(FLOORPLAN_CHECK) --placed $(PLACED_DEF) --start $(START_DEF) --settings $(FLOORPLAN_SETTINGS)

# Floorplan check on deliberate faults, each of which must fail
check-floorplan-cases: $(RESULTS)/3_place.odb
	@mkdir -p $(FLOW_DIR)/cases; status=0; \
	for case in tests/cases/floorplan/*.sed; do \
	    def=$(PLACED_DEF); settings=$(FLOORPLAN_SETTINGS); copy=$(FLOW_DIR)/cases/$$(basename $$case .sed); \
	    case $$case in *.def.sed) sed -f $$case $(PLACED_DEF) > $$copy; def=$$copy ;; \
	                   *.mk.sed) sed -f $$case $(FLOORPLAN_SETTINGS) > $$copy; settings=$$copy ;; esac; \
	    echo "Case $$case"; \
	    if $(FLOORPLAN_CHECK) --placed $$def --start $(START_DEF) --settings $$settings > $$copy.log 2>&1; then \
	        echo "  passed, which it must not"; status=1; \
	    else grep '^FAIL' $$copy.log | $(case_lines); fi; \
	done; exit $$status

# CI: synthesis, the flow through placement, and the checks of the placed design
ci-flow: check-placed check-floorplan placed-def

# Function checks of the sign-off command: lock, design, bench, mutants and coverage
FUNCTION_OUT := $(BUILD_DIR)/signoff/function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(FUNCTION_OUT)

# Four-state check of the control outputs after reset, and its failing case
xcheck:
	scripts/xcheck

xcheck-case:
	@if scripts/xcheck --case tests/cases/xcheck/floating_scan_out.sv > $(BUILD_DIR)/xcheck_case.log 2>&1; then \
	    echo "four-state check passed a floating scan_out, which it must not"; exit 1; \
	else echo "four-state check failed a floating scan_out, as it must"; fi

# Lockstep simulation of the RTL against release 1.1 on the bench's runs, and a gate
# enable patch that it must fail
.PHONY: lockstep lockstep-case
LOCKSTEP_DIR := $(BUILD_DIR)/lockstep
LOCKSTEP_RUNS ?=
LOCKSTEP_CASE := tests/cases/lockstep/search_gate_without_reset_recent.diff

lockstep:
	scripts/lockstep/run --out $(LOCKSTEP_DIR)/run $(LOCKSTEP_RUNS)

lockstep-case:
	@rm -rf $(LOCKSTEP_DIR)/case && mkdir -p $(LOCKSTEP_DIR)/case && cp -r rtl $(LOCKSTEP_DIR)/case/rtl
	@patch -s -d $(LOCKSTEP_DIR)/case -p1 < $(LOCKSTEP_CASE) || { echo "lockstep case: $(LOCKSTEP_CASE) does not apply"; exit 1; }
	@if diff -rq rtl $(LOCKSTEP_DIR)/case/rtl > /dev/null; then echo "lockstep case: $(LOCKSTEP_CASE) changes nothing"; exit 1; fi
	@if scripts/lockstep/run --rtl $(LOCKSTEP_DIR)/case/rtl --out $(LOCKSTEP_DIR)/case/run > $(LOCKSTEP_DIR)/case.log 2>&1; then \
	    echo "lockstep passed $(LOCKSTEP_CASE), which it must not"; exit 1; \
	elif grep -q "^lockstep: FAIL, differences in" $(LOCKSTEP_DIR)/case.log; then \
	    grep -E "^\+test|first difference|^lockstep: FAIL" $(LOCKSTEP_DIR)/case.log | cut -c 1-160 | $(case_lines); \
	    echo "lockstep failed $(LOCKSTEP_CASE), as it must"; \
	else tail -5 $(LOCKSTEP_DIR)/case.log; echo "lockstep failed $(LOCKSTEP_CASE) for another reason"; exit 1; fi

# Macro power check on a table with one macro clocked half the time, which must fail
macro-power-case:
	@if python3 scripts/macro_power.py tests/cases/macro_power/half_clocked_buffer.tsv > $(BUILD_DIR)/macro_power_case.log 2>&1; then \
	    echo "macro power check passed a macro under its figure, which it must not"; exit 1; \
	else grep "FAIL" $(BUILD_DIR)/macro_power_case.log | $(case_lines); echo "macro power check failed a macro under its figure, as it must"; fi

# Own checks on deliberate faults
check-cases: check-floorplan-cases check-placed-cases clock-report-case xcheck-case macro-power-case \
    harness-interface-hold-case

# Scan shift and harness on the placed design
ci-layout-checks: ci-flow
	$(MAKE) --no-print-directory scan-shift scan-shift-case harness harness-cases CHECK_LAYOUT=$(RESULTS)/3_place.odb

# Unit benches of the two halves of the RTL, and the correlation bench's fault patches
unit:
	tests/unit/run_front_half.sh
	tests/unit/run_correlation_array.sh
	@for case in tests/cases/correlation_*.diff; do \
	    if tests/unit/run_correlation_array.sh --expect-fail $$case > $(BUILD_DIR)/unit_case.log 2>&1; then \
	        echo "correlation bench caught $$case"; else echo "correlation bench missed $$case"; exit 1; fi; \
	done

# Bench runs against the hand-written mutants of tests/cases/mutants, each of which must fail
MUTANT_CASE_JOBS ?= 3
mutant-cases:
	MUTANT_CASE_JOBS=$(MUTANT_CASE_JOBS) scripts/mutant_cases
	@if scripts/mutant_cases --table tests/cases/mutants/unchanged_runs.tsv > $(BUILD_DIR)/mutant_cases_unchanged.log 2>&1; then \
	    echo "mutant cases passed a patch that changes nothing, which they must not"; exit 1; \
	else grep "FAIL" $(BUILD_DIR)/mutant_cases_unchanged.log | $(case_lines); echo "mutant cases failed a patch that changes nothing, as they must"; fi

# Sequential proofs at the block's ports: a patch that changes nothing, the surviving mutant that the part
# proofs leave undecided, and a mutant that changes chain_out, which must fail
MUTANT_PROOF_SECONDS ?= 1200
mutant-proofs:
	@status=0; \
	for patch in repeater_unchanged search_valid_stuck; do \
	    scripts/mutant_proof/run --seconds $(MUTANT_PROOF_SECONDS) tests/cases/mutants/$$patch.diff || status=1; \
	done; \
	if scripts/mutant_proof/run --seconds 300 tests/cases/mutants/repeater_bit.diff > $(BUILD_DIR)/mutant_proof_case.log 2>&1; then \
	    echo "mutant proof passed a changed chain_out, which it must not"; status=1; \
	else grep "FAIL" $(BUILD_DIR)/mutant_proof_case.log | $(case_lines); echo "mutant proof failed a changed chain_out, as it must"; fi; \
	exit $$status

# Part proofs of tests/cases/mutants/equivalence.tsv: the surviving mutants that change no output of the part
# that holds them, and a mutant on each part that changes an output, which the proof must find
MUTANT_PART_SECONDS ?= 1200
MUTANT_PART_JOBS ?= 4
mutant-equivalence:
	MUTANT_PART_SECONDS=$(MUTANT_PART_SECONDS) MUTANT_PART_JOBS=$(MUTANT_PART_JOBS) scripts/mutant_proof/equivalence

# Everything that CI runs, in three lanes side by side
# Each lane's make is held to one job, because some checks and their cases share a
# folder (xcheck, scan-shift, harness). The layout lane's steps use up to eight threads,
# the bench lane's up to four and the grade lane's three, which keeps CI within fifteen.
CI_LAYOUT_LANE := ci-flow equivalence early xcheck check-cases ci-layout-checks bench-cases mutant-cases
CI_BENCH_LANE := function mutant-equivalence unit cover-points cover-points-case
CI_LANE = $(MAKE) --no-print-directory -j1

# The 1,228.8 MHz grade in a third lane on three threads: the ECO's patched copy
# and configuration, every configuration read, the released make's environment
# kept free of the grade's settings, then the grade's synthesis, the
# flow through placement with the placed-design and floorplan checks, and the
# equivalence proof of its placed netlist. The grade's floorplan check reads the
# ECO's copy, which knows the scan output registers; only this lane builds it.
CI_GRADE_LANE := eco-config configs released-env-case ci-flow equivalence
CI_GRADE_THREADS := 3

# Every sign-off configuration reads
.PHONY: configs
configs:
	@for config in signoff/$(DESIGN_NAME).toml signoff/$(DESIGN_NAME)_eco.toml signoff/$(DESIGN_NAME)_1229.toml; do \
	    echo "signoff validate $$config"; signoff validate $$config || exit 1; \
	done

ci:
	@echo "ci: layout lane: $(CI_LAYOUT_LANE)"
	@echo "ci: bench lane: $(CI_BENCH_LANE)"
	@echo "ci: grade lane: $(CI_GRADE_LANE) (GRADE=1229)"
	@( BENCH_CASE_JOBS=2 MUTANT_CASE_JOBS=2 $(CI_LANE) $(CI_LAYOUT_LANE) 2>&1 | sed -u 's/^/layout | /' ) & layout=$$!; \
	( MUTANT_PART_JOBS=4 $(CI_LANE) $(CI_BENCH_LANE) 2>&1 | sed -u 's/^/bench  | /' ) & bench=$$!; \
	( $(CI_LANE) GRADE=1229 THREADS=$(CI_GRADE_THREADS) EQUIVALENCE_THREADS=$(CI_GRADE_THREADS) $(CI_GRADE_LANE) 2>&1 | \
	    sed -u 's/^/grade  | /' ) & grade=$$!; \
	status=0; \
	wait $$layout || { echo "ci: FAIL in the layout lane"; status=1; }; \
	wait $$bench || { echo "ci: FAIL in the bench lane"; status=1; }; \
	wait $$grade || { echo "ci: FAIL in the grade lane"; status=1; }; \
	exit $$status
	@echo "ci: all checks passed"

FORCE:

# Functional ECO on the final database
include eco/eco.mk
