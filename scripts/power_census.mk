# Power census by register group

.PHONY: power-census power-census-dump power-census-cases power-census-split-case

POWER_CENSUS_DEF ?= $(FINAL_DEF)
POWER_CENSUS_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_CENSUS_NAME ?= final
POWER_CENSUS_DUMP_DIR = $(BUILD_DIR)/power_census/dump
POWER_CENSUS_DUMP ?= $(POWER_CENSUS_DUMP_DIR)/workload.vcd
POWER_CENSUS_OUT = $(BUILD_DIR)/power_census/$(POWER_CENSUS_NAME)
POWER_CENSUS = python3 scripts/power_census/power_census.py --lef $(CELL_LEFS)
POWER_CENSUS_BENCH = -f rtl/files.f tb/models/*.sv model/kumquat_model_pkg.sv tb/kumquat_tb_pkg.sv tb/kumquat_bsel_tb.sv \
    scripts/power_census/workload_dump.sv

# Share out the power of a layout among its register groups
power-census:
	$(POWER_CENSUS) --def $(POWER_CENSUS_DEF) --signoff $(POWER_CENSUS_SIGNOFF) --dump $(POWER_CENSUS_DUMP) \
	    --out $(POWER_CENSUS_OUT)

# Run the workload on the RTL with a dump of the design
power-census-dump:
	@mkdir -p $(POWER_CENSUS_DUMP_DIR)
	@echo "power census: building the bench with a dump in $(POWER_CENSUS_DUMP_DIR)"
	@tools/bench_dump.sh $(POWER_CENSUS_DUMP_DIR)/obj kumquat_bsel_tb $(POWER_CENSUS_BENCH) \
	    > $(POWER_CENSUS_DUMP_DIR)/build.log 2>&1 || { tail -20 $(POWER_CENSUS_DUMP_DIR)/build.log; exit 1; }
	@echo "power census: running the workload"
	@$(POWER_CENSUS_DUMP_DIR)/obj/bench +test=workload +period_ns=0.9042 +dump=$(POWER_CENSUS_DUMP) \
	    > $(POWER_CENSUS_DUMP_DIR)/workload.log 2>&1; \
	grep -E '^FIGURE' $(POWER_CENSUS_DUMP_DIR)/workload.log; \
	grep -qx 'BENCH PASS' $(POWER_CENSUS_DUMP_DIR)/workload.log || \
	    { echo "FAIL the workload did not pass, see $(POWER_CENSUS_DUMP_DIR)/workload.log"; exit 1; }
	@ls -l $(POWER_CENSUS_DUMP)

# Census on edited copies of its inputs, each of which must fail
power-census-cases:
	@mkdir -p $(POWER_CENSUS_OUT)/cases; status=0; cases=$(POWER_CENSUS_OUT)/cases; \
	for case in tests/cases/power_census/*.sed; do \
	    name=$$(basename $$case .sed); copy=$$cases/$$name; \
	    def=$(POWER_CENSUS_DEF); signoff=$(POWER_CENSUS_SIGNOFF); dump=$(POWER_CENSUS_DUMP); \
	    case $$case in \
	        *.def.sed) sed -f $$case $(POWER_CENSUS_DEF) > $$copy; def=$$copy ;; \
	        *.vcd.sed) sed -f $$case $(POWER_CENSUS_DUMP) > $$copy; dump=$$copy ;; \
	        *.tsv.sed|*.json.sed) rm -rf $$copy; mkdir -p $$copy/power; signoff=$$copy; \
	            cp $(POWER_CENSUS_SIGNOFF)/report.json $$copy/report.json; \
	            cp $(POWER_CENSUS_SIGNOFF)/power/instances.tsv $$copy/power/instances.tsv; \
	            case $$case in \
	                *.tsv.sed) sed -f $$case $(POWER_CENSUS_SIGNOFF)/power/instances.tsv > $$copy/power/instances.tsv ;; \
	                *) sed -f $$case $(POWER_CENSUS_SIGNOFF)/report.json > $$copy/report.json ;; \
	            esac ;; \
	    esac; \
	    echo "Case $$case"; \
	    if $(POWER_CENSUS) --def $$def --signoff $$signoff --dump $$dump --out $$copy.out > $$copy.log 2>&1; then \
	        echo "  passed, which it must not"; status=1; \
	    else grep '^FAIL' $$copy.log | $(case_lines); fi; \
	    rm -f $$cases/*.def $$cases/*.vcd; \
	done; \
	echo "Case a missing dump"; \
	if $(POWER_CENSUS) --def $(POWER_CENSUS_DEF) --signoff $(POWER_CENSUS_SIGNOFF) --dump $$cases/missing.vcd \
	    --out $$cases/missing.out > $$cases/missing.log 2>&1; then \
	    echo "  passed, which it must not"; status=1; \
	else grep '^FAIL' $$cases/missing.log | $(case_lines); fi; \
	exit $$status

# Census with one gated flip-flop moved onto the ungated tree, which must split its group by root
POWER_CENSUS_SPLIT_CASE := tests/cases/power_census/split/moved_flop.def.sed

power-census-split-case:
	@mkdir -p $(POWER_CENSUS_OUT)/cases
	@echo "Case $(POWER_CENSUS_SPLIT_CASE)"
	@sed -f $(POWER_CENSUS_SPLIT_CASE) $(POWER_CENSUS_DEF) > $(POWER_CENSUS_OUT)/cases/moved_flop.def
	@$(POWER_CENSUS) --def $(POWER_CENSUS_OUT)/cases/moved_flop.def --signoff $(POWER_CENSUS_SIGNOFF) \
	    --dump $(POWER_CENSUS_DUMP) --out $(POWER_CENSUS_OUT)/cases/moved_flop.out > $(POWER_CENSUS_OUT)/cases/moved_flop.log 2>&1; \
	status=$$?; rm -f $(POWER_CENSUS_OUT)/cases/moved_flop.def; \
	[ $$status -eq 0 ] || { grep '^FAIL' $(POWER_CENSUS_OUT)/cases/moved_flop.log; exit 1; }
	@awk -F'\t' '$$1 == "u_transform.row_real" { print "  " $$2 ": " $$3 " flip-flops, loads " $$5 " %"; roots++ } \
	    END { if (roots != 2) { print "FAIL u_transform.row_real has " roots + 0 " clock roots, not 2"; exit 1 } }' \
	    $(POWER_CENSUS_OUT)/cases/moved_flop.out/census.tsv
