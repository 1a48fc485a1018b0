# ============================================================================
# flow.mk
# Stages from RTL to the placed design
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

DESIGN       := mcdi
LANES        ?= 2
FLOW_THREADS ?= 8
BUILD_DIR    ?= build/$(DESIGN)

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
KIT_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAME    := RM_IHPSG13_1P_512x64_c2_bm_bist

# The platform's abstracts are the ones sign-off reads the layout with, so
# the flow uses them too (the kit's own tech LEF names its via rules otherwise)
TECH_LEF         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF         := $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
STDCELL_SLOW_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB    := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
KIT_FILES        := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(PLATFORM_DIR)/setRC.tcl

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FUNC  := constraints/mcdi_func.sdc
SDC_SHIFT := constraints/mcdi_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Scan flip-flops come later, latches and the plain clock gate never
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold \
                  sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp \
                  sg13g2_fill_* sg13g2_decap_*

# Register enables of at least the first count of bits become clock gates on
# the gate with a test enable, with at most the second count behind a gate.
CLOCK_GATING    ?= 0
CLOCK_GATE_CELL := sg13g2_slgcp_1
CLOCK_GATE_BITS ?= 8 64

OPENROAD ?= openroad

export DESIGN BUILD_DIR FLOW_THREADS PLATFORM_DIR STAGE_HOOK
export TECH_LEF STDCELL_LEF SRAM_LEF STDCELL_SLOW_LIB SRAM_SLOW_LIB
export SDC_FUNC SDC_SHIFT

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again only when the sha256 of its inputs' contents, and of
# its settings in words, differs from the one in its stamp.
define stamp_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs one stage script of the placer with its log
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	echo "stage $(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/logs/$(1).time
endef

FLOW_COMMON := flow/common.tcl flow/checks.tcl flow/settings/common.tcl $(STAGE_HOOK) $(KIT_FILES) $(SDC_FILES)

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

export SYNTH_NETLIST

$(BUILD_DIR)/synth.sha256: FORCE
	$(call stamp_inputs,$(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_SCRIPT) $(KIT_FILES),$(LANES) $(SYNTH_DONT_USE) $(CLOCK_GATING) $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.sha256
	@mkdir -p $(SYNTH_DIR) $(BUILD_DIR)/logs
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@echo "stage synth"
	@start=$$(date +%s); \
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_SDC=$(SDC_FUNC) \
	RTL_FILES="$(RTL_FILES)" DESIGN_LANES=$(LANES) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATING=$(CLOCK_GATING) \
	SYNTH_CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_BITS="$(CLOCK_GATE_BITS)" \
	$(SYNTHESIZE) > $(BUILD_DIR)/logs/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }; \
	echo "stage synth: $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/logs/synth.time
	@cat $(SYNTH_DIR)/cell_count.rpt

# ----------------------------------------------------------------------------
# Floorplan, with SRAMs, pins, regions, scan swap and grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
                    flow/settings/floorplan.tcl flow/settings/scan.tcl

$(BUILD_DIR)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp_inputs,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sha256
	$(call run_stage,floorplan)

# ----------------------------------------------------------------------------
# Global placement and scan stitching
# ----------------------------------------------------------------------------

PLACE_SETTINGS := flow/settings/place.tcl

$(BUILD_DIR)/global_place.sha256: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl $(PLACE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.sha256
	$(call run_stage,global_place)

$(BUILD_DIR)/scan.sha256: $(BUILD_DIR)/global_place.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/global_place.odb $(FLOW_COMMON) flow/scan_stitch.tcl flow/settings/scan.tcl $(PLACE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.sha256
	$(call run_stage,scan_stitch)

# Constraint check of the stitched netlist in each mode
MODE_CHECKS := $(BUILD_DIR)/check_func.done $(BUILD_DIR)/check_shift.done

# Their stamps are kept between runs
.SECONDARY: $(MODE_CHECKS:.done=.sha256)

$(BUILD_DIR)/check_%.sha256: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/scan.odb $(FLOW_COMMON) flow/check_mode.tcl,$* $(TOOL_VERSIONS))

$(BUILD_DIR)/check_%.done: $(BUILD_DIR)/check_%.sha256
	@mkdir -p $(BUILD_DIR)/logs
	@echo "stage check_mode $*"
	@MODE_SDC=constraints/mcdi_$*.sdc $(PNR) flow/check_mode.tcl > $(BUILD_DIR)/logs/check_$*.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/check_$*.log; exit 1; }
	@tail -2 $(BUILD_DIR)/logs/check_$*.log | tee $@

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

