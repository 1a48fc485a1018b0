# ============================================================================
# checks.mk
# The project's own checks beside sign-off
# ============================================================================

# Included after tools/tools.mk and flow/flow.mk, whose kit paths, RTL list,
# build folder and OpenROAD command it uses

include tools/simulator.mk

CHECKS_DIR    := build/checks$(LAYOUT_SUFFIX)
CHECK_THREADS := 4

# Kit simulation models; the primitives come ahead of the cells
CELL_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_DIR)/sg13g2_sram/verilog/$(SRAM_NAME).v \
               $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

export CHECKS_DIR CHECK_THREADS CELL_MODELS
export SIMULATE_RTL SIMULATE_NETLIST OPENROAD RTL_FILES

# Inputs that a run may replace, to see a check fail on a bad one
TRACKER_PERIOD ?=
CHECK_RTL      ?=
CHECK_NETLIST  ?=
CHECK_CHAINS   ?=

# Seconds that a simulation may take
CHECK_TIMEOUT ?= 300

# Runs one OpenROAD script into its log and shows the part from the layout
# line on, which is the script's own report
define run_timing_check
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	TRACKER_PERIOD=$(TRACKER_PERIOD) timeout 600 $(OPENROAD) -no_splash -exit scripts/$(1).tcl \
	  > $(CHECKS_DIR)/$(1).log 2>&1 || status=$$?; \
	sed -n '/^layout:/,$$p' $(CHECKS_DIR)/$(1).log | tee $(CHECKS_DIR)/$(1).rpt; \
	if [ $$status -ne 0 ]; then \
	  grep -E '^(\[ERROR|Error)' $(CHECKS_DIR)/$(1).log | tail -5; \
	  echo "$(subst _,-,$(1)): FAIL, OpenROAD ended with status $$status, see $(CHECKS_DIR)/$(1).log"; exit 1; \
	fi
endef

SIMULATION_OPTIONS = --timeout $(CHECK_TIMEOUT) $(if $(CHECK_RTL),--rtl "$(CHECK_RTL)") \
                     $(if $(CHECK_NETLIST),--netlist $(CHECK_NETLIST)) $(if $(CHECK_CHAINS),--chains $(CHECK_CHAINS))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: tracker-loop clock-check four-state four-state-netlist xbus-latency scan-shift checks

tracker-loop:
	$(call run_timing_check,tracker_loop)

clock-check:
	$(call run_timing_check,clock_check)

# Reset clear of the port registers to the pins, on the final layout with
# the slow corner's parasitics, which are the nominal extraction's scaled as
# for sign-off's max RC
RESET_CLEAR_SPEF   := $(CHECKS_DIR)/final_slow.spef
RESET_CLEAR_PERIOD ?=
RESET_CLEAR_ARCS   ?=

export RESET_CLEAR_SPEF RESET_CLEAR_PERIOD RESET_CLEAR_ARCS

.PHONY: reset-clear reset-clear-test
reset-clear:
	@mkdir -p $(CHECKS_DIR)
	@python3 flow/handoff/spef_corner.py $(BUILD_DIR)/final.spef $(RESET_CLEAR_SPEF) $(HANDOFF_CAP_SCALE_slow)
	$(call run_timing_check,reset_clear)

