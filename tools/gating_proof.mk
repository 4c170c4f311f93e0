# Gating proof against release 1.1

GATING_COMMIT := 8412c9f
GATING_RTL ?= rtl
GATING_DIR := $(BUILD_DIR)/gating_proof
GATING_THREADS := 4
GATING_BUDGET_S ?= 1800
GATING_RESET_CYCLES := 12
# Groups behind gates with new enables, as GATE[@PATTERN]:DEPTH, each proved from
# reset with the registers that feed it over DEPTH levels. The stream and search
# groups are split, because their control registers need other feeding depths
# than their data.
GATING_GROUPS ?= u_stream_gate@\.(input_samples|product_lane|power_lane):2 \
    u_stream_gate@\.input_(first|last|drain_start|subband|beam):4 u_update_gate:2 \
    u_search_gate@\.u_search\.(held_beam|stage_):2 u_search_gate@\.u_search\.(?!held_beam|stage_):2
GATING_KEEP := ^u_reset\.
GATING_RESET_REGISTER := u_reset.reset
GATING_CASE ?= tests/cases/gating_proof/update_without_stored.diff
GATING_CASE_GROUPS ?= u_update_gate:2
GATING_FROZEN := $(GATING_DIR)/frozen/synth/$(DESIGN_NAME).v

.PHONY: gating-proof gating-proof-case

# Synthesize a copy of the RTL as the synth target does, on the proof's threads
gating_synthesize = $(SYNTH_ENV) THREADS=$(GATING_THREADS) SYNTH_DIR=$(1)/synth RTL_FILE_LIST=$(1)/files.f \
    $(synthesize) > $(1)/synth.log 2>&1 || { tail -n 5 $(1)/synth.log; exit 1; }

gating_check = GATING_TOP=$(DESIGN_NAME) GATING_LIBS="$(EQUIVALENCE_LIBS)" GATING_THREADS=$(GATING_THREADS) \
    GATING_BUDGET_S=$(GATING_BUDGET_S) GATING_RESET_CYCLES=$(GATING_RESET_CYCLES) \
    tools/eqcheck/gating_proof.sh --frozen $(GATING_FROZEN) --groups "$(GATING_GROUPS)" --keep '$(GATING_KEEP)' \
    --reset-register $(GATING_RESET_REGISTER)

# Copy the gated RTL, patch it when a case is given, and point a file list at the copy
define gating_copy
	@test -f $(GATING_RTL)/files.f || { echo "gating proof: $(GATING_RTL)/files.f is missing"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1) && cp -r $(GATING_RTL) $(1)/rtl
	$(if $(2),@patch -s -d $(1) -p1 < $(2) || { echo "gating proof: $(2) does not apply"; exit 1; })
	$(if $(2),@if diff -rq $(GATING_RTL) $(1)/rtl > /dev/null; then echo "gating proof: $(2) changes nothing"; exit 1; fi)
	@sed "s|^rtl/|$(1)/rtl/|" $(1)/rtl/files.f > $(1)/files.f
endef

# Frozen RTL from git and its netlist
$(GATING_DIR)/frozen/inputs.sha256: FORCE
	$(call hash_stamp,tools/synth.tcl tools/tools.mk constraints/func.sdc,$(GATING_COMMIT) $(SYNTH_SETTINGS))

$(GATING_FROZEN): $(GATING_DIR)/frozen/inputs.sha256
	@echo "gating proof: release 1.1 RTL from $(GATING_COMMIT)"
	@rm -rf $(GATING_DIR)/frozen/rtl && git archive $(GATING_COMMIT) rtl | tar -x -C $(GATING_DIR)/frozen
	@sed "s|^rtl/|$(GATING_DIR)/frozen/rtl/|" $(GATING_DIR)/frozen/rtl/files.f > $(GATING_DIR)/frozen/files.f
	@echo "gating proof: synthesis of release 1.1 on $(GATING_THREADS) threads"
	@$(call gating_synthesize,$(GATING_DIR)/frozen)

# Prove the gated RTL equal to release 1.1 register by register
gating-proof: $(GATING_FROZEN)
	$(call gating_copy,$(GATING_DIR)/proof,)
	@echo "gating proof: synthesis of $(GATING_RTL) on $(GATING_THREADS) threads"
	@$(call gating_synthesize,$(GATING_DIR)/proof)
	@$(gating_check) --gated $(GATING_DIR)/proof/synth/$(DESIGN_NAME).v --out $(GATING_DIR)/proof/check

# Show that the proof fails on a gate whose enable misses a load
# The case changes the update gate alone. Every other job takes that group's
# registers as common inputs, so only its own group's job can see the change,
# and the case runs that group alone.
gating-proof-case: $(GATING_FROZEN)
	$(call gating_copy,$(GATING_DIR)/case,$(GATING_CASE))
	@echo "gating proof: synthesis of $(GATING_RTL) with $(GATING_CASE)"
	@$(call gating_synthesize,$(GATING_DIR)/case)
	@$(gating_check) --gated $(GATING_DIR)/case/synth/$(DESIGN_NAME).v --out $(GATING_DIR)/case/check \
	    --run-groups "$(GATING_CASE_GROUPS)" --expect-difference
