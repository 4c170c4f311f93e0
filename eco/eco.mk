# Scan output register ECO on release 1.5's routed database

.PHONY: eco-tree scan-out-eco

# Copy of the project with the ECO's patches applied
# The frozen design's constraints and checks stay as they are. Where the ECO
# changes one, make patches this copy and the ECO's checks read it from here.
ECO_DIR := $(PROJECT_ROOT)/build/eco
ECO_TREE := $(ECO_DIR)/tree

# Layout whose scan outputs are driven from registers, and the folder of its checks' logs
# The own checks below run on it through FINAL_DB, FINAL_NETLIST, FINAL_SCAN_DEF,
# SIGNOFF_OUT and CHECK_ROOT, which ECO_CHECK_VARS set to the ECO's.
CHECKED_LAYOUT ?= scan-out-eco
ECO_CHECK_DIR := $(BUILD_DIR)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE_FOLDERS := constraints flow model rtl scripts tests tb tools

$(ECO_DIR)/tree.sha256: FORCE
	$(call hash_stamp,$(ECO_PATCHES) $(shell find $(ECO_TREE_FOLDERS) -type f | sort))

$(ECO_TREE)/constraints/shift.sdc: $(ECO_DIR)/tree.sha256
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/build
	cp -r $(ECO_TREE_FOLDERS) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -s -p1 -d $(ECO_TREE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@if cmp -s constraints/shift.sdc $@; then echo "eco: the shift constraints are unchanged"; exit 1; fi

eco-tree: $(ECO_TREE)/constraints/shift.sdc

# Settings of the ECO stage
ECO_ENV = ECO_SHIFT_SDC=$(ECO_TREE)/constraints/shift.sdc ECO_WINDOW_UM=3 ECO_HOLD_TARGET_PS=15 \
    ECO_HOLD_CELL=HB4xp67_ASAP7_75t_L ECO_HOLD_STEP_PS=30

# Registers in front of the scan output buffers, rerun whenever the script or the tree changes
ECO_DB := $(RESULTS)/8_scan_out.odb
ECO_DEF := $(RESULTS)/8_scan_out.def
ECO_NETLIST := $(RESULTS)/8_scan_out.v
ECO_GDS := $(RESULTS)/8_scan_out.gds
ECO_SPEF := $(RESULTS)/8_scan_out_extracted.spef
ECO_SCAN_DEF := $(RESULTS)/8_scan_out_scan_chains.def

$(ECO_DIR)/scan_out.sha256: $(ECO_TREE)/constraints/shift.sdc FORCE
	$(call hash_stamp,eco/scan_out.tcl $(ECO_TREE)/constraints/shift.sdc,$(ECO_ENV))

$(ECO_DEF): $(RESULTS)/7_eco.def $(ECO_DIR)/scan_out.sha256
	$(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/scan_out.tcl RUN_LOG_NAME_STEM=8_scan_out
	@grep -q "Number of violations = 0\." $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/8_scan_out.log || \
	    { echo "scan out eco: routing left violations"; exit 1; }
	@grep "^scan out eco:" $(FLOW_DIR)/logs/asap7/$(DESIGN_NAME)/base/8_scan_out.log | tail -20

# Stream the ECO layout, then extract it as sign-off does by the final layout's rule
$(ECO_GDS): $(ECO_DEF)
	$(stream_layout)

scan-out-eco: $(ECO_GDS) $(ECO_SPEF)

# Layout picture of the README, a generated file drawn by OpenROAD from the ECO's DEF
LAYOUT_PICTURE := doc/images/$(DESIGN_NAME).png

$(LAYOUT_PICTURE): $(ECO_DEF)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(CELL_LEFS)" \
	    PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.5 \
	    openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl

layout-picture: $(LAYOUT_PICTURE)

# The own checks of make signoff, on the ECO's layout, its sign-off and the patched copy
ECO_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(DESIGN_NAME)_eco
ECO_CHECK_VARS = CHECK_ROOT=$(ECO_TREE) SIGNOFF_CONFIG=signoff/$(DESIGN_NAME)_eco.toml SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    FINAL_DB=$(ECO_DB) FINAL_DEF=$(ECO_DEF) FINAL_GDS=$(ECO_GDS) FINAL_NETLIST=$(ECO_NETLIST) FINAL_SPEF=$(ECO_SPEF) \
    FINAL_SCAN_DEF=$(ECO_SCAN_DEF) MODE_SDCS="constraints/func.sdc $(ECO_TREE)/constraints/shift.sdc" \
    HOLD_DRIFT_LAYOUT_STEPS="cts global_route_start global_route route eco scan_out" \
    HOLD_DRIFT_ROUTER_PORTS=$(REPORTS)/port_hold_scan_out.tsv
ECO_CHECKS = $(SIGNOFF_CHECKS) scan-capture-case scan-capture-cycle-case scan-enable-case xcheck-netlist xcheck-netlist-case harness-feed-through-case \
    scan-out-slack scan-out-slack-case floorplan-register-case

# Run alone in the released grade's make, the checks of the scan output registers
# read the ECO's layout and patched copy, as ECO_CHECK_VARS sets them
ifeq ($(GRADE),)
ECO_REGISTER_CHECKS := scan-capture-case scan-capture-cycle-case xcheck-netlist xcheck-netlist-case \
    harness-feed-through-case scan-out-slack
$(ECO_REGISTER_CHECKS): CHECK_ROOT = $(ECO_TREE)
$(ECO_REGISTER_CHECKS): SIGNOFF_OUT = $(ECO_SIGNOFF_OUT)
$(ECO_REGISTER_CHECKS): FINAL_DB = $(ECO_DB)
$(ECO_REGISTER_CHECKS): FINAL_DEF = $(ECO_DEF)
$(ECO_REGISTER_CHECKS): FINAL_GDS = $(ECO_GDS)
$(ECO_REGISTER_CHECKS): FINAL_NETLIST = $(ECO_NETLIST)
$(ECO_REGISTER_CHECKS): FINAL_SPEF = $(ECO_SPEF)
$(ECO_REGISTER_CHECKS): FINAL_SCAN_DEF = $(ECO_SCAN_DEF)
endif

.PHONY: eco-signoff scan-capture-case scan-capture-cycle-case scan-enable-case xcheck-netlist xcheck-netlist-case harness-feed-through-case \
    scan-out-slack scan-out-slack-case floorplan-register-case

eco-signoff: scan-out-eco
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) $(ECO_CHECK_VARS)

# Run the ECO's scan shift and capture on a case, which must fail on the given line
# The arguments are the case's name, its edits, the line and what the case holds.
define scan_capture_case
	@mkdir -p $(BUILD_DIR)/scan_shift
	@if $(CHECK_ROOT)/scripts/scan_shift --layout $(FINAL_DB) --scan-def $(FINAL_SCAN_DEF) $(2) \
	    --out $(BUILD_DIR)/scan_shift/case_$(1) > $(BUILD_DIR)/scan_shift/case_$(1).log 2>&1; then \
	    echo "scan capture passed $(4), which it must not"; exit 1; fi
	@grep -q "$(3)" $(BUILD_DIR)/scan_shift/case_$(1).log || \
	    { echo "scan capture failed for another reason"; tail -5 $(BUILD_DIR)/scan_shift/case_$(1).log; exit 1; }
	@grep -E "$(3)|FAIL" $(BUILD_DIR)/scan_shift/case_$(1).log | cut -c 1-160 | $(case_lines)
	@echo "scan capture failed $(4), as it must"
endef

# A scan definition that leaves out chain 5's new register
scan-capture-case: $(CHECKED_LAYOUT) eco-tree
	$(call scan_capture_case,without_register,--edit-scan-def tests/cases/eco/scan_def_without_register.sed,\
	    chain 5. capture. 0 elements traced,a chain without its scan_out register)

# Chain 5's register made inverting, so that scan_out shows 1 after a capture cycle
scan-capture-cycle-case: $(CHECKED_LAYOUT) eco-tree
	$(call scan_capture_case,inverting_register,--edit tests/cases/eco/inverting_register_5.v.sed \
	    --edit-scan-def tests/cases/eco/inverting_register_5.def.sed,capture cycle. register last,an inverting scan_out register)

# Scan enable paths on release 1.5's layout, whose scan_en still reaches scan_out through the gate, which must fail
RELEASE_DB := $(RESULTS)/7_eco.odb
RELEASE_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(DESIGN_NAME)

scan-enable-case: eco-tree
	@mkdir -p $(SCAN_ENABLE_DIR)
	@if PROJECT_ROOT=$(ECO_TREE) FLOW_HOME=$(FLOW_HOME) SCAN_ENABLE_CORNER=SS SCAN_ENABLE_DB=$(RELEASE_DB) \
	    SCAN_ENABLE_SPEF=$(RELEASE_SIGNOFF_OUT)/parasitics/SS.spef SCAN_ENABLE_TABLE=$(SCAN_ENABLE_DIR)/case_feedthrough.tsv \
	    THREADS=4 tools/router.sh $(ECO_TREE)/scripts/scan_enable/paths.tcl > $(SCAN_ENABLE_DIR)/case_feedthrough.log 2>&1; then \
	    echo "scan enable paths passed release 1.5's feed-through to scan_out, which they must not"; exit 1; fi
	@grep -q "scan enable: scan_en reaches scan_out" $(SCAN_ENABLE_DIR)/case_feedthrough.log || \
	    { echo "scan enable paths failed for another reason"; tail -5 $(SCAN_ENABLE_DIR)/case_feedthrough.log; exit 1; }
	@grep -o "scan enable: scan_en reaches.*" $(SCAN_ENABLE_DIR)/case_feedthrough.log | head -1 | $(case_lines)
	@echo "scan enable paths failed release 1.5's feed-through to scan_out, as they must"

# Four-state check of the control outputs after reset on the ECO's netlist, and
# on a copy whose scan_out_register_3 has no clock, which must fail
xcheck-netlist: $(CHECKED_LAYOUT) eco-tree
	$(CHECK_ROOT)/scripts/xcheck --netlist $(FINAL_NETLIST)

xcheck-netlist-case: $(CHECKED_LAYOUT) eco-tree
	@mkdir -p $(ECO_CHECK_DIR)
	@if $(CHECK_ROOT)/scripts/xcheck --netlist $(FINAL_NETLIST) --edit tests/cases/xcheck/scan_out_register_unclocked.sed \
	    > $(ECO_CHECK_DIR)/xcheck_case.log 2>&1; then \
	    echo "four-state check passed a scan_out register without a clock, which it must not"; exit 1; fi
	@grep -q "unknown control output scan_out" $(ECO_CHECK_DIR)/xcheck_case.log || \
	    { echo "four-state check failed for another reason"; tail -5 $(ECO_CHECK_DIR)/xcheck_case.log; exit 1; }
	@grep -m 2 "unknown control output" $(ECO_CHECK_DIR)/xcheck_case.log | $(case_lines)
	@echo "four-state check failed a scan_out register without a clock, as it must"

# Shift harness with the port buffer of scan_out[5] fed past its register, which must fail
HARNESS_FEED_THROUGH_DIR := $(BUILD_DIR)/harness/case_feed_through
HARNESS_FEED_THROUGH_CASE ?= tests/cases/harness/scan_out_feed_through.v.sed

harness-feed-through-case: views eco-tree
	@mkdir -p $(HARNESS_CASE_DIR)
	@if $(CHECK_ROOT)/scripts/harness/run --mode shift --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --spef $(VIEWS_DIR)/$(DESIGN_NAME).spef \
	    --view $(FINAL_DEF) --scan-def $(VIEWS_DIR)/$(DESIGN_NAME)_scan_chains.def --corners SS \
	    --edit-netlist $(HARNESS_FEED_THROUGH_CASE) --out $(HARNESS_FEED_THROUGH_DIR) \
	    > $(HARNESS_CASE_DIR)/case_feed_through.log 2>&1; then \
	    echo "harness passed a feed-through from scan_en to scan_out, which it must not"; exit 1; fi
	@grep -q "^harness timing: feed-through from scan_en to scan_out" $(HARNESS_CASE_DIR)/case_feed_through.log || \
	    { echo "harness did not find the feed-through"; tail -5 $(HARNESS_CASE_DIR)/case_feed_through.log; exit 1; }
	@grep "^harness timing: feed-through" $(HARNESS_CASE_DIR)/case_feed_through.log | $(case_lines)
	@echo "harness failed a feed-through from scan_en to scan_out, as it must"

# Patches apply and the ECO's sign-off configuration reads, for CI, which builds no routed layout
.PHONY: eco-config
eco-config: eco-tree
	signoff validate signoff/$(DESIGN_NAME)_eco.toml

# Worst setup and hold at scan_out in both modes and every corner, from the ECO's sign-off,
# and the same on release 1.5's sign-off, where scan_out starts at no register, which must fail
scan-out-slack:
	@mkdir -p $(ECO_CHECK_DIR)
	python3 eco/scan_out_slack.py --signoff $(SIGNOFF_OUT) --out $(ECO_CHECK_DIR)/scan_out_slack.tsv

scan-out-slack-case:
	@mkdir -p $(ECO_DIR)
	@if python3 eco/scan_out_slack.py --signoff $(RELEASE_SIGNOFF_OUT) --out $(ECO_DIR)/case_scan_out_slack.tsv \
	    > $(ECO_DIR)/case_scan_out_slack.log 2>&1; then \
	    echo "scan out slack passed release 1.5's scan_out, which it must not"; exit 1; fi
	@grep -q "not at a scan_out register" $(ECO_DIR)/case_scan_out_slack.log || \
	    { echo "scan out slack failed for another reason"; tail -5 $(ECO_DIR)/case_scan_out_slack.log; exit 1; }
	@grep -m 2 "not at a scan_out register" $(ECO_DIR)/case_scan_out_slack.log | $(case_lines)
	@echo "scan out slack failed release 1.5's scan_out, as it must"

# Floorplan check of release 1.5's layout, whose chains end in no register, which must fail
floorplan-register-case: eco-tree
	@mkdir -p $(ECO_DIR)
	@if python3 $(ECO_TREE)/scripts/check_floorplan.py --lef $(CELL_LEFS) --placed $(RESULTS)/7_eco.def --start $(START_DEF) \
	    --settings $(FLOORPLAN_SETTINGS) > $(ECO_DIR)/case_floorplan_register.log 2>&1; then \
	    echo "floorplan check passed chains without a scan_out register, which it must not"; exit 1; fi
	@grep -q "0 of 16 chains end in a register" $(ECO_DIR)/case_floorplan_register.log || \
	    { echo "floorplan check failed for another reason"; grep FAIL $(ECO_DIR)/case_floorplan_register.log | head -3; exit 1; }
	@grep "FAIL" $(ECO_DIR)/case_floorplan_register.log | $(case_lines)
	@echo "floorplan check failed chains without a scan_out register, as it must"

# Any own check alone on the ECO's layout, such as make eco-check-strip
eco-check-%: eco-tree
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)
