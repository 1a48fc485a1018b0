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
	@$(MAKE) --no-print-directory $(METAL_PICTURE)

include scripts/metal_checks.mk

# ----------------------------------------------------------------------------
# Paths of the edit, before and after
# ----------------------------------------------------------------------------

# The nets that the stage routed, in both modes, on each release's own
# extraction. Every net of the edit but the ties must be on a timed setup
# path in release 1.2.1; in release 1.2 the spare's nets are tied. A path
# into the register crossing has a maximum delay and no hold check.
.PHONY: metal-paths
metal-paths: $(METAL_DIR)/final_report.rpt $(ECO_DIR)/final_report.rpt
	@rm -f $(METAL_DIR)/paths.rpt
	@for release in 1.2:$(ECO_DIR) 1.2.1:$(METAL_DIR); do for mode in func shift; do \
	  tag=$${release%%:*}_$$mode; \
	  BUILD_DIR=$${release#*:} METAL_PATHS_RELEASE=$${release%%:*} METAL_PATHS_MODE=$$mode \
	    METAL_PATHS_NETS=$(METAL_DIR)/eco_metal.rpt METAL_PATHS_REPORT=$(METAL_DIR)/paths_$$tag.rpt \
	    $(PNR) scripts/metal_paths.tcl > $(METAL_DIR)/logs/metal_paths_$$tag.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/logs/metal_paths_$$tag.log; exit 1; }; \
	  cat $(METAL_DIR)/paths_$$tag.rpt | tee -a $(METAL_DIR)/paths.rpt; \
	done; done
	@! awk '$$3 == "untimed" { found = 1 } END { exit !found }' $(METAL_DIR)/paths_1.2.1_func.rpt \
	  || { echo "metal-paths: FAIL, a net of the edit has no timed setup path in 1.2.1"; exit 1; }

# ----------------------------------------------------------------------------
# Cells of the function
# ----------------------------------------------------------------------------

# The count of release 1.2 on the 1.2.1 netlist, with the spare cells that
# the edit took counted in and the cell that it freed counted apart
METAL_UNIT_DIR := $(METAL_DIR)/units

.PHONY: metal-cell-count
metal-cell-count: $(METAL_DIR)/final_report.rpt
	@$(MAKE) --no-print-directory cell-count UNIT_DIR=$(METAL_UNIT_DIR) UNIT_NETLIST=$(METAL_DIR)/final.v \
	  RTL_FILES="$(METAL_RTL_FILES)" UNIT_CELLS_OPTIONS="--spares-moved $(METAL_DIR)/metal_spares.txt"
	@awk '$$1 == "apart" && $$2 == "spares" { print "spares apart: " $$3 " cells, " $$4 " um2" } \
	      $$1 == "block" && $$2 == "spare" { print "spare cells in use: " $$6 }' $(METAL_UNIT_DIR)/final_cells.rpt
	@sed 's/^/spare move: /' $(METAL_DIR)/metal_spares.txt

# ----------------------------------------------------------------------------
# Patches of release 1.2.1
# ----------------------------------------------------------------------------

