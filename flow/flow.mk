# ============================================================================
# flow.mk
# Stages from RTL to the routed block and its stream
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

DESIGN       := mcdi
LANES        ?= 2
FLOW_THREADS ?= 8

# Layouts of the one design: the block and its derivative turned to 1:1.4
# with the long side north to south. Each has its settings in flow/layouts/.
LAYOUTS      := mcdi mcdi_tall
LAYOUT       ?= mcdi
BUILD_DIR    ?= build/$(LAYOUT)

# The build folder is exported to the stages, so a make of one layout that
# calls make for another must pass the other's folder too
ifeq ($(origin BUILD_DIR),environment)
ifneq ($(BUILD_DIR),build/$(LAYOUT))
$(error BUILD_DIR $(BUILD_DIR) comes from the environment, not from layout $(LAYOUT): give BUILD_DIR with LAYOUT)
endif
endif
LAYOUT_SETTINGS := flow/layouts/$(LAYOUT).tcl

# Folders of the checks, unit counts, hand-off and sign-off runs of a layout
# other than the block take its name
LAYOUT_SUFFIX := $(if $(filter-out mcdi,$(LAYOUT)),/$(LAYOUT))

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
STDCELL_FAST_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB    := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
STDCELL_TYP_LIB  := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB     := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
KIT_FILES        := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(PLATFORM_DIR)/setRC.tcl
CORNER_FILES     := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB) $(STDCELL_TYP_LIB) $(SRAM_TYP_LIB)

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
# Eight is the kit's fanout limit, so no inferred gate needs a tree behind it.
CLOCK_GATING    ?= 1
CLOCK_GATE_CELL := sg13g2_slgcp_1
CLOCK_GATE_BITS ?= 8 8

# A run for the release comparison also writes the RTL as read, with the
# netlist's flip-flops in place, and fixes undefined values as it reads them
SYNTH_WORDS ?= 0

OPENROAD ?= openroad

export DESIGN LAYOUT BUILD_DIR FLOW_THREADS PLATFORM_DIR STAGE_HOOK REPAIR_OPTIONS
export TECH_LEF STDCELL_LEF SRAM_LEF STDCELL_SLOW_LIB SRAM_SLOW_LIB STDCELL_FAST_LIB SRAM_FAST_LIB
export STDCELL_TYP_LIB SRAM_TYP_LIB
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

# Runs one stage script of the placer with its log, with the environment
# settings of the second argument
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(2) $(PNR) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	echo "stage $(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/logs/$(1).time
endef

FLOW_COMMON := flow/common.tcl flow/checks.tcl flow/settings/common.tcl $(LAYOUT_SETTINGS) flow/settings/spares.tcl $(STAGE_HOOK) $(REPAIR_OPTIONS) $(KIT_FILES) $(SDC_FILES)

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
	$(call stamp_inputs,$(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_INPUTS) $(KIT_FILES),$(LANES) $(SYNTH_DONT_USE) $(CLOCK_GATING) $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS) $(SYNTH_WORDS) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.sha256
	@mkdir -p $(SYNTH_DIR) $(BUILD_DIR)/logs
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	@echo "stage synth"
	@start=$$(date +%s); \
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_SDC=$(SDC_FUNC) \
	RTL_FILES="$(RTL_FILES)" DESIGN_LANES=$(LANES) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATING=$(CLOCK_GATING) \
	SYNTH_CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_BITS="$(CLOCK_GATE_BITS)" SYNTH_WORDS=$(SYNTH_WORDS) \
	$(SYNTHESIZE) > $(BUILD_DIR)/logs/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }; \
	echo "stage synth: $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/logs/synth.time
	@cat $(SYNTH_DIR)/cell_count.rpt

# ----------------------------------------------------------------------------
# Floorplan, with SRAMs, pins, regions, scan swap and grid
# ----------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/gate_test_enable.tcl flow/gate_merge.tcl flow/scan_swap.tcl flow/pdn.tcl \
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
	$(call stamp_inputs,$(BUILD_DIR)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl $(PLACE_SETTINGS) flow/settings/spares.tcl,$(TOOL_VERSIONS))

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
# Spare islands and revision spare ties
# ----------------------------------------------------------------------------

