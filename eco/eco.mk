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

# A patch must apply exactly, with no fuzz, and patch asks nothing: a
# reversed or misplaced patch fails
define apply_patches
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl tb $(1)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch -p1 -d $(1) --force --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch_file \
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

# ----------------------------------------------------------------------------
# Changed logic and spare islands
# ----------------------------------------------------------------------------

ECO_START   := $(BUILD_DIR)/final
ECO_LIBERTY := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)

$(ECO_DIR)/eco_logic.sha256: $(SYNTH_NETLIST) $(ECO_DIR)/synth/$(DESIGN).v FORCE
	$(call stamp_inputs,$(SYNTH_NETLIST) $(ECO_DIR)/synth/$(DESIGN).v flow/eco_logic.py $(ECO_LIBERTY),)

$(ECO_DIR)/eco_logic.tcl: $(ECO_DIR)/eco_logic.sha256
	python3 flow/eco_logic.py --liberty $(ECO_LIBERTY) --tcl $@ --report $(ECO_DIR)/eco_logic.rpt \
	  $(SYNTH_NETLIST) $(ECO_DIR)/synth/$(DESIGN).v

# Units where later fixes are likeliest, and the reach from each of their
# registers to an island (Holbrook-MCDI Specification, section 12)
SPARE_UNITS := u_reg_file u_scheduler u_tile_port u_line_prev_port u_line_cur_port u_line_next_port \
               u_out_port u_ring_node u_vt_filter u_vector_assigner
SPARE_SKIP  := u_prev_bank u_next_bank
SPARE_REACH := 150
SPARE_PITCH := 50
SPARE_CLEARANCE := 10
SPARES = python3 flow/eco_spares.py --units "$(SPARE_UNITS)" --skip "$(SPARE_SKIP)" --reach $(SPARE_REACH) \
         --pitch $(SPARE_PITCH) --macro-size $(SRAM_SIZE) --clearance $(SPARE_CLEARANCE) --core-margin 3.84

# Width and height of the SRAM, um, from its abstract
SRAM_SIZE = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;.*/\1 \2/p' $(SRAM_LEF) | head -1)

$(ECO_DIR)/eco_spares.sha256: $(ECO_START).odb FORCE
	$(call stamp_inputs,$(ECO_START).def flow/eco_spares.py $(SRAM_LEF),$(SPARE_UNITS) $(SPARE_SKIP) $(SPARE_REACH) $(SPARE_PITCH) $(SPARE_CLEARANCE))

$(ECO_DIR)/eco_spares.tcl: $(ECO_DIR)/eco_spares.sha256
	$(SPARES) --tcl $@ --report $(ECO_DIR)/eco_spares.rpt $(ECO_START).def

# ----------------------------------------------------------------------------
# Layout stage on the routed database of release 1.1
# ----------------------------------------------------------------------------

ECO_STAGE_INPUTS := $(ECO_START).odb $(ECO_DIR)/eco_logic.tcl $(ECO_DIR)/eco_spares.tcl $(FLOW_COMMON) $(CORNER_FILES) \
                    flow/eco_functional.tcl flow/settings/eco.tcl $(ROUTE_SETTINGS)

ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/eco_functional.sha256: $(ECO_START).odb $(ECO_DIR)/eco_logic.tcl $(ECO_DIR)/eco_spares.tcl FORCE
	$(call stamp_inputs,$(ECO_STAGE_INPUTS),$(TOOL_VERSIONS))

# The start must be release 1.1 as run R6 built it
$(ECO_DIR)/route.odb: $(ECO_DIR)/eco_functional.sha256
	@$(MAKE) --no-print-directory check-base
	@mkdir -p $(ECO_DIR)/logs
	@echo "stage eco_functional"
	@start=$$(date +%s); \
	BUILD_DIR=$(ECO_DIR) ECO_START_ODB=$(ECO_START).odb $(PNR) flow/eco_functional.tcl > $(ECO_DIR)/logs/eco_functional.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco_functional.log; exit 1; }; \
	echo "stage eco_functional: $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/logs/eco_functional.time
	@grep '^eco: ' $(ECO_DIR)/logs/eco_functional.log
endif

# The frozen flow's tail from extraction on, in the ECO's folder: the repair
# round, final database, stream and picture. The final report is the ECO's
# own, since the spare flip-flops have no clock and no scan enable.
ECO_TAIL = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/route.odb

ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_DIR)/final.odb: $(ECO_DIR)/route.odb FORCE
	@$(ECO_TAIL) $@

$(ECO_DIR)/final_report.sha256: $(ECO_DIR)/final.odb FORCE
	$(call stamp_inputs,$(ECO_DIR)/final.odb $(FLOW_COMMON) $(CORNER_FILES) flow/eco_final_report.tcl flow/reporting.tcl \
	  $(ROUTE_SETTINGS) flow/settings/scan.tcl flow/settings/eco.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(TOOL_VERSIONS))

