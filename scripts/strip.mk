# Four-copy strip from the hand-off views

.PHONY: strip

STRIP_DIR = $(PROJECT_ROOT)/build/strip

# Place, check, stream and time four abutted copies from the views alone
strip:
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOME=$(FLOW_HOME) scripts/strip/run --views $(VIEWS_DIR) --platform $(PLATFORM_DIR) --out $(STRIP_DIR)