# Units where later fixes are likeliest, and the reach from each of their
# registers to an island (Holbrook-MCDI Specification, section 12.4)
SPARE_UNITS     := u_reg_file u_scheduler u_tile_port u_line_prev_port u_line_cur_port u_line_next_port \
                   u_out_port u_ring_node u_vt_filter u_vector_assigner
SPARE_SKIP      := u_prev_bank u_next_bank
SPARE_REACH     := 150
SPARE_PITCH     := 50
SPARE_CLEARANCE := 10

# Width and height of the SRAM, um, from its abstract
SRAM_SIZE = $(shell sed -n 's/^ *SIZE \([0-9.]*\) BY \([0-9.]*\) ;.*/\1 \2/p' $(SRAM_LEF) | head -1)

SPARE_CENTRES = python3 flow/spare_centres.py --units "$(SPARE_UNITS)" --skip "$(SPARE_SKIP)" --reach $(SPARE_REACH) \
                --pitch $(SPARE_PITCH) --macro-size $(SRAM_SIZE) --clearance $(SPARE_CLEARANCE) --core-margin 3.84

$(BUILD_DIR)/spare_centres.sha256: $(BUILD_DIR)/scan.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/scan.def flow/spare_centres.py $(SRAM_LEF),$(SPARE_UNITS) $(SPARE_SKIP) $(SPARE_REACH) $(SPARE_PITCH) $(SPARE_CLEARANCE))

# The cover is chosen on the registers' places after global placement
$(BUILD_DIR)/spare_centres.tcl: $(BUILD_DIR)/spare_centres.sha256
	@echo "stage spare_centres"
	@$(SPARE_CENTRES) --tcl $@ --report $(BUILD_DIR)/spare_centres.rpt $(BUILD_DIR)/scan.def

SPARE_SETTINGS := flow/settings/spares.tcl