$(ECO_DIR)/final_report.rpt: $(ECO_DIR)/final_report.sha256
	@mkdir -p $(ECO_DIR)/logs
	@echo "stage eco_final_report"
	@BUILD_DIR=$(ECO_DIR) $(PNR) flow/eco_final_report.tcl > $(ECO_DIR)/logs/final_report.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/final_report.log; exit 1; }
endif

# Reach of the placed islands from the registers of the units
$(ECO_DIR)/eco_spares_placed.rpt: $(ECO_DIR)/final.odb
	@$(SPARES) --report $@ --measure $(ECO_DIR)/final.def $(ECO_START).def

# The measure must fail at a reach that the islands were not laid out for
.PHONY: eco-spares-test
eco-spares-test: $(ECO_DIR)/final.odb
	@if $(SPARES) --reach 40 --spread 0 --report /dev/null --measure $(ECO_DIR)/final.def $(ECO_START).def \
	    > $(ECO_DIR)/eco_spares_test.log 2>&1; then \
	  echo "eco-spares-test: FAIL, the measure passed islands at a 40 um reach"; exit 1; \
	elif grep -q '^eco-spares: FAIL' $(ECO_DIR)/eco_spares_test.log; then \
	  echo "eco-spares-test: PASS, $$(grep 'registers beyond' $(ECO_DIR)/eco_spares_test.log)"; \
	else \
	  echo "eco-spares-test: FAIL, the measure ended without its verdict"; cat $(ECO_DIR)/eco_spares_test.log; exit 1; \
	fi

# Layout picture with the spare islands and the changed logic marked
ECO_PICTURE := $(ECO_DIR)/$(DESIGN)_eco_spares.png

$(ECO_PICTURE): $(ECO_DIR)/final.odb flow/eco_picture.py
	@echo "picture $@"
	@PICTURE_GDS=$(ECO_DIR)/final.gds PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_LEFS="$(STDCELL_LEF) $(SRAM_LEF)" \
	  PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/eco_picture.py \
	  > $(ECO_DIR)/logs/eco_picture.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_picture.log; exit 1; }
	@test -s $@

.PHONY: eco-logic eco-spares eco-route eco-final eco-picture
eco-picture: $(ECO_PICTURE)
eco-logic:  $(ECO_DIR)/eco_logic.tcl
eco-spares: $(ECO_DIR)/eco_spares.tcl
eco-route:  $(ECO_DIR)/route.odb

eco-final: $(ECO_DIR)/final_report.rpt $(ECO_DIR)/eco_spares_placed.rpt
	@$(ECO_TAIL) -o $(ECO_DIR)/final_report.rpt clock-slew gds routed-picture
	@$(MAKE) --no-print-directory $(ECO_PICTURE)

# ----------------------------------------------------------------------------
# Exceptions of the frozen table
# ----------------------------------------------------------------------------

# The start cells that the stage removed and the spare flip-flops, written
# into the ECO's sign-off configuration, and held to the stage's lists
ECO_FROZEN := signoff/mcdi_eco.frozen.toml
ECO_FROZEN_SCRIPT = python3 scripts/eco_frozen.py --removed $(ECO_DIR)/eco_removed_cells.txt --def $(ECO_DIR)/final.def

.PHONY: eco-frozen check-eco-frozen
eco-frozen: $(ECO_DIR)/final.odb
	$(ECO_FROZEN_SCRIPT) $(ECO_FROZEN)

check-eco-frozen: $(ECO_DIR)/final.odb
	@$(ECO_FROZEN_SCRIPT) --check $(ECO_FROZEN)

# ----------------------------------------------------------------------------
# Rebuild of release 1.1
# ----------------------------------------------------------------------------

# The final DEF and netlist that the frozen RTL and flow give must be those
# of release 1.1 as run R6 built them. The stream is left out, since it
# carries the time it was written.
BASE_CHECKSUMS  := eco/release_1.1.sha256
BASE_CHECK_DIR  ?= $(BUILD_DIR)

.PHONY: check-base
check-base: $(BASE_CHECK_DIR)/final.odb
	@cd $(BASE_CHECK_DIR) && sha256sum --check --strict $(abspath $(BASE_CHECKSUMS)) \
	  && echo "check-base: PASS, $(BASE_CHECK_DIR) holds release 1.1's final DEF and netlist" \
	  || { echo "check-base: FAIL, $(BASE_CHECK_DIR) differs from release 1.1"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views and whole DRC of release 1.2
# ----------------------------------------------------------------------------

# The hand-off rules of the block, on the ECO's final database, its own
# final report and extraction and the patched RTL, into build/eco/handoff
ECO_HANDOFF = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff RTL_FILES="$(ECO_RTL_FILES)" \
              -o $(ECO_DIR)/route.odb -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final_report.rpt

.PHONY: eco-handoff eco-handoff-test eco-drc-full
eco-handoff: eco-final
	@$(ECO_HANDOFF) handoff

eco-handoff-test: eco-final
	@$(ECO_HANDOFF) handoff-test

eco-drc-full: eco-final
	signoff run $(ECO_CONFIG) --only drc -D decks=full --out $(SIGNOFF_DIR)/eco-drc-full