$(BUILD_DIR)/place.sha256: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/scan.odb $(FLOW_COMMON) flow/place.tcl $(PLACE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sha256
	$(call run_stage,place)

$(BUILD_DIR)/report.sha256: $(BUILD_DIR)/place.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/place.odb $(FLOW_COMMON) flow/report.tcl $(PLACE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/place_report.rpt: $(BUILD_DIR)/report.sha256
	$(call run_stage,report)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

PICTURE       := $(BUILD_DIR)/$(DESIGN)_placed.png
# Narrower, and the viewer leaves out cells under a pixel
PICTURE_WIDTH := 720

$(BUILD_DIR)/picture.sha256: $(BUILD_DIR)/place.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/place.def flow/picture.tcl,$(PICTURE_WIDTH))

$(PICTURE): $(BUILD_DIR)/picture.sha256
	@echo "picture $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/place.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/picture.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/place.odb $(BUILD_DIR)/floorplan.odb
	@CHECK_FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def CHECK_PLACED_DEF=$(BUILD_DIR)/place.def \
	  CHECK_REPORT=$(BUILD_DIR)/check_floorplan.rpt $(CHECK_FLOORPLAN) > $(BUILD_DIR)/logs/check_floorplan.log 2>&1 \
	  || { cat $(BUILD_DIR)/logs/check_floorplan.log; exit 1; }
	@cat $(BUILD_DIR)/check_floorplan.rpt

# Each bad input must be caught, with the fault that it holds
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/check_floorplan/*.tcl))

check-floorplan-test: $(BUILD_DIR)/place.odb $(BUILD_DIR)/floorplan.odb
	@for case in $(FLOORPLAN_CASES); do \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if CHECK_FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def CHECK_PLACED_DEF=$(BUILD_DIR)/place.def \
	     CHECK_CASE=$$case CHECK_REPORT=/dev/null $(CHECK_FLOORPLAN) > $(BUILD_DIR)/logs/check_case.log 2>&1; then \
	    echo "FAIL $$case: the check passed a bad input"; exit 1; \
	  elif grep -q "$$expected" $(BUILD_DIR)/logs/check_case.log; then \
	    echo "ok   $$case: $$(grep -m1 "$$expected" $(BUILD_DIR)/logs/check_case.log)"; \
	  else \
	    echo "FAIL $$case: the check failed without naming '$$expected'"; cat $(BUILD_DIR)/logs/check_case.log; exit 1; \
	  fi; \
	done
	@test -n "$(FLOORPLAN_CASES)" || { echo "FAIL no floorplan check cases"; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv

equiv: $(BUILD_DIR)/scan.odb
	@EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(realpath $(BUILD_DIR))/scan.v EQUIV_STAGES=$(realpath $(SYNTH_DIR))/stages \
	  DESIGN_TOP=$(DESIGN) DESIGN_LANES=$(LANES) RTL_FILES="$(abspath $(RTL_FILES))" \
	  EQUIV_THREADS=$(FLOW_THREADS) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) $(CHECK_EQUIVALENCE)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan global_place scan mode-checks place report picture flow \
        ci-flow equiv check-floorplan check-floorplan-test clean-flow

synth:        $(SYNTH_NETLIST)
floorplan:    $(BUILD_DIR)/floorplan.odb
global_place: $(BUILD_DIR)/global_place.odb
scan:         $(BUILD_DIR)/scan.odb
mode-checks:  $(MODE_CHECKS)
place:        $(BUILD_DIR)/place.odb
report:       $(BUILD_DIR)/place_report.rpt
picture:      $(PICTURE)

flow: report picture

ci-flow: scan mode-checks

clean-flow:
	rm -rf $(BUILD_DIR)