$(BUILD_DIR)/spares.sha256: $(BUILD_DIR)/scan.odb $(BUILD_DIR)/spare_centres.tcl FORCE
	$(call stamp_inputs,$(BUILD_DIR)/scan.odb $(BUILD_DIR)/spare_centres.tcl $(FLOW_COMMON) flow/spares.tcl $(PLACE_SETTINGS) $(SPARE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/spares.odb: $(BUILD_DIR)/spares.sha256
	$(call run_stage,spares)
	@head -1 $(BUILD_DIR)/spares.rpt

# The placed islands on the routed block, against the reach and an
# island's spread
$(BUILD_DIR)/spares_placed.rpt: $(BUILD_DIR)/final.odb
	@$(SPARE_CENTRES) --report $@ --measure $(BUILD_DIR)/final.def $(BUILD_DIR)/final.def

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

$(BUILD_DIR)/place.sha256: $(BUILD_DIR)/spares.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/spares.odb $(FLOW_COMMON) flow/place.tcl $(PLACE_SETTINGS) $(SPARE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.sha256
	$(call run_stage,place)

$(BUILD_DIR)/report.sha256: $(BUILD_DIR)/place.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/place.odb $(FLOW_COMMON) flow/report.tcl $(PLACE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/place_report.rpt: $(BUILD_DIR)/report.sha256
	$(call run_stage,report)

# ----------------------------------------------------------------------------
# Clock trees and repair at both corners
# ----------------------------------------------------------------------------

CTS_SETTINGS := $(PLACE_SETTINGS) flow/settings/cts.tcl flow/settings/floorplan.tcl

# Clock gates onto their registers, before the tree is built
$(BUILD_DIR)/gate_place.sha256: $(BUILD_DIR)/place.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/place.odb $(FLOW_COMMON) flow/gate_place.tcl $(CTS_SETTINGS) flow/settings/scan.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/gate_place.odb: $(BUILD_DIR)/gate_place.sha256
	$(call run_stage,gate_place)
	@head -2 $(BUILD_DIR)/gate_place.rpt

$(BUILD_DIR)/cts.sha256: $(BUILD_DIR)/gate_place.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/gate_place.odb $(FLOW_COMMON) $(CORNER_FILES) flow/cts.tcl $(CTS_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha256
	$(call run_stage,cts)
	@$(CHECK_TREE_MODE) $(BUILD_DIR)/logs/cts.log | tee $(BUILD_DIR)/tree_mode.rpt

$(BUILD_DIR)/clock_report.sha256: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/cts.odb $(FLOW_COMMON) $(CORNER_FILES) flow/clock_report.tcl flow/reporting.tcl $(CTS_SETTINGS) flow/settings/scan.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/cts_report.rpt: $(BUILD_DIR)/clock_report.sha256
	$(call run_stage,clock_report)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_SETTINGS := $(CTS_SETTINGS) flow/settings/route.tcl

$(BUILD_DIR)/global_route.sha256: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/cts.odb $(FLOW_COMMON) $(CORNER_FILES) flow/global_route.tcl $(ROUTE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.sha256
	$(call run_stage,global_route)

$(BUILD_DIR)/route.sha256: $(BUILD_DIR)/global_route.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/global_route.odb $(FLOW_COMMON) $(CORNER_FILES) flow/detail_route.tcl $(ROUTE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sha256
	$(call run_stage,detail_route)

# ----------------------------------------------------------------------------
# Timing repair round on the routed block
# ----------------------------------------------------------------------------

# Parasitics of the routed stage, extracted in a session of their own
$(BUILD_DIR)/route_spef.sha256: $(BUILD_DIR)/route.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/route.odb $(FLOW_COMMON) $(CORNER_FILES) flow/extract.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(TOOL_VERSIONS))

$(BUILD_DIR)/route.spef: $(BUILD_DIR)/route_spef.sha256
	$(call run_stage,extract,EXTRACT_STAGE=route)

# The round passes the routed database through unchanged when it finds
# nothing to repair
$(BUILD_DIR)/eco.sha256: $(BUILD_DIR)/route.spef FORCE
	$(call stamp_inputs,$(BUILD_DIR)/route.odb $(BUILD_DIR)/route.spef $(FLOW_COMMON) $(CORNER_FILES) flow/eco.tcl flow/eco_round.tcl $(ROUTE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sha256
	$(call run_stage,eco)

# Slacks after the round on an extraction of its own routing
$(BUILD_DIR)/eco_report.sha256: $(BUILD_DIR)/eco.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_changes.rpt $(FLOW_COMMON) $(CORNER_FILES) flow/eco_report.tcl $(CTS_SETTINGS) $(PLATFORM_DIR)/rcx_patterns.rules,$(TOOL_VERSIONS))

$(BUILD_DIR)/eco_report.rpt: $(BUILD_DIR)/eco_report.sha256
	$(call run_stage,eco_report)

# ----------------------------------------------------------------------------
# Final database, DEF, netlist and report
# ----------------------------------------------------------------------------

$(BUILD_DIR)/final.sha256: $(BUILD_DIR)/eco_report.rpt FORCE
	$(call stamp_inputs,$(BUILD_DIR)/eco.odb $(FLOW_COMMON) $(CORNER_FILES) flow/final.tcl $(ROUTE_SETTINGS),$(TOOL_VERSIONS))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.sha256
	$(call run_stage,final)

$(BUILD_DIR)/final_report.sha256: $(BUILD_DIR)/final.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/final.odb $(FLOW_COMMON) $(CORNER_FILES) flow/final_report.tcl flow/reporting.tcl $(ROUTE_SETTINGS) flow/settings/scan.tcl $(PLATFORM_DIR)/rcx_patterns.rules,$(TOOL_VERSIONS))

$(BUILD_DIR)/final_report.rpt: $(BUILD_DIR)/final_report.sha256
	$(call run_stage,final_report)

# Clock pin slew at the typical corner, on the report's extraction
$(BUILD_DIR)/clock_slew.sha256: $(BUILD_DIR)/final_report.rpt FORCE
	$(call stamp_inputs,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef $(FLOW_COMMON) $(CORNER_FILES) flow/clock_slew.tcl flow/reporting.tcl flow/settings/cts.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/clock_slew.rpt: $(BUILD_DIR)/clock_slew.sha256
	$(call run_stage,clock_slew)

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The kit's own cell and SRAM layouts replace the LEF abstracts
GDS_CELL_LAYOUTS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_NAME).gds
GDS_LAYER_MAP    := $(PLATFORM_DIR)/sg13g2.map
KLAYOUT_PYTHON   ?= $(or $(PYTHON_EXE),python3)

$(BUILD_DIR)/gds.sha256: $(BUILD_DIR)/final.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/final.def flow/gds.py $(GDS_CELL_LAYOUTS) $(GDS_LAYER_MAP) $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF),)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.sha256
	@echo "stage gds"
	@start=$$(date +%s); \
	GDS_DEF=$(BUILD_DIR)/final.def GDS_OUTPUT=$@ GDS_CELL_LAYOUTS="$(GDS_CELL_LAYOUTS)" GDS_LAYER_MAP=$(GDS_LAYER_MAP) \
	  $(KLAYOUT_PYTHON) flow/gds.py > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/gds.log; exit 1; }; \
	echo "stage gds: $$(( $$(date +%s) - start )) s" | tee $(BUILD_DIR)/logs/gds.time
	@tail -1 $(BUILD_DIR)/logs/gds.log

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

ROUTED_PICTURE := $(BUILD_DIR)/$(DESIGN)_routed.png

$(BUILD_DIR)/routed_picture.sha256: $(BUILD_DIR)/final.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/final.def flow/picture.tcl,$(PICTURE_WIDTH))

$(ROUTED_PICTURE): $(BUILD_DIR)/routed_picture.sha256
	@echo "picture $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/logs/routed_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/routed_picture.log; exit 1; }
	@test -s $@

# The routed clock tree alone, with the SRAMs
TREE_PICTURE := $(BUILD_DIR)/$(DESIGN)_tree.png

$(BUILD_DIR)/tree_picture.sha256: $(BUILD_DIR)/final.odb FORCE
	$(call stamp_inputs,$(BUILD_DIR)/final.def flow/tree_picture.tcl,$(PICTURE_WIDTH))

$(TREE_PICTURE): $(BUILD_DIR)/tree_picture.sha256
	@echo "picture $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_splash -exit flow/tree_picture.tcl > $(BUILD_DIR)/logs/tree_picture.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/tree_picture.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/place.odb $(BUILD_DIR)/floorplan.odb
	@CHECK_FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def CHECK_PLACED_DEF=$(BUILD_DIR)/place.def CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) \
	  CHECK_REPORT=$(BUILD_DIR)/check_floorplan.rpt $(CHECK_FLOORPLAN) > $(BUILD_DIR)/logs/check_floorplan.log 2>&1 \
	  || { cat $(BUILD_DIR)/logs/check_floorplan.log; exit 1; }
	@cat $(BUILD_DIR)/check_floorplan.rpt

# Each bad input must be caught, with the fault that it holds. The cases of
# the folder apply to every layout, those of its subfolder named after the
# layout to that layout alone, and every layout has cases of its own.
FLOORPLAN_CASE_DIR     := tests/cases/check_floorplan
FLOORPLAN_LAYOUT_CASES := $(sort $(wildcard $(FLOORPLAN_CASE_DIR)/$(LAYOUT)/*.tcl))
FLOORPLAN_CASES        := $(sort $(wildcard $(FLOORPLAN_CASE_DIR)/*.tcl)) $(FLOORPLAN_LAYOUT_CASES)

check-floorplan-test: $(BUILD_DIR)/place.odb $(BUILD_DIR)/floorplan.odb
	@test -n "$(FLOORPLAN_LAYOUT_CASES)" || { echo "FAIL no floorplan check cases for layout $(LAYOUT) in $(FLOORPLAN_CASE_DIR)/$(LAYOUT)"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if [ -z "$$expected" ]; then \
	    echo "FAIL $$case: no Expected line"; exit 1; \
	  elif CHECK_FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def CHECK_PLACED_DEF=$(BUILD_DIR)/place.def CHECK_SYNTH_NETLIST=$(SYNTH_NETLIST) \
	     CHECK_CASE=$$case CHECK_REPORT=/dev/null $(CHECK_FLOORPLAN) > $(BUILD_DIR)/logs/check_case.log 2>&1; then \
	    echo "FAIL $$case: the check passed a bad input"; exit 1; \
	  elif grep -q "$$expected" $(BUILD_DIR)/logs/check_case.log; then \
	    echo "ok   $$case: $$(grep -m1 "$$expected" $(BUILD_DIR)/logs/check_case.log)"; \
	  else \
	    echo "FAIL $$case: the check failed without naming '$$expected'"; cat $(BUILD_DIR)/logs/check_case.log; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Path groups by stage
# ----------------------------------------------------------------------------

# Worst slack and failing endpoints of each group at placement, the tree and
# global route, for a run record:
#   make path-groups PATHS_RUN=B1
PATHS_STAGES ?= place cts global_route
PATHS_RUN    ?= B1
PATHS_DIR     = $(BUILD_DIR)/paths

path-groups: $(foreach stage,$(PATHS_STAGES),$(BUILD_DIR)/$(stage).odb)
	@mkdir -p $(PATHS_DIR) $(BUILD_DIR)/logs
	@for stage in $(PATHS_STAGES); do \
	  PATHS_STAGE=$$stage PATHS_OUTPUT=$(PATHS_DIR)/$$stage.tsv $(PNR) flow/path_groups.tcl \
	    > $(BUILD_DIR)/logs/path_groups_$$stage.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/path_groups_$$stage.log; exit 1; }; \
	  tail -1 $(BUILD_DIR)/logs/path_groups_$$stage.log; \
	done
	python3 scripts/path_groups.py $(PATHS_RUN) runs/$(shell echo $(PATHS_RUN) | tr A-Z a-z)_groups.rst \
	  $(foreach stage,$(PATHS_STAGES),$(stage)=$(PATHS_DIR)/$(stage).tsv)

# ----------------------------------------------------------------------------
# Outline of a netlist
# ----------------------------------------------------------------------------

# Die and core that 53% utilization at 1.4:1 gives a synthesized netlist,
# to be entered in the floorplan settings at an RTL freeze
OUTLINE_NETLIST ?= $(SYNTH_NETLIST)

outline: $(OUTLINE_NETLIST)
	@mkdir -p $(BUILD_DIR)/logs
	@OUTLINE_NETLIST=$(OUTLINE_NETLIST) $(OPENROAD) -no_splash -exit scripts/outline.tcl > $(BUILD_DIR)/logs/outline.log 2>&1 \
	  || { cat $(BUILD_DIR)/logs/outline.log; exit 1; }
	@sed -n '/^netlist /,$$p' $(BUILD_DIR)/logs/outline.log

# ----------------------------------------------------------------------------
# Equivalence of the stitched netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv

# With clock gating the hints of the synthesis run replace its stages
EQUIV_HINT_DIR = $(if $(filter-out 0,$(CLOCK_GATING)),hints,stages)

equiv: $(BUILD_DIR)/scan.odb
	@EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(realpath $(BUILD_DIR))/scan.v EQUIV_HINTS=$(realpath $(SYNTH_DIR))/$(EQUIV_HINT_DIR) \
	  DESIGN_TOP=$(DESIGN) DESIGN_LANES=$(LANES) RTL_FILES="$(abspath $(RTL_FILES))" \
	  EQUIV_THREADS=$(FLOW_THREADS) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) $(CHECK_EQUIVALENCE)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan global_place scan mode-checks spares spares-placed place report picture gate-place cts clock-report \
        global-route route final final-report clock-slew gds routed-picture tree-picture eco flow \
        ci-flow equiv check-floorplan check-floorplan-test outline path-groups clean-flow

synth:          $(SYNTH_NETLIST)
floorplan:      $(BUILD_DIR)/floorplan.odb
global_place:   $(BUILD_DIR)/global_place.odb
scan:           $(BUILD_DIR)/scan.odb
mode-checks:    $(MODE_CHECKS)
spares:         $(BUILD_DIR)/spares.odb
spares-placed:  $(BUILD_DIR)/spares_placed.rpt
place:          $(BUILD_DIR)/place.odb
report:         $(BUILD_DIR)/place_report.rpt
picture:        $(PICTURE)
gate-place:     $(BUILD_DIR)/gate_place.odb
cts:            $(BUILD_DIR)/cts.odb
clock-report:   $(BUILD_DIR)/cts_report.rpt
global-route:   $(BUILD_DIR)/global_route.odb
route:          $(BUILD_DIR)/route.odb
final:          $(BUILD_DIR)/final.odb
final-report:   $(BUILD_DIR)/final_report.rpt
clock-slew:     $(BUILD_DIR)/clock_slew.rpt
gds:            $(BUILD_DIR)/final.gds
routed-picture: $(ROUTED_PICTURE)
tree-picture:   $(TREE_PICTURE)
eco:            $(BUILD_DIR)/eco_report.rpt

flow: report picture clock-report final-report clock-slew gds routed-picture tree-picture spares-placed

ci-flow: scan mode-checks

clean-flow:
	rm -rf $(BUILD_DIR)
