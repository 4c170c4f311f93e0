# Hold buffer census and hold path reading

.PHONY: hold-census hold-census-cases hold-paths hold-paths-cases

CENSUS_DEF ?= $(FINAL_DEF)
CENSUS_NAME ?= final
CENSUS_SETTINGS ?= $(FLOORPLAN_SETTINGS)
CENSUS_MAX_BUFFERS ?=
CENSUS_OUT = $(BUILD_DIR)/census/$(CENSUS_NAME)
CENSUS = python3 scripts/hold_census.py --settings $(CENSUS_SETTINGS)

# Count the hold buffers of a layout by the endpoints they serve
hold-census:
	$(CENSUS) --def $(CENSUS_DEF) --lef $(CELL_LEFS) --out $(CENSUS_OUT) \
	    $(if $(CENSUS_MAX_BUFFERS),--max-buffers $(CENSUS_MAX_BUFFERS))

# Census on edited copies of the layout or the cell views, and on a chain one hold buffer over the bar, each of which must fail
hold-census-cases:
	@mkdir -p $(CENSUS_OUT)/cases; status=0; \
	for case in tests/cases/census/*.def.sed tests/cases/census/*.lef.sed; do \
	    copy=$(CENSUS_OUT)/cases/$$(basename $$case .sed); def=$(CENSUS_DEF); lefs="$(CELL_LEFS)"; \
	    case $$case in \
	        *.def.sed) sed -f $$case $(CENSUS_DEF) > $$copy; def=$$copy ;; \
	        *.lef.sed) sed -f $$case $(firstword $(CELL_LEFS)) > $$copy; lefs="$$copy $(wordlist 2,99,$(CELL_LEFS))" ;; \
	    esac; \
	    echo "Case $$case"; \
	    if $(CENSUS) --def $$def --lef $$lefs --out $$copy.out > $$copy.log 2>&1; then \
	        echo "  passed, which it must not"; status=1; \
	    else grep '^FAIL' $$copy.log | $(case_lines); fi; \
	done; \
	echo "Case a limit below the count"; \
	if $(CENSUS) --def $(CENSUS_DEF) --lef $(CELL_LEFS) --out $(CENSUS_OUT)/cases/limit --max-buffers 0 \
	    > $(CENSUS_OUT)/cases/limit.log 2>&1; then \
	    echo "  passed, which it must not"; status=1; \
	else grep '^FAIL' $(CENSUS_OUT)/cases/limit.log | $(case_lines); fi; \
	echo "Case one hold buffer over the bar of $(CENSUS_MAX_BUFFERS)"; \
	if [ -z "$(CENSUS_MAX_BUFFERS)" ]; then echo "  no bar given"; exit 1; fi; \
	python3 tests/cases/census/hold_chain_def.py --buffers $$(( $(CENSUS_MAX_BUFFERS) + 1 )) \
	    --out $(CENSUS_OUT)/cases/over_bar.def | $(case_lines); \
	if $(CENSUS) --def $(CENSUS_OUT)/cases/over_bar.def --lef $(CELL_LEFS) --out $(CENSUS_OUT)/cases/over_bar \
	    --max-buffers $(CENSUS_MAX_BUFFERS) > $(CENSUS_OUT)/cases/over_bar.log 2>&1; then \
	    echo "  passed, which it must not"; status=1; \
	elif grep -q "^FAIL $$(( $(CENSUS_MAX_BUFFERS) + 1 )) hold buffers, more than $(CENSUS_MAX_BUFFERS)$$" $(CENSUS_OUT)/cases/over_bar.log; then \
	    grep '^FAIL' $(CENSUS_OUT)/cases/over_bar.log | $(case_lines); \
	else echo "  failed for another reason"; tail -3 $(CENSUS_OUT)/cases/over_bar.log; status=1; fi; \
	exit $$status

# Hold paths at FF of each census class, on the layout and its sign-off parasitics
HOLD_PATHS_DB ?= $(FINAL_DB)
HOLD_PATHS_SPEF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
HOLD_PATHS_SIGNOFF ?= func=$(SIGNOFF_OUT)/timing/func/FF/sta.tsv shift=$(SIGNOFF_OUT)/timing/shift/FF/sta.tsv
HOLD_PATHS_OUT = $(BUILD_DIR)/hold_paths/$(CENSUS_NAME)
HOLD_PATHS_THREADS := 4
hold_paths_run = $(FLOW_TOOL_ENV) HOLD_PATHS_DB=$(HOLD_PATHS_DB) HOLD_PATHS_CENSUS=$(CENSUS_OUT) FLOW_HOME=$(FLOW_HOME) \
    THREADS=$(HOLD_PATHS_THREADS) tools/router.sh $(CHECK_ROOT)/scripts/hold_paths/hold_paths.tcl

hold-paths: hold-census
	@mkdir -p $(HOLD_PATHS_OUT)
	@for mode in func shift; do \
	    echo "Hold paths in $$mode"; \
	    HOLD_PATHS_MODE=$$mode HOLD_PATHS_SPEF=$(HOLD_PATHS_SPEF) HOLD_PATHS_OUT=$(HOLD_PATHS_OUT) $(hold_paths_run) \
	        > $(HOLD_PATHS_OUT)/$$mode.log 2>&1 || { tail -5 $(HOLD_PATHS_OUT)/$$mode.log; exit 1; }; \
	    grep -E '^hold paths:|^worst slack' $(HOLD_PATHS_OUT)/$$mode.log; \
	done
	python3 scripts/hold_paths/decompose.py --folder $(HOLD_PATHS_OUT) \
	    $(if $(HOLD_PATHS_SIGNOFF),--signoff $(HOLD_PATHS_SIGNOFF))

# Hold path reading without parasitics, and decomposition of damaged reports, each of which must fail
hold-paths-cases:
	@mkdir -p $(HOLD_PATHS_OUT)/cases; status=0; \
	echo "Case missing parasitics"; \
	if HOLD_PATHS_MODE=func HOLD_PATHS_SPEF=$(HOLD_PATHS_OUT)/cases/missing.spef HOLD_PATHS_OUT=$(HOLD_PATHS_OUT)/cases/spef \
	    $(hold_paths_run) > $(HOLD_PATHS_OUT)/cases/missing_spef.log 2>&1; then \
	    echo "  passed, which it must not"; status=1; \
	else grep 'FAIL' $(HOLD_PATHS_OUT)/cases/missing_spef.log | $(case_lines); fi; \
	for case in tests/cases/census/*.rpt.sed; do \
	    copy=$(HOLD_PATHS_OUT)/cases/$$(basename $$case .rpt.sed); \
	    rm -rf $$copy; mkdir -p $$copy; cp $(HOLD_PATHS_OUT)/*.tsv $(HOLD_PATHS_OUT)/*.rpt $$copy/; \
	    sed -f $$case $(HOLD_PATHS_OUT)/functional_D_func.rpt > $$copy/functional_D_func.rpt; \
	    echo "Case $$case"; \
	    if python3 scripts/hold_paths/decompose.py --folder $$copy > $$copy.log 2>&1; then \
	        echo "  passed, which it must not"; status=1; \
	    else grep '^FAIL' $$copy.log | $(case_lines); fi; \
	done; exit $$status
