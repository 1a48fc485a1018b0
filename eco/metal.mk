# ============================================================================
# metal.mk
# Release 1.2.1 as a metal-only ECO on the routed database of release 1.2
# ============================================================================

# Release 1.2 builds in build/eco by eco/eco.mk as it is. The patches of
# eco/metal/ go onto release 1.2's patched copies of rtl/ and tb/, under
# build/metal/source, and the layout stage edits release 1.2's final
# database in metal and via layers only.

METAL_DIR     := build/metal
METAL_SOURCE  := $(METAL_DIR)/source
METAL_PATCHES := eco/metal/rtl.patch eco/metal/tb.patch
METAL_CONFIG  := signoff/mcdi_metal.toml
METAL_DESIGN  := designs/mcdi_metal.json

METAL_NEW_RTL   := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(METAL_PATCHES))
METAL_RTL_FILES := $(addprefix $(METAL_SOURCE)/,$(sort $(RTL_FILES) $(ECO_NEW_RTL) $(METAL_NEW_RTL)))

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------

# Release 1.2's patches first, then those of 1.2.1, each at fuzz 0
define apply_metal_patches
	$(call apply_patches,$(1))
	@for patch_file in $(2); do \
	  patch -p1 -d $(1) --force --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch_file \
	    || { echo "metal: $$patch_file does not apply to release 1.2's rtl/ and tb/"; exit 1; }; \
	done
endef

$(METAL_DIR)/source.sha256: FORCE
	$(call stamp_inputs,$(RTL_FILES) $(ECO_TB_FILES) $(ECO_PATCHES) $(METAL_PATCHES),)

$(METAL_SOURCE)/applied: $(METAL_DIR)/source.sha256
	$(call apply_metal_patches,$(METAL_SOURCE),$(METAL_PATCHES))
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The frozen synthesis script and settings, for the equivalence checks
ifneq ($(BUILD_DIR),$(METAL_DIR))
$(METAL_DIR)/synth/$(DESIGN).v: $(METAL_SOURCE)/applied FORCE
	@$(MAKE) --no-print-directory $@ BUILD_DIR=$(METAL_DIR) RTL_FILES="$(METAL_RTL_FILES)"
endif

.PHONY: metal-source metal-synth
metal-source: $(METAL_SOURCE)/applied
metal-synth:  $(METAL_DIR)/synth/$(DESIGN).v

# ----------------------------------------------------------------------------
# Patched design
# ----------------------------------------------------------------------------

METAL_LANES_LIST ?= 2 4 8
METAL_LANES_DIR  := $(METAL_DIR)/lanes

.PHONY: signoff-metal-function metal-lanes
signoff-metal-function: $(METAL_SOURCE)/applied
	signoff run $(METAL_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/metal-function

metal-lanes: $(METAL_SOURCE)/applied
	@python3 scripts/lanes.py --design $(METAL_DESIGN) --lanes "$(METAL_LANES_LIST)" \
	  --threads $(LANES_THREADS) --timeout $(LANES_TIMEOUT) --out $(METAL_LANES_DIR)
