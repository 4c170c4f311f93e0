# Scan shift simulation and the four-copy harness

.PHONY: scan-shift scan-shift-case scan-restitch-case harness harness-cases harness-final model-agreement-case

# Layout the scan shift and the harness read: the clock tree now, the final database once routed
CHECK_LAYOUT ?= $(RESULTS)/4_cts.odb
# The placed database keeps the placement order, and every later one the order of the clock tree stage
SCAN_DEF = $(RESULTS)/$(if $(filter 3_place.%,$(notdir $(CHECK_LAYOUT))),3_place_)scan_chains.def

# Scan shift through every chain of the layout's netlist
scan-shift: $(CHECK_LAYOUT)
	scripts/scan_shift --layout $(CHECK_LAYOUT) --scan-def $(SCAN_DEF) --out $(BUILD_DIR)/scan_shift

# Scan shift on a netlist with one chain cut, which must fail
scan-shift-case: $(CHECK_LAYOUT)
	@mkdir -p $(BUILD_DIR)/scan_shift
	@if scripts/scan_shift --layout $(CHECK_LAYOUT) --scan-def $(SCAN_DEF) --edit tests/cases/scan/cut_chain.sed \
	    --out $(BUILD_DIR)/scan_shift/case > $(BUILD_DIR)/scan_shift/case.log 2>&1; then \
	    echo "scan shift passed a cut chain, which it must not"; exit 1; \
	else echo "scan shift failed a cut chain, as it must"; fi

# Re-stitch of the clock tree stage on a database with one chain cut, which must fail
scan-restitch-case: $(CHECK_LAYOUT)
	@mkdir -p $(BUILD_DIR)/scan_restitch/case
	@if RESTITCH_LIBS="$(SLOW_LIBS)" RESTITCH_DB=$(CHECK_LAYOUT) RESTITCH_SDC=$(FUNC_SDC) SDC_SCAN_ENABLE_FREE=1 \
	    RESTITCH_RC=$(PLATFORM_DIR)/setRC.tcl RESTITCH_EDIT=tests/cases/scan/restitch_cut_chain.tcl \
	    RESULTS_DIR=$(BUILD_DIR)/scan_restitch/case PROJECT_ROOT=$(PROJECT_ROOT) \
	    $(router) scripts/scan_restitch_run.tcl > $(BUILD_DIR)/scan_restitch/case/run.log 2>&1; then \
	    echo "scan re-stitch passed a cut chain, which it must not"; exit 1; fi
	@grep -q "scan restitch: chain [0-9]* reaches 0 scan pins" $(BUILD_DIR)/scan_restitch/case/run.log || \
	    { echo "scan re-stitch did not stop at the cut chain"; tail -5 $(BUILD_DIR)/scan_restitch/case/run.log; exit 1; }
	@grep -o "scan restitch: chain.*" $(BUILD_DIR)/scan_restitch/case/run.log | $(case_lines)
	@echo "scan re-stitch failed a cut chain, as it must"

# Four-copy harness: abutment and flat timing of every interface bit at SS and FF
# Before routing the router estimates the parasitics from the placement and the
# clock is propagated once a tree exists.
harness: $(CHECK_LAYOUT)
	scripts/harness/run --layout $(CHECK_LAYOUT) --view $(PLACED_DEF) \
	    --clock $(if $(filter 3_place.odb,$(notdir $(CHECK_LAYOUT))),ideal,propagated) --out $(BUILD_DIR)/harness

# Harness on a shifted output pin and on a cut interface bit, each of which must fail
harness-cases: $(CHECK_LAYOUT)
	@mkdir -p $(BUILD_DIR)/harness/runs; status=0; \
	for case in "--edit-view tests/cases/harness/shifted_output_pin.def.sed" \
	            "--extra-sdc tests/cases/harness/false_path.sdc"; do \
	    name=$$(basename $${case#* } | cut -d. -f1); \
	    echo "Case $$case"; \
	    if scripts/harness/run --layout $(CHECK_LAYOUT) --view $(PLACED_DEF) --corners SS \
	        --clock $(if $(filter 3_place.odb,$(notdir $(CHECK_LAYOUT))),ideal,propagated) \
	        --out $(BUILD_DIR)/harness/case_$$name $$case > $(BUILD_DIR)/harness/runs/case_$$name.log 2>&1; then \
	        echo "  passed, which it must not"; status=1; \
	    else grep -m 3 'FAIL' $(BUILD_DIR)/harness/runs/case_$$name.log | $(case_lines); fi; \
	done; exit $$status

# Four-copy harness on the routed netlist and its extracted wires, flat at every corner
harness-final: views
	scripts/harness/run --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --spef $(VIEWS_DIR)/$(DESIGN_NAME).spef --view $(FINAL_DEF) \
	    --corners "SS TT FF" --out $(BUILD_DIR)/harness/routed

# Model comparison with one clock-to-output arc 20 ps late, which must fail
model-agreement-case:
	@mkdir -p $(BUILD_DIR)/harness/runs
	@if scripts/harness/run --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --spef $(VIEWS_DIR)/$(DESIGN_NAME).spef \
	    --view $(FINAL_DEF) --corners SS --models SS=$(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib \
	    --edit-model tests/cases/harness/late_output_arc.tsv --out $(BUILD_DIR)/harness/case_late_output_arc \
	    > $(BUILD_DIR)/harness/runs/case_late_output_arc.log 2>&1; then \
	    echo "model comparison passed a late arc, which it must not"; exit 1; fi
	@grep -q "^model comparison: FAIL at SS" $(BUILD_DIR)/harness/runs/case_late_output_arc.log || \
	    { echo "model comparison did not run on the late arc"; tail -5 $(BUILD_DIR)/harness/runs/case_late_output_arc.log; exit 1; }
	@grep -E "^arc shift|513\)|^model comparison: FAIL" $(BUILD_DIR)/harness/runs/case_late_output_arc.log | $(case_lines)
	@echo "model comparison failed the late arc, as it must"