# The check must fail with the clear arcs left untimed, where no path
# reaches a pin, and on a clock too fast for the port budgets
reset-clear-test:
	@mkdir -p $(CHECKS_DIR)
	@for case in "RESET_CLEAR_ARCS=off|no timed path" "RESET_CLEAR_PERIOD=4.0|miss their budget"; do \
	  setting=$${case%%|*}; expected=$${case#*|}; \
	  status=0; $(MAKE) --no-print-directory reset-clear $$setting CHECKS_DIR=$(CHECKS_DIR)/reset_clear_test \
	    > $(CHECKS_DIR)/reset_clear_test.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$expected" $(CHECKS_DIR)/reset_clear_test.log; then \
	    echo "ok   $$setting: $$(grep '^reset-clear: FAIL' $(CHECKS_DIR)/reset_clear_test.log)"; \
	  else \
	    echo "FAIL $$setting: the check did not fail with '$$expected'"; cat $(CHECKS_DIR)/reset_clear_test.log; exit 1; \
	  fi; \
	done

four-state:
	@python3 scripts/simulate.py four-state $(SIMULATION_OPTIONS)

# The same simulation on the final netlist, where an unknown clock gate
# enable gives an unknown clock instead of a held register
four-state-netlist:
	@python3 scripts/simulate.py four-state-netlist $(SIMULATION_OPTIONS)

xbus-latency:
	@python3 scripts/simulate.py xbus-latency $(SIMULATION_OPTIONS)

scan-shift:
	@python3 scripts/simulate.py scan-shift $(SIMULATION_OPTIONS)

# check-pins (flow/handoff.mk) holds the outline and every pin of the final
# DEF and abstract to the layout's reference, and check-floorplan the placed
# layout to its floorplan targets; their tests run on their own like the
# other tests of a check
checks: tracker-loop clock-check reset-clear four-state four-state-netlist xbus-latency scan-shift cell-count check-pins \
        check-floorplan check-layout

# Final DEF, netlist and stream against the layout's release, recorded from
# its release run. The stream is written without write times, so every file
# is compared by its sha256, and a stream that holds write times fails.
LAYOUT_BUILD     ?= $(BUILD_DIR)
LAYOUT_REFERENCE_mcdi      := tests/cases/layout/release_1.6.2.sha256
LAYOUT_REFERENCE_mcdi_tall := tests/cases/layout/mcdi_tall_release_1.6.2.sha256
LAYOUT_REFERENCE ?= $(LAYOUT_REFERENCE_$(LAYOUT))
LAYOUT_RELEASE   ?= $(shell sed -n 's/^# Release \([0-9.]*\).*/\1/p' $(LAYOUT_REFERENCE) | head -1)

.PHONY: check-layout check-layout-test
check-layout:
	@for file in final.def final.v final.gds; do \
	  test -f $(LAYOUT_BUILD)/$$file || { echo "check-layout: FAIL, no $(LAYOUT_BUILD)/$$file"; exit 1; }; \
	done
	@test -n "$(LAYOUT_RELEASE)" || { echo "check-layout: FAIL, $(LAYOUT_REFERENCE) names no release"; exit 1; }
	@line=$$(python3 scripts/gds_digest.py $(LAYOUT_BUILD)/final.gds) || { echo "check-layout: $$line"; exit 1; }; \
	if [ "$$(echo "$$line" | awk '{ print $$1 }')" != "$$(echo "$$line" | awk '{ print $$2 }')" ]; then \
	  echo "check-layout: FAIL, $(LAYOUT_BUILD)/final.gds holds write times"; exit 1; \
	fi
	@failed=0; \
	for file in final.def final.v final.gds; do \
	  expected=$$(awk -v name=$$file '$$2 == name { print $$1 }' $(LAYOUT_REFERENCE)); \
	  test -n "$$expected" || { echo "check-layout: FAIL, $(LAYOUT_REFERENCE) has no $$file"; exit 1; }; \
	  measured=$$(sha256sum $(LAYOUT_BUILD)/$$file | cut -d' ' -f1); \
	  echo "  $$file  $$measured"; \
	  if [ "$$measured" != "$$expected" ]; then \
	    echo "  $$file differs from $(LAYOUT_REFERENCE)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-layout: FAIL, $$failed of 3 files differ from release $(LAYOUT_RELEASE)"; exit 1; fi; \
	echo "check-layout: PASS, final DEF, netlist and stream equal to release $(LAYOUT_RELEASE)"

# Release 1.4's files, a layout that 1.5 replaced, must fail the check
check-layout-test: $(BUILD_DIR)/final.gds
	@if $(MAKE) --no-print-directory check-layout LAYOUT_REFERENCE=tests/cases/layout/release_1.4.sha256 \
	     > $(CHECKS_DIR)/check_layout_test.log 2>&1; then \
	  echo "FAIL check-layout passed against release 1.4's files"; exit 1; \
	elif grep -q "differ from release 1.4" $(CHECKS_DIR)/check_layout_test.log; then \
	  echo "ok   $$(grep "differ from release 1.4" $(CHECKS_DIR)/check_layout_test.log)"; \
	else \
	  echo "FAIL check-layout failed without naming the files that differ"; cat $(CHECKS_DIR)/check_layout_test.log; exit 1; \
	fi

# The normalizer alone, bin by bin against the reference model
.PHONY: normalizer-bench
normalizer-bench:
	@python3 scripts/normalizer_bench.py --timeout $(CHECK_TIMEOUT) $(if $(CHECK_RTL),--rtl "$(CHECK_RTL)")

# The vector assigner alone against the reference model, with the luma
# reads at their heaviest, at the smallest, planned and largest LANES. Each
# simulation takes one thread.
ASSIGNER_LANES   ?= 2 4 8
ASSIGNER_THREADS ?= 3

.PHONY: assigner-load assigner-load-test
assigner-load assigner-load-test: CHECK_THREADS = 1

assigner-load:
	@python3 scripts/assigner_load_case.py --check
	@python3 scripts/assigner_load.py --lanes "$(ASSIGNER_LANES)" --threads $(ASSIGNER_THREADS) \
	  --timeout $(CHECK_TIMEOUT) $(if $(CHECK_RTL),--rtl "$(CHECK_RTL)")

# One wrong expected winner, which the bench must report at its pixel alone
assigner-load-test:
	@python3 scripts/assigner_load.py --lanes 4 --bad 20000 --timeout $(CHECK_TIMEOUT) \
	  $(if $(CHECK_RTL),--rtl "$(CHECK_RTL)")

# Survivors of the sign-off mutant check in the window read path. The
# block's bench never holds a read offer while a line write takes the SRAM,
# but the assigner's unit bench does, so each mutant must fail it.
ASSIGNER_MUTANTS := tests/cases/mutants/window_bank_246.patch tests/cases/mutants/window_bank_252.patch
ASSIGNER_MUTANT_DIR := $(CHECKS_DIR)/assigner_mutants

.PHONY: mutant-assigner
mutant-assigner:
	@rm -rf $(ASSIGNER_MUTANT_DIR)
	@for patch in $(ASSIGNER_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  mkdir -p $(ASSIGNER_MUTANT_DIR)/$$name; \
	  cp -r rtl $(ASSIGNER_MUTANT_DIR)/$$name/; \
	  patch -s -p1 -d $(ASSIGNER_MUTANT_DIR)/$$name < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	  status=0; $(MAKE) --no-print-directory assigner-load \
	    CHECK_RTL="$(addprefix $(ASSIGNER_MUTANT_DIR)/$$name/,$(RTL_FILES))" \
	    > $(ASSIGNER_MUTANT_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "assigner-load: FAIL" $(ASSIGNER_MUTANT_DIR)/$$name.log; then \
	    echo "ok   $$patch: $$(grep -c 'FAIL, ' $(ASSIGNER_MUTANT_DIR)/$$name.log) failing lines in the unit bench"; \
	  else \
	    echo "FAIL $$patch: the unit bench passed the mutant"; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# A mutant, kept as a patch, is applied to a copy of the RTL, synthesized
# with the block's settings and proved equal to the unmutated RTL at every
# port from reset. The bad inputs are mutants that the ports do show, so the
# test passes only when the proof finds the difference of each.
MUTANT_PATCH   ?= tests/cases/mutants/scheduler_452.patch
MUTANT_BAD     := tests/cases/mutants/scheduler_interp_running.patch tests/cases/mutants/scheduler_discard.patch
MUTANT_THREADS ?= 3
MUTANT_BUDGET  ?= 1800

mutant_dir = $(CHECKS_DIR)/mutants/$(basename $(notdir $(1)))

define prove_mutant
rm -rf $(call mutant_dir,$(1))/source; \
mkdir -p $(call mutant_dir,$(1))/source; \
cp -r rtl $(call mutant_dir,$(1))/source/; \
patch -s -p1 -d $(call mutant_dir,$(1))/source < $(1) || exit 2; \
$(MAKE) --no-print-directory synth BUILD_DIR=$(call mutant_dir,$(1)) FLOW_THREADS=$(MUTANT_THREADS) \
  RTL_FILES="$(addprefix $(call mutant_dir,$(1))/source/,$(RTL_FILES))" || exit 2; \
build=$$(realpath $(call mutant_dir,$(1))); \
EQUIV_DIR=$$build/equiv EQUIV_NETLIST=$$build/synth/$(DESIGN).v EQUIV_HINTS=$$build/synth/$(EQUIV_HINT_DIR) \
  DESIGN_TOP=$(DESIGN) DESIGN_LANES=$(LANES) RTL_FILES="$(abspath $(RTL_FILES))" \
  EQUIV_THREADS=$(MUTANT_THREADS) EQUIVALENCE_BUDGET=$(MUTANT_BUDGET) $(CHECK_MUTANT_EQUIVALENCE)
endef

.PHONY: mutant-equiv mutant-equiv-test

mutant-equiv:
	@$(call prove_mutant,$(MUTANT_PATCH))

mutant-equiv-test:
	@missed=0; \
	$(foreach bad,$(MUTANT_BAD),status=0; ( $(call prove_mutant,$(bad)) ) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "ok   $(bad): the proof found the difference"; \
	else \
	  echo "FAIL $(bad): the proof ended with $$status, not with a difference"; missed=1; \
	fi;) \
	exit $$missed

# The same mutant in lockstep beside the block, through every testbench run.
# Its modules take the suffix _mutant so that both copies elaborate together.
MUTANT_MODULES = $(shell sed -n 's/^module \([a-z_0-9]*\).*/\1/p' $(RTL_FILES) | paste -sd'|')
LOCKSTEP_DIR   = $(CHECKS_DIR)/lockstep/$(basename $(notdir $(MUTANT_PATCH)))

.PHONY: mutant-lockstep mutant-lockstep-test

mutant-lockstep:
	@rm -rf $(LOCKSTEP_DIR)
	@mkdir -p $(LOCKSTEP_DIR)/source
	@cp -r rtl $(LOCKSTEP_DIR)/source/
	@patch -s -p1 -d $(LOCKSTEP_DIR)/source < $(MUTANT_PATCH)
	@sed -E -i 's/\b($(MUTANT_MODULES))\b/\1_mutant/g' $(addprefix $(LOCKSTEP_DIR)/source/,$(RTL_FILES))
	@CHECKS_DIR=$(LOCKSTEP_DIR) python3 scripts/simulate.py mutant-lockstep $(SIMULATION_OPTIONS) \
	  --mutant-rtl "$(addprefix $(LOCKSTEP_DIR)/source/,$(RTL_FILES))"

mutant-lockstep-test:
	@status=0; $(MAKE) --no-print-directory mutant-lockstep MUTANT_PATCH=$(firstword $(MUTANT_BAD)) \
	  > $(CHECKS_DIR)/mutant_lockstep_test.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep -Eq "compared, [1-9][0-9]* differed" $(CHECKS_DIR)/mutant_lockstep_test.log; then \
	  echo "ok   $(firstword $(MUTANT_BAD)): $$(grep -Ec "compared, [1-9][0-9]* differed" $(CHECKS_DIR)/mutant_lockstep_test.log) of the runs differed"; \
	else \
	  echo "FAIL $(firstword $(MUTANT_BAD)): the lockstep run found no difference"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock tree depth and hold cells
# ----------------------------------------------------------------------------

# Depth of every register's clock path by gate and unit from the tree
# stage's DEF and the builder's log, the gates' distance from their
# registers after the tree and in the final DEF, and the hold cells of the
# final DEF by endpoint. TREE_BUILD names another build folder.
TREE_BUILD ?= $(BUILD_DIR)
TREE_DIR   := $(CHECKS_DIR)/tree

.PHONY: tree-depth hold-paths tree-mode-test
tree-depth:
	@mkdir -p $(TREE_DIR)
	python3 scripts/clock_tree_depth.py $(TREE_BUILD) | tee $(TREE_DIR)/depth.rpt
	python3 scripts/clock_tree_depth.py $(TREE_BUILD) --stage final | tee $(TREE_DIR)/depth_final.rpt
	$(CHECK_TREE_MODE) $(TREE_BUILD)/logs/cts.log | tee $(TREE_DIR)/tree_mode.rpt
	python3 scripts/hold_cells.py $(TREE_BUILD) | tee $(TREE_DIR)/hold_cells.rpt

# The check of the builder's mode on bad logs
tree-mode-test:
	@$(CHECK_TREE_MODE) --selftest

# Every hold cell of the final DEF traced to the worst hold path through it,
# with its class and cause
hold-paths:
	@mkdir -p $(TREE_DIR)
	@BUILD_DIR=$(TREE_BUILD) HOLD_PATHS_TSV=$(TREE_DIR)/hold_paths.tsv HOLD_PATHS_REPORT=$(TREE_DIR)/hold_paths.rpt \
	  $(PNR_TWO_CORNERS) scripts/hold_paths.tcl > $(TREE_DIR)/hold_paths.log 2>&1 || { tail -20 $(TREE_DIR)/hold_paths.log; exit 1; }
	@cat $(TREE_DIR)/hold_paths.rpt
