# Four-copy strip from the hand-off views

.PHONY: strip strip-cases

STRIP_DIR = $(BUILD_DIR)/strip
STRIP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME)

# Place, check, stream and time four abutted copies from the views alone, in func and in shift
strip:
	$(STRIP_ENV) $(CHECK_ROOT)/scripts/strip/run --views $(VIEWS_DIR) --platform $(PLATFORM_DIR) --out $(STRIP_DIR)

# Strip checks on a moved output pin, a supply strap at the seam, a copy one site off, a wider outline and chain inputs
# that leave under 6 ps of hold at FF, each of which must fail
strip-cases:
	$(STRIP_ENV) $(CHECK_ROOT)/scripts/strip/cases --views $(VIEWS_DIR) --platform $(PLATFORM_DIR) --out $(BUILD_DIR)/strip_cases