METAL_CHECK_DIR      := $(METAL_DIR)/patch_check
METAL_PATCH_FILES    := $(sort $(wildcard eco/metal/*.patch))
METAL_PATCH_CASES    := $(sort $(wildcard tests/cases/metal_patches/*.patch))
METAL_PATCH_TEST_DIR := $(METAL_DIR)/patch_test

# The patches go onto fresh copies after release 1.2's, by the rule of
# metal-source. Each must leave at least one file other than release 1.2's
# copy does, which an empty patch, applied without a word, does not.
.PHONY: metal-patch-check metal-patch-test
metal-patch-check:
	$(call apply_patches,$(METAL_CHECK_DIR)/release_1.2)
	$(call apply_metal_patches,$(METAL_CHECK_DIR)/release_1.2.1,$(METAL_PATCHES))
	@status=0; \
	for patch_file in $(METAL_PATCHES) $(filter-out $(METAL_PATCHES),$(METAL_PATCH_FILES)); do \
	  case " $(METAL_PATCHES) " in \
	    *" $$patch_file "*) ;; \
	    *) echo "FAIL $$patch_file: metal-source does not apply it"; status=1; continue;; \
	  esac; \
	  changed=""; \
	  for path in $$($(call patch_paths,$$patch_file)); do \
	    cmp -s $(METAL_CHECK_DIR)/release_1.2/$$path $(METAL_CHECK_DIR)/release_1.2.1/$$path 2>/dev/null \
	      || changed="$$changed $$path"; \
	  done; \
	  if [ -n "$$changed" ]; then \
	    echo "ok   $$patch_file: applies at fuzz 0 after release 1.2's, changes$$changed"; \
	  else \
	    echo "FAIL $$patch_file: changes no file"; status=1; \
	  fi; \
	done; \
	exit $$status

# The first line of each bad patch names its fault and, after "Expected: ",
# the message by which the check refuses it, as for release 1.2's patches.
# Each stands in for the RTL patch.
metal-patch-test:
	@test -n "$(METAL_PATCH_CASES)" || { echo "FAIL no bad patches in tests/cases/metal_patches"; exit 1; }
	@rm -rf $(METAL_PATCH_TEST_DIR) && mkdir -p $(METAL_PATCH_TEST_DIR)
	@failed=0; \
	for case in $(METAL_PATCH_CASES); do \
	  name=$$(basename $$case .patch); \
	  patch_file=$(METAL_PATCH_TEST_DIR)/$$name.patch; \
	  log=$(METAL_PATCH_TEST_DIR)/$$name.log; \
	  expected=$$(sed -n '1s/.*Expected: //p' $$case); \
	  if [ -z "$$expected" ]; then \
	    echo "FAIL $$case: its first line names no expected message"; failed=$$((failed + 1)); continue; \
	  fi; \
	  tail -n +2 $$case > $$patch_file; \
	  if setsid -w $(MAKE) --no-print-directory metal-patch-check METAL_PATCHES="$$patch_file eco/metal/tb.patch" \
	       METAL_PATCH_FILES= METAL_CHECK_DIR=$(METAL_PATCH_TEST_DIR)/$$name < /dev/null > $$log 2>&1; then \
	    echo "FAIL $$case: the check passed it"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$expected" $$log; then \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expected" $$log)"; \
	  else \
	    echo "FAIL $$case: refused without '$$expected', see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	total=$(words $(METAL_PATCH_CASES)); \
	echo "metal-patch-test: $$((total - failed)) of $$total bad patches refused as expected"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Project checks, hand-off views and whole DRC of release 1.2.1
# ----------------------------------------------------------------------------

# The project's own checks on the 1.2.1 database, netlist and patched RTL,
# with every scan chain held to its length in release 1.1's stitching report
METAL_CHECK_SETTINGS = BUILD_DIR=$(METAL_DIR) CHECKS_DIR=$(METAL_DIR)/checks RTL_FILES="$(METAL_RTL_FILES)" \
                       CHECK_CHAINS=$(BUILD_DIR)/scan_chains.rpt

.PHONY: metal-checks
metal-checks: $(METAL_SOURCE)/applied $(METAL_DIR)/final_report.rpt
	@$(MAKE) --no-print-directory tracker-loop clock-check four-state xbus-latency scan-shift $(METAL_CHECK_SETTINGS)
	@$(MAKE) --no-print-directory metal-cell-count metal-paths metal-edit-test metal-masks

METAL_HANDOFF = $(MAKE) --no-print-directory BUILD_DIR=$(METAL_DIR) HANDOFF_DIR=$(METAL_DIR)/handoff \
                RTL_FILES="$(METAL_RTL_FILES)" -o $(METAL_DIR)/eco.odb -o $(METAL_DIR)/eco_report.rpt \
                -o $(METAL_DIR)/final.odb -o $(METAL_DIR)/final_report.rpt

.PHONY: metal-handoff metal-handoff-test metal-drc-full
metal-handoff: metal-final
	@$(METAL_HANDOFF) handoff

metal-handoff-test: metal-final
	@$(METAL_HANDOFF) handoff-test

metal-drc-full: metal-final metal-synth
	signoff run $(METAL_CONFIG) --only drc -D decks=full --out $(SIGNOFF_DIR)/metal-drc-full

# ----------------------------------------------------------------------------
# Test of the stage's own checks
# ----------------------------------------------------------------------------

# Each case replaces part of the edit and must stop the stage with the
# message that its second line names
METAL_EDIT_CASES := $(sort $(wildcard tests/cases/metal_edit/*.tcl))

.PHONY: metal-edit-test
metal-edit-test: $(METAL_START).odb
	@test -n "$(METAL_EDIT_CASES)" || { echo "FAIL no cases in tests/cases/metal_edit"; exit 1; }
	@failed=0; \
	for case in $(METAL_EDIT_CASES); do \
	  name=$$(basename $$case .tcl); \
	  folder=$(METAL_DIR)/edit_test/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if [ -z "$$expected" ]; then echo "FAIL $$case: names no expected message"; failed=$$((failed + 1)); continue; fi; \
	  if BUILD_DIR=$$folder METAL_START_ODB=$(METAL_START).odb METAL_CASE=$$case $(PNR) flow/eco_metal.tcl \
	       > $$folder/eco_metal.log 2>&1; then \
	    echo "FAIL $$case: the stage passed a bad edit"; failed=$$((failed + 1)); \
	  elif grep -qF -- "$$expected" $$folder/eco_metal.log; then \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expected" $$folder/eco_metal.log)"; \
	  else \
	    echo "FAIL $$case: stopped without '$$expected', see $$folder/eco_metal.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "metal-edit-test: $$(( $(words $(METAL_EDIT_CASES)) - failed )) of $(words $(METAL_EDIT_CASES)) bad edits stopped as expected"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Picture of the edited area
# ----------------------------------------------------------------------------

# The cells that the edit names, with the shapes that it adds and removes
METAL_PICTURE := $(METAL_DIR)/$(DESIGN)_metal_edit.png
METAL_PICTURE_CELLS = $(shell sed -n 's/^edit: \([^ /]*\)\/.*/\1/p' $(METAL_DIR)/eco_metal.rpt | sort -u)

$(METAL_PICTURE): $(METAL_DIR)/final.odb flow/metal_picture.py
	@echo "picture $@"
	@PICTURE_START_GDS=$(ECO_DIR)/final.gds PICTURE_GDS=$(METAL_DIR)/final.gds PICTURE_DEF=$(METAL_DIR)/final.def \
	  PICTURE_LEFS="$(STDCELL_LEF) $(SRAM_LEF)" PICTURE_CELLS='$(METAL_PICTURE_CELLS)' PICTURE_PNG=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/metal_picture.py \
	  > $(METAL_DIR)/logs/metal_picture.log 2>&1 || { tail -20 $(METAL_DIR)/logs/metal_picture.log; exit 1; }
	@tail -1 $(METAL_DIR)/logs/metal_picture.log

.PHONY: metal-picture
metal-picture: $(METAL_PICTURE)

# ----------------------------------------------------------------------------
# Masks of the edit
# ----------------------------------------------------------------------------

# Every layer of the two streams compared over the whole die. Only Via1,
# Metal2, Via2 and Metal3 (stream layers 19, 10, 29 and 30) may differ
# (Holbrook-MCDI Specification, section 13.4).
METAL_MASK_LAYERS := 19/0 10/0 29/0 30/0
METAL_MASKS = MASKS_ALLOWED="$(METAL_MASK_LAYERS)" MASKS_THREADS=4 $(KLAYOUT_PYTHON) flow/metal_masks.py

.PHONY: metal-masks metal-masks-test
metal-masks: metal-final
	@MASKS_START_GDS=$(ECO_DIR)/final.gds MASKS_GDS=$(METAL_DIR)/final.gds MASKS_REPORT=$(METAL_DIR)/masks.rpt \
	  $(METAL_MASKS) 2>&1 | tee $(METAL_DIR)/logs/metal_masks.log; test $${PIPESTATUS[0]} -eq 0

# Release 1.2 against release 1.1 adds cells, so the base layers differ and
# the comparison must fail
metal-masks-test: eco-final
	@if MASKS_START_GDS=$(BUILD_DIR)/final.gds MASKS_GDS=$(ECO_DIR)/final.gds MASKS_REPORT=$(METAL_DIR)/masks_test.rpt \
	     $(METAL_MASKS) > $(METAL_DIR)/logs/metal_masks_test.log 2>&1; then \
	  echo "metal-masks-test: FAIL, releases 1.1 and 1.2 passed as a metal-only change"; exit 1; \
	elif grep -q "^metal-masks: FAIL, layers beyond" $(METAL_DIR)/logs/metal_masks_test.log; then \
	  echo "metal-masks-test: PASS, $$(grep '^metal-masks: FAIL' $(METAL_DIR)/logs/metal_masks_test.log)"; \
	else \
	  echo "metal-masks-test: FAIL, the comparison ended without its verdict"; cat $(METAL_DIR)/logs/metal_masks_test.log; exit 1; \
	fi
