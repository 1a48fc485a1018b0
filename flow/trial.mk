# ============================================================================
# trial.mk
# Trial metal-only edit of a revision bit
# ============================================================================

# The edit starts from the routed block's final DEF and writes its own DEF
# and stream in build/trial, never over the block's.
TRIAL_DIR    := build/trial
TRIAL_START  := $(BUILD_DIR)/final.def
TRIAL_CONFIG := signoff/mcdi_trial.toml
TRIAL_INPUTS := $(TRIAL_START) $(FLOW_COMMON) flow/trial_edit.tcl flow/settings/trial.tcl $(SPARE_SETTINGS)

$(TRIAL_DIR)/edit.sha256: $(BUILD_DIR)/final.odb FORCE
	$(call stamp_inputs,$(TRIAL_INPUTS),$(TOOL_VERSIONS))

$(TRIAL_DIR)/final.def: $(TRIAL_DIR)/edit.sha256
	@mkdir -p $(TRIAL_DIR)/logs
	@echo "stage trial_edit"
	@start=$$(date +%s); \
	BUILD_DIR=$(TRIAL_DIR) TRIAL_START_DEF=$(TRIAL_START) $(PNR) flow/trial_edit.tcl > $(TRIAL_DIR)/logs/trial_edit.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/logs/trial_edit.log; exit 1; }; \
	echo "stage trial_edit: $$(( $$(date +%s) - start )) s" | tee $(TRIAL_DIR)/logs/trial_edit.time
	@grep '^trial: ' $(TRIAL_DIR)/logs/trial_edit.log

$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/final.def flow/gds.py
	@echo "stage trial_gds"
	@GDS_DEF=$(TRIAL_DIR)/final.def GDS_OUTPUT=$@ GDS_CELL_LAYOUTS="$(GDS_CELL_LAYOUTS)" GDS_LAYER_MAP=$(GDS_LAYER_MAP) \
	  $(KLAYOUT_PYTHON) flow/gds.py > $(TRIAL_DIR)/logs/gds.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(TRIAL_DIR)/logs/gds.log

.PHONY: trial-edit signoff-trial
trial-edit: $(TRIAL_DIR)/final.gds

# The frozen table, which gives the cell figures, and the checks that give
# the limits' die area and field cycles, so that every goal has its figure
signoff-trial: trial-edit
	signoff run $(TRIAL_CONFIG) --only frozen,placement,bench,goals --out $(SIGNOFF_DIR)/trial
