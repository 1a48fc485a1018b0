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

# ----------------------------------------------------------------------------
# Rebuild of release 1.2
# ----------------------------------------------------------------------------

# The final DEF and netlist of the release 1.2 stage must be those of run R7
ECO_BASE_CHECKSUMS := eco/release_1.2.sha256

.PHONY: check-eco-base
check-eco-base: $(ECO_DIR)/final.odb
	@cd $(ECO_DIR) && sha256sum --check --strict $(abspath $(ECO_BASE_CHECKSUMS)) \
	  && echo "check-eco-base: PASS, $(ECO_DIR) holds release 1.2's final DEF and netlist" \
	  || { echo "check-eco-base: FAIL, $(ECO_DIR) differs from release 1.2"; exit 1; }

# ----------------------------------------------------------------------------
# Metal-only edit of release 1.2's final database
# ----------------------------------------------------------------------------

METAL_START := $(ECO_DIR)/final
METAL_STAGE_INPUTS := $(METAL_START).odb $(FLOW_COMMON) $(CORNER_FILES) flow/eco_metal.tcl flow/settings/metal.tcl \
                      flow/settings/eco.tcl $(ROUTE_SETTINGS)

ifneq ($(BUILD_DIR),$(METAL_DIR))
$(METAL_DIR)/eco_metal.sha256: $(METAL_START).odb FORCE
	$(call stamp_inputs,$(METAL_STAGE_INPUTS),$(TOOL_VERSIONS))

# The edit is saved as the repair round's database, so the frozen final
# stage opens it; no repair, placement or fill step runs
$(METAL_DIR)/eco.odb: $(METAL_DIR)/eco_metal.sha256
	@$(MAKE) --no-print-directory check-eco-base
	@mkdir -p $(METAL_DIR)/logs
	@echo "stage eco_metal"
	@start=$$(date +%s); \
	BUILD_DIR=$(METAL_DIR) METAL_START_ODB=$(METAL_START).odb $(PNR) flow/eco_metal.tcl > $(METAL_DIR)/logs/eco_metal.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/logs/eco_metal.log; exit 1; }; \
	echo "stage eco_metal: $$(( $$(date +%s) - start )) s" | tee $(METAL_DIR)/logs/eco_metal.time
	@grep '^metal: ' $(METAL_DIR)/logs/eco_metal.log
endif

# The frozen flow's final stage, stream and pictures in the ECO's folder.
# The repair round and its report are held out by -o.
METAL_TAIL = $(MAKE) --no-print-directory BUILD_DIR=$(METAL_DIR) -o $(METAL_DIR)/eco.odb -o $(METAL_DIR)/eco_report.rpt

ifneq ($(BUILD_DIR),$(METAL_DIR))
$(METAL_DIR)/final.odb: $(METAL_DIR)/eco.odb FORCE
	@$(METAL_TAIL) $@

$(METAL_DIR)/final_report.sha256: $(METAL_DIR)/final.odb FORCE
	$(call stamp_inputs,$(METAL_DIR)/final.odb $(FLOW_COMMON) $(CORNER_FILES) flow/eco_final_report.tcl flow/reporting.tcl \
	  $(ROUTE_SETTINGS) flow/settings/scan.tcl flow/settings/eco.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(TOOL_VERSIONS))

# Release 1.2's final report serves, with its checks of the spare
# flip-flops and the revision pairs
$(METAL_DIR)/final_report.rpt: $(METAL_DIR)/final_report.sha256
	@mkdir -p $(METAL_DIR)/logs
	@echo "stage metal_final_report"
	@BUILD_DIR=$(METAL_DIR) $(PNR) flow/eco_final_report.tcl > $(METAL_DIR)/logs/final_report.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/logs/final_report.log; exit 1; }
endif

.PHONY: metal-edit metal-final
metal-edit: $(METAL_DIR)/eco.odb

metal-final: $(METAL_DIR)/final_report.rpt
	@$(METAL_TAIL) -o $(METAL_DIR)/final_report.rpt clock-slew gds routed-picture

include scripts/metal_checks.mk
