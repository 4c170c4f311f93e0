# Equivalence of the placed netlist with the RTL

SYNTH_EXE ?= gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_NAMES ?= fakeram7_256x256 fakeram_256x128

EQUIVALENCE_DB ?= $(BUILD_DIR)/flow/results/asap7/$(DESIGN_NAME)/base/3_place.odb
EQUIVALENCE_STAGES ?= $(BUILD_DIR)/synth/stages
EQUIVALENCE_DIR := $(BUILD_DIR)/eqcheck
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 600
EQUIVALENCE_RTL = $(shell cat $(PROJECT_ROOT)/$(RTL_LIST))
EQUIVALENCE_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

.PHONY: equivalence equivalence-inputs equivalence-case

# Write the reference, the netlist and the job
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the resolved build folder with its inputs in in/.
equivalence-inputs: $(EQUIVALENCE_DB)
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@echo "equivalence: reference from the RTL, scan_out removed"
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(EQUIVALENCE_RTL) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1
	@echo "equivalence: netlist from $(EQUIVALENCE_DB)"
	EQUIVALENCE_DB=$(EQUIVALENCE_DB) EQUIVALENCE_NETLIST=$(EQUIVALENCE_DIR)/in/netlist.v \
	    $(ROUTER_EXE) -no_splash -exit $(PROJECT_ROOT)/tools/eqcheck/netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1
	@rm -rf $(EQUIVALENCE_DIR)/in/stages
	@if [ -d $(EQUIVALENCE_STAGES) ]; then \
	    cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/in/stages; hints="hints: [in/stages]"; \
	    echo "equivalence: hints from $(EQUIVALENCE_STAGES)"; \
	else \
	    hints=""; echo "equivalence: no synthesis stages, so no hints"; \
	fi; \
	libs=$$(printf "'%s', " $(EQUIVALENCE_LIBS)); \
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@LIBERTY@|$${libs%, }|" -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|" \
	    -e "s|@THREADS@|$(EQUIVALENCE_THREADS)|" -e "s|@HINTS@|$$hints|" \
	    $(PROJECT_ROOT)/tools/eqcheck/job.yaml.in > $(EQUIVALENCE_DIR)/job.yaml

# Prove the netlist equal to the RTL
equivalence: equivalence-inputs
	@echo "equivalence: checking on $(EQUIVALENCE_THREADS) threads, budget $(EQUIVALENCE_BUDGET_S) s"
	@cd "$$(realpath $(EQUIVALENCE_DIR))" || exit 1; \
	start=$$(date +%s); \
	$(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	tail -n 3 run.log; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Show that two swapped outputs fail the check
# Exit 1 (not equivalent) passes here. Any other exit, or a netlist that the
# case leaves unchanged, fails.
equivalence-case: equivalence-inputs
	@echo "equivalence: netlist altered by tests/cases/equivalence/swapped_outputs.sed"
	@cd "$$(realpath $(EQUIVALENCE_DIR))" || exit 1; \
	sed -f $(PROJECT_ROOT)/tests/cases/equivalence/swapped_outputs.sed in/netlist.v > in/netlist_case.v; \
	if cmp -s in/netlist.v in/netlist_case.v; then echo "equivalence: the case changed nothing"; exit 1; fi; \
	mv in/netlist_case.v in/netlist.v; \
	$(EQUIVALENCE_EXE) --config job.yaml > case.log 2>&1; \
	status=$$?; \
	tail -n 3 case.log; \
	echo "equivalence: exit $$status on the altered netlist"; \
	test $$status -eq 1
