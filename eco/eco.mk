# ============================================================================
# eco.mk
# Release 1.2 as an ECO on the routed database of release 1.1
# ============================================================================

# The frozen design builds in build/mcdi from rtl/ and the flow as they are.
# The ECO works on copies: the patches of eco/ are applied to rtl/ and tb/
# under build/eco/source, the patched RTL is synthesized by the same script,
# and the layout stage edits release 1.1's final database.

ECO_DIR     := build/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_CONFIG  := signoff/mcdi_eco.toml

# Files that a patch creates join the copied ones
ECO_NEW_RTL   := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' eco/rtl.patch)
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(sort $(RTL_FILES) $(ECO_NEW_RTL)))
ECO_TB_FILES  := $(sort $(wildcard tb/*.sv))

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------

# A patch must apply exactly: no fuzz, no offset that leaves a reject
define apply_patches
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -d $(1) --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch_file \
	    || { echo "eco: $$patch_file does not apply to rtl/ and tb/"; exit 1; }; \
	done
endef

$(ECO_DIR)/source.sha256: FORCE
	$(call stamp_inputs,$(RTL_FILES) $(ECO_TB_FILES) $(ECO_PATCHES),)

$(ECO_SOURCE)/applied: $(ECO_DIR)/source.sha256
	$(call apply_patches,$(ECO_SOURCE))
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The frozen synthesis script and settings, on the patched copy, by the
# flow's own rule in a make of its own
ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_SOURCE)/applied FORCE
	@$(MAKE) --no-print-directory $@ BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"
endif

.PHONY: eco-source eco-synth
eco-source: $(ECO_SOURCE)/applied
eco-synth:  $(ECO_DIR)/synth/$(DESIGN).v
