# ============================================================================
# density.mk
# Layer densities of the unfilled block
# ============================================================================

# Included after flow/flow.mk, whose kit paths, build folder and Python it
# uses. The block is delivered without fill, so the kit's density rules are
# expected to report most layers under their minimum. The target keeps the
# deck's density line of each layer as a figure for the chip's fill, and
# fails only when the deck does not run or a layer's line is missing, as
#   make density DENSITY_DECK=/nonexistent/run_drc.py
# shows.

DENSITY_DIR     := build/density
DENSITY_DECK    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_THREADS ?= 2
DENSITY_LAYERS  := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

.PHONY: density
density: $(BUILD_DIR)/final.gds
	@rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	@$(KLAYOUT_PYTHON) $(DENSITY_DECK) --path=$(abspath $<) --topcell=$(DESIGN) \
	  --run_dir=$(abspath $(DENSITY_DIR))/deck --density_only --density_thr=$(DENSITY_THREADS) \
	  > $(DENSITY_DIR)/density.log 2>&1 || true
	@sed -n 's/.*: \([A-Za-z0-9]* *Density % = .*\)/\1/p' $(DENSITY_DIR)/density.log | tee $(DENSITY_DIR)/density.rpt
	@for layer in $(DENSITY_LAYERS); do \
	  grep -q "^$$layer *Density % = " $(DENSITY_DIR)/density.rpt \
	    || { echo "density: FAIL, no density line for $$layer, see $(DENSITY_DIR)/density.log"; exit 1; }; \
	done
	@sed -n 's/.*Violated rules are : /density: rules under or over their limits: /p' $(DENSITY_DIR)/density.log
	@echo "density: figures of $(words $(DENSITY_LAYERS)) layers in $(DENSITY_DIR)/density.rpt"
