# ============================================================================
# handoff.mk
# Views of the routed block for chip integration
# ============================================================================

# Included after flow/flow.mk, whose build folder, kit files and stamps it
# uses. Every view comes from the final database and its extraction.

# Each layout hands off one cell named after the RTL's top module, so the
# derivative's views name the cell mcdi as the block's do and differ from
# them in their folder and in the Liberty library name.

HANDOFF_DIR     ?= build/handoff$(LAYOUT_SUFFIX)
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4

FINAL_DB      := $(BUILD_DIR)/final.odb
FINAL_NETLIST := $(BUILD_DIR)/final.v
FINAL_GDS     := $(BUILD_DIR)/final.gds
FINAL_SPEF    := $(BUILD_DIR)/final.spef

# The netlist and parasitics come with the final database and its report
$(FINAL_NETLIST): $(FINAL_DB)
$(FINAL_SPEF): $(BUILD_DIR)/final_report.rpt

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift

HANDOFF_LIBS_slow := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
HANDOFF_LIBS_fast := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)

# The platform's extraction rules are nominal. Sign-off takes max and min RC
# as the nominal capacitance times these factors, so the corner views do too.
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_fast := 0.88

HANDOFF_FILL_CELLS   := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
HANDOFF_OBS_LAYERS   := Metal1 Metal2 Metal3 Metal4 Metal5
HANDOFF_SUPPLY_LAYER := TopMetal1
HANDOFF_CHIP_LAYER   := TopMetal2

# Largest difference between a port's slack through the timing model and on
# the flat block. 20 ps is under half of the 50 ps of hold uncertainty that
# each clock keeps, so an error of the model leaves the top most of that
# margin. A model that carries the other corner's delays is off by far more.
HANDOFF_MODEL_BOUND_PS := 20

HANDOFF_CELL_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF)
HANDOFF_HELPER    := /opt/signoff/sdc.tcl

export HANDOFF_THREADS HANDOFF_CELL_LEFS HANDOFF_OBS_LAYERS HANDOFF_SUPPLY_LAYER HANDOFF_CHIP_LAYER

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

HANDOFF_GDS        := $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_LEF        := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_NETLIST    := $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_PG_NETLIST := $(HANDOFF_DIR)/$(DESIGN)_pg.v
HANDOFF_LIBERTY    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SPEF       := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_SDC        := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)

HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PG_NETLIST) \
                 $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC)

# Runs one hand-off script with its log, and shows the log's end on failure
define run_handoff
	@mkdir -p $(HANDOFF_WORK)/logs
	@echo "handoff $(2)"
	@$(1) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(2).log; exit 1; }
endef

# GDS: the flow's stream of the final database, copied
$(HANDOFF_WORK)/gds.sha256: $(FINAL_GDS) FORCE
	$(call stamp_inputs,$(FINAL_GDS),)

$(HANDOFF_GDS): $(HANDOFF_WORK)/gds.sha256
	cp $(FINAL_GDS) $@

# Netlist without supplies: the flow's, copied
$(HANDOFF_WORK)/netlist.sha256: $(FINAL_NETLIST) FORCE
	$(call stamp_inputs,$(FINAL_NETLIST),)

$(HANDOFF_NETLIST): $(HANDOFF_WORK)/netlist.sha256
	cp $(FINAL_NETLIST) $@

# Abstract and netlist with supplies, from the final database
$(HANDOFF_WORK)/abstract.sha256: $(FINAL_DB) FORCE
	$(call stamp_inputs,$(FINAL_DB) flow/handoff/abstract.tcl,$(HANDOFF_FILL_CELLS) $(HANDOFF_OBS_LAYERS) $(TOOL_VERSIONS))

$(HANDOFF_LEF) $(HANDOFF_PG_NETLIST) &: $(HANDOFF_WORK)/abstract.sha256
	$(call run_handoff,HANDOFF_DB=$(FINAL_DB) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_PG_NETLIST=$(HANDOFF_PG_NETLIST) \
	  HANDOFF_FILL_CELLS="$(HANDOFF_FILL_CELLS)" $(PNR) flow/handoff/abstract.tcl,abstract)

# Parasitics of each corner, scaled from the one extraction
$(HANDOFF_WORK)/spef_%.sha256: $(FINAL_SPEF) FORCE
	$(call stamp_inputs,$(FINAL_SPEF) flow/handoff/spef_corner.py,$(HANDOFF_CAP_SCALE_$*))

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/spef_%.sha256
	$(call run_handoff,python3 flow/handoff/spef_corner.py $(FINAL_SPEF) $@ $(HANDOFF_CAP_SCALE_$*),spef_$*)

# Constraints of each mode as written out on the final database. The timing
# model and the port check read forms of their own.
$(HANDOFF_WORK)/sdc_%.sha256: $(FINAL_DB) $(HANDOFF_SPEF) FORCE
	$(call stamp_inputs,$(FINAL_DB) $(HANDOFF_SPEF) $(SDC_FILES) $(HANDOFF_HELPER) $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast) \
	  flow/handoff/write_sdc.tcl,$* $(TOOL_VERSIONS))

$(HANDOFF_WORK)/$(DESIGN)_%.written.sdc: $(HANDOFF_WORK)/sdc_%.sha256
	$(call run_handoff,HANDOFF_DB=$(FINAL_DB) HANDOFF_MODE_SDC=constraints/$(DESIGN)_$*.sdc HANDOFF_WRITTEN_SDC=$@ \
	  HANDOFF_LIBS_SLOW="$(HANDOFF_LIBS_slow)" HANDOFF_LIBS_FAST="$(HANDOFF_LIBS_fast)" \
	  HANDOFF_SPEF_SLOW=$(HANDOFF_DIR)/$(DESIGN)_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF_DIR)/$(DESIGN)_fast.spef \
	  $(PNR) flow/handoff/write_sdc.tcl,write_sdc_$*)

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/$(DESIGN)_%.written.sdc flow/handoff/sdc_views.py
	python3 flow/handoff/sdc_views.py handoff $< $@

$(HANDOFF_WORK)/$(DESIGN)_%.model.sdc: $(HANDOFF_WORK)/$(DESIGN)_%.written.sdc flow/handoff/sdc_views.py
	python3 flow/handoff/sdc_views.py model $< $@

$(HANDOFF_WORK)/$(DESIGN)_%.ports.sdc: $(HANDOFF_WORK)/$(DESIGN)_%.written.sdc flow/handoff/sdc_views.py
	python3 flow/handoff/sdc_views.py ports $< $@

# Timing model of each corner in a session of its own, functional mode
MODEL_SDC := $(HANDOFF_WORK)/$(DESIGN)_func.model.sdc
PORT_SDC  := $(HANDOFF_WORK)/$(DESIGN)_func.ports.sdc

$(HANDOFF_WORK)/model_%.sha256: $(FINAL_DB) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(MODEL_SDC) FORCE
	$(call stamp_inputs,$(FINAL_DB) $(HANDOFF_DIR)/$(DESIGN)_$*.spef $(MODEL_SDC) $(HANDOFF_LIBS_$*) \
	  flow/handoff/timing_model.tcl $(MODEL_OPTIONS),$(LAYOUT)_$* $(TOOL_VERSIONS))

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/model_%.sha256
	$(call run_handoff,HANDOFF_DB=$(FINAL_DB) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$*.spef \
	  HANDOFF_MODEL_SDC=$(MODEL_SDC) HANDOFF_MODEL_OPTIONS=$(MODEL_OPTIONS) HANDOFF_LIBRARY=$(LAYOUT)_$* HANDOFF_LIBERTY=$@ \
	  $(PNR_MODEL) flow/handoff/timing_model.tcl,model_$*)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each command takes the view under test as an argument, so that the cases
# of handoff-test can hand it a bad one.

WRAPPER := $(HANDOFF_WORK)/$(DESIGN)_wrapper.v

# Abstract and timing model on the small top (corner, LEF, Liberty, slacks)
READ_VIEWS = HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_LEF=$(2) HANDOFF_LIBERTY=$(3) HANDOFF_SLACKS=$(4) \
             HANDOFF_WRAPPER=$(WRAPPER) HANDOFF_PORT_SDC=$(PORT_SDC) \
             $(OPENROAD) -no_splash -exit flow/handoff/read_views.tcl

# Flat block from the netlist and a corner's parasitics (corner, SPEF, slacks)
READ_FLAT = HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(2) \
            HANDOFF_SLACKS=$(3) HANDOFF_PORT_SDC=$(PORT_SDC) \
            $(OPENROAD) -no_splash -exit flow/handoff/flat_ports.tcl

# Model against flat (corner, model slacks, flat slacks)
COMPARE_PORTS = python3 flow/handoff/compare_ports.py $(2) $(3) $(1) $(HANDOFF_MODEL_BOUND_PS)

# Constraints on the netlist (SDC)
READ_SDC = HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC=$(1) \
           $(OPENROAD) -no_splash -exit flow/handoff/read_sdc.tcl

# Stream against the abstract (GDS, LEF)
READ_GDS = $(KLAYOUT_PYTHON) flow/handoff/check_gds.py $(1) $(2) $(GDS_LAYER_MAP) $(DESIGN)

# Netlist with supplies against the plain one (netlist)
READ_PG_NETLIST = python3 flow/handoff/check_pg_netlist.py $(1) $(HANDOFF_NETLIST) $(DESIGN) $(STDCELL_LEF) $(SRAM_LEF)

# Netlist against the RTL, with scan enable and test mode held low (netlist,
# working folder); the checker wants a real path, not the build link
READ_NETLIST = mkdir -p $(2) && EQUIV_DIR=$$(readlink -f $(2))/equiv EQUIV_NETLIST=$$(readlink -f $(1)) \
               EQUIV_HINTS=$(realpath $(SYNTH_DIR))/$(EQUIV_HINT_DIR) \
               DESIGN_TOP=$(DESIGN) DESIGN_LANES=$(LANES) RTL_FILES="$(abspath $(RTL_FILES))" \
               EQUIV_THREADS=$(HANDOFF_THREADS) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) $(CHECK_EQUIVALENCE)

$(WRAPPER): $(HANDOFF_NETLIST) flow/handoff/wrapper.py
	python3 flow/handoff/wrapper.py $< $(DESIGN) $@

READ_SCRIPTS := flow/handoff/netlist.tcl flow/handoff/ports.tcl

$(HANDOFF_WORK)/read_views_%.sha256: $(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN)_%.lib $(WRAPPER) $(PORT_SDC) FORCE
	$(call stamp_inputs,$(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN)_$*.lib $(WRAPPER) $(PORT_SDC) $(HANDOFF_CELL_LEFS) \
	  $(HANDOFF_LIBS_$*) flow/handoff/read_views.tcl $(READ_SCRIPTS),$*)

$(HANDOFF_WORK)/model_%.slacks: $(HANDOFF_WORK)/read_views_%.sha256
	$(call run_handoff,$(call READ_VIEWS,$*,$(HANDOFF_LEF),$(HANDOFF_DIR)/$(DESIGN)_$*.lib,$@),read_views_$*)
	@sed -n '/^abstract:/,/^port slacks:/p' $(HANDOFF_WORK)/logs/read_views_$*.log

$(HANDOFF_WORK)/flat_%.sha256: $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN)_%.spef $(PORT_SDC) FORCE
	$(call stamp_inputs,$(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN)_$*.spef $(PORT_SDC) $(HANDOFF_CELL_LEFS) \
	  $(HANDOFF_LIBS_$*) flow/handoff/flat_ports.tcl $(READ_SCRIPTS),$*)

$(HANDOFF_WORK)/flat_%.slacks: $(HANDOFF_WORK)/flat_%.sha256
	$(call run_handoff,$(call READ_FLAT,$*,$(HANDOFF_DIR)/$(DESIGN)_$*.spef,$@),read_flat_$*)
	@grep '^flat ports:' $(HANDOFF_WORK)/logs/read_flat_$*.log

$(HANDOFF_WORK)/compare_%.rpt: $(HANDOFF_WORK)/model_%.slacks $(HANDOFF_WORK)/flat_%.slacks flow/handoff/compare_ports.py
	@$(call COMPARE_PORTS,$*,$(HANDOFF_WORK)/model_$*.slacks,$(HANDOFF_WORK)/flat_$*.slacks) > $@.part \
	  || { cat $@.part; rm -f $@.part; exit 1; }
	@mv $@.part $@
	@cat $@

$(HANDOFF_WORK)/read_sdc_%.sha256: $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN)_%.sdc FORCE
	$(call stamp_inputs,$(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(DESIGN)_$*.sdc $(HANDOFF_CELL_LEFS) $(HANDOFF_LIBS_slow) \
	  flow/handoff/read_sdc.tcl $(READ_SCRIPTS),$*)

$(HANDOFF_WORK)/read_sdc_%.done: $(HANDOFF_WORK)/read_sdc_%.sha256
	$(call run_handoff,$(call READ_SDC,$(HANDOFF_DIR)/$(DESIGN)_$*.sdc),read_sdc_$*)
	@grep '^read sdc:' $(HANDOFF_WORK)/logs/read_sdc_$*.log | tee $@

$(HANDOFF_WORK)/read_gds.sha256: $(HANDOFF_GDS) $(HANDOFF_LEF) FORCE
	$(call stamp_inputs,$(HANDOFF_GDS) $(HANDOFF_LEF) $(GDS_LAYER_MAP) flow/handoff/check_gds.py,)

$(HANDOFF_WORK)/read_gds.done: $(HANDOFF_WORK)/read_gds.sha256
	$(call run_handoff,$(call READ_GDS,$(HANDOFF_GDS),$(HANDOFF_LEF)),read_gds)
	@tail -1 $(HANDOFF_WORK)/logs/read_gds.log | tee $@

$(HANDOFF_WORK)/read_pg_netlist.sha256: $(HANDOFF_PG_NETLIST) $(HANDOFF_NETLIST) FORCE
	$(call stamp_inputs,$(HANDOFF_PG_NETLIST) $(HANDOFF_NETLIST) $(STDCELL_LEF) $(SRAM_LEF) flow/handoff/check_pg_netlist.py,)

$(HANDOFF_WORK)/read_pg_netlist.done: $(HANDOFF_WORK)/read_pg_netlist.sha256
	$(call run_handoff,$(call READ_PG_NETLIST,$(HANDOFF_PG_NETLIST)),read_pg_netlist)
	@tail -1 $(HANDOFF_WORK)/logs/read_pg_netlist.log | tee $@

$(HANDOFF_WORK)/equiv.sha256: $(HANDOFF_NETLIST) FORCE
	$(call stamp_inputs,$(HANDOFF_NETLIST) $(RTL_FILES) $(EQUIVALENCE_SCRIPT) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) \
	  $(sort $(wildcard $(SYNTH_DIR)/$(EQUIV_HINT_DIR)/*)),$(LANES) $(EQUIVALENCE_BUDGET))

$(HANDOFF_WORK)/equiv.done: $(HANDOFF_WORK)/equiv.sha256
	$(call run_handoff,$(call READ_NETLIST,$(HANDOFF_NETLIST),$(HANDOFF_WORK)),equiv)
	@tail -1 $(HANDOFF_WORK)/logs/equiv.log | tee $@

HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(corner).rpt) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/read_sdc_$(mode).done) \
                  $(HANDOFF_WORK)/read_gds.done $(HANDOFF_WORK)/read_pg_netlist.done $(HANDOFF_WORK)/equiv.done

# Stamps and forms that pattern rules make are kept between runs
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_WORK)/,spef_$(corner).sha256 model_$(corner).sha256 \
              read_views_$(corner).sha256 flat_$(corner).sha256 model_$(corner).slacks flat_$(corner).slacks)) \
            $(foreach mode,$(HANDOFF_MODES),$(addprefix $(HANDOFF_WORK)/,sdc_$(mode).sha256 read_sdc_$(mode).sha256 \
              $(DESIGN)_$(mode).written.sdc $(DESIGN)_$(mode).model.sdc $(DESIGN)_$(mode).ports.sdc))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case writes a bad copy of one view; the read-back of that view must
# fail, naming the fault that the case expects.
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff/*.py))
CASE_DIR      := $(HANDOFF_WORK)/cases

define run_case
	  case $$check in \
	    lef)      $(call READ_VIEWS,slow,$$bad,$(HANDOFF_DIR)/$(DESIGN)_slow.lib,$$bad.slacks) ;; \
	    liberty)  $(call READ_VIEWS,slow,$(HANDOFF_LEF),$$bad,$$bad.slacks) ;; \
	    model)    $(call READ_VIEWS,slow,$(HANDOFF_LEF),$$bad,$$bad.slacks) \
	              && $(call COMPARE_PORTS,slow,$$bad.slacks,$(HANDOFF_WORK)/flat_slow.slacks) ;; \
	    model_fast) $(call READ_VIEWS,fast,$(HANDOFF_LEF),$$bad,$$bad.slacks) \
	              && $(call COMPARE_PORTS,fast,$$bad.slacks,$(HANDOFF_WORK)/flat_fast.slacks) ;; \
	    spef)     $(call READ_FLAT,slow,$$bad,$$bad.slacks) ;; \
	    sdc)      $(call READ_SDC,$$bad) ;; \
	    gds)      $(call READ_GDS,$$bad,$(HANDOFF_LEF)) ;; \
	    pg)       $(call READ_PG_NETLIST,$$bad) ;; \
	    netlist)  $(call READ_NETLIST,$$bad,$(CASE_DIR)/$$name) ;; \
	    *)        echo "no read-back named '$$check'"; false ;; \
	  esac
endef

.PHONY: handoff handoff-views handoff-test handoff-insertion

handoff-views: $(HANDOFF_VIEWS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR), each read back"

# Insertion delay of each clock in the timing models, as the chip balances it
handoff-insertion: $(HANDOFF_LIBERTY)
	@python3 flow/handoff/insertion.py $(HANDOFF_LIBERTY)

handoff-test: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/flat_slow.slacks $(HANDOFF_WORK)/flat_fast.slacks $(WRAPPER) $(PORT_SDC)
	@test -n "$(HANDOFF_CASES)" || { echo "FAIL no hand-off cases"; exit 1; }
	@mkdir -p $(CASE_DIR)
	@for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .py); \
	  check=$$(sed -n 's/^# Check: //p' $$case); \
	  view=$$(sed -n 's/^# View: //p' $$case); \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  bad=$$(readlink -f $(CASE_DIR))/$$name.$${view##*.}; \
	  log=$(CASE_DIR)/$$name.log; \
	  $(KLAYOUT_PYTHON) $$case $(HANDOFF_DIR)/$$view $$bad > $$log 2>&1 \
	    || { echo "FAIL $$case: the bad input was not written"; cat $$log; exit 1; }; \
	  if ( $(run_case) ) >> $$log 2>&1; then \
	    echo "FAIL $$case: the $$check read-back passed a bad input"; exit 1; \
	  elif grep -q -F -- "$$expected" $$log; then \
	    echo "ok   $$case: $$(grep -m1 -F -- "$$expected" $$log)"; \
	  else \
	    echo "FAIL $$case: the $$check read-back failed without naming '$$expected'"; tail -20 $$log; exit 1; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Pins against each layout's reference
# ----------------------------------------------------------------------------

# Release 1.3 keeps release 1.2.1's outline and every pin. The block's
# reference is the table that flow/handoff/pin_table.py wrote from 1.2.1's
# hand-off LEF (run R8, commit 3ce80d6). check-pins writes the table of this
# build's abstract and compares it with the reference, and the die area and
# PINS section of the final DEF, which sign-off reads, too: PASS only when the
# outline and every pin shape are the same.
#
# The derivative has no released abstract. Its reference is the table that
# tests/cases/pins/def_pin_table.py wrote from its final DEF (make
# pin-record), and both views are also held to its pin plan: the block's pin
# names on the edges, layers and places of the derivative's outline.
PIN_REFERENCE_mcdi      := tests/cases/pins/release_1.2.1.tsv
PIN_REFERENCE_mcdi_tall := tests/cases/pins/mcdi_tall.tsv
PIN_PLAN_mcdi_tall      := tests/cases/pins/mcdi_tall_plan.txt

PIN_REFERENCE := $(PIN_REFERENCE_$(LAYOUT))
PIN_PLAN      := $(PIN_PLAN_$(LAYOUT))
PIN_DIR       := $(HANDOFF_WORK)/pins
PIN_TABLE     := $(PIN_DIR)/$(DESIGN).tsv
PIN_CASE_DIR  := $(PIN_DIR)/cases
FINAL_DEF     := $(BUILD_DIR)/final.def

# The DEF comes with the final database
$(FINAL_DEF): $(FINAL_DB)

$(PIN_TABLE): $(HANDOFF_LEF) flow/handoff/pin_table.py
	@mkdir -p $(PIN_DIR)
	@rm -f $@
	@python3 flow/handoff/pin_table.py $(HANDOFF_LEF) $@ --macro $(DESIGN) --note "this build's hand-off LEF"

.PHONY: check-pins check-pins-test pin-record

check-pins: $(PIN_TABLE) $(FINAL_DEF)
	@test -n "$(PIN_REFERENCE)" || { echo "check-pins: FAIL, layout $(LAYOUT) has no pin reference"; exit 1; }
	@python3 flow/handoff/check_pins.py $(PIN_REFERENCE) --table $(PIN_TABLE) --def $(FINAL_DEF) $(if $(PIN_PLAN),--plan $(PIN_PLAN))

# Records a layout's pin places from its final DEF. The block keeps release
# 1.2.1's table, which no build may replace.
PIN_RECORD_NOTE ?= layout $(LAYOUT)

pin-record: $(FINAL_DEF)
	@test -n "$(PIN_PLAN)" || { echo "pin-record: FAIL, layout $(LAYOUT) keeps a released table"; exit 1; }
	@python3 flow/handoff/check_pins.py --plan $(PIN_PLAN) --def $(FINAL_DEF)
	@python3 tests/cases/pins/def_pin_table.py $(FINAL_DEF) $(PIN_REFERENCE) --note "$(PIN_RECORD_NOTE)"

# Copies of this build's abstract and DEF with one fault each
# (flow/handoff/pin_cases.py), which the comparison must fail naming that
# fault and no other; the unchanged copy must pass. The plan- cases break one
# rule of the pin plan each and are held to the plan alone.
PIN_CASES := unchanged moved removed layer outline missing truncated def-moved \
             $(if $(PIN_PLAN),plan-edge plan-def-edge plan-order plan-layer plan-alternate plan-height \
               plan-clock plan-place plan-outline plan-removed plan-supply)

check-pins-test: $(HANDOFF_LEF) $(FINAL_DEF)
	@test -n "$(PIN_REFERENCE)" || { echo "check-pins-test: FAIL, layout $(LAYOUT) has no pin reference"; exit 1; }
	@mkdir -p $(PIN_CASE_DIR)
	@for case in $(PIN_CASES); do \
	  case $$case in \
	    *def-*) source=$(FINAL_DEF); bad=$(PIN_CASE_DIR)/$$case.def; view="--def $$bad" ;; \
	    *)      source=$(HANDOFF_LEF); bad=$(PIN_CASE_DIR)/$$case.lef; view="--table $$bad.tsv" ;; \
	  esac; \
	  case $$case in \
	    plan-*) against="--plan $(PIN_PLAN)" ;; \
	    *)      against="$(PIN_REFERENCE) $(if $(PIN_PLAN),--plan $(PIN_PLAN))" ;; \
	  esac; \
	  log=$(PIN_CASE_DIR)/$$case.log; want=$(PIN_CASE_DIR)/$$case.expected; \
	  rm -f $$bad $$bad.tsv; \
	  python3 flow/handoff/pin_cases.py $$case $(PIN_REFERENCE) $(TECH_LEF) $$source $$bad $(PIN_PLAN) 2> $$log | sed -n 's/^expected: //p' > $$want \
	    && test -s $$want || { echo "FAIL $$case: the bad input was not written"; cat $$log; exit 1; }; \
	  status=0; \
	  case $$case in \
	    *def-*) python3 flow/handoff/check_pins.py $$against $$view ;; \
	    *)      python3 flow/handoff/pin_table.py $$bad $$bad.tsv --macro $(DESIGN) \
	            && python3 flow/handoff/check_pins.py $$against $$view ;; \
	  esac > $$log 2>&1 || status=$$?; \
	  if [ $$case = unchanged ] && [ $$status -ne 0 ]; then \
	    echo "FAIL $$case: the comparison failed the unchanged copy"; tail -20 $$log; exit 1; \
	  elif [ $$case != unchanged ] && [ $$status -eq 0 ]; then \
	    echo "FAIL $$case: the comparison passed a bad input"; tail -20 $$log; exit 1; \
	  fi; \
	  while IFS= read -r expected; do \
	    grep -q -F -- "$$expected" $$log \
	      || { echo "FAIL $$case: the comparison did not print '$$expected'"; tail -20 $$log; exit 1; }; \
	  done < $$want; \
	  echo "ok   $$case: $$(grep -m1 -F -- "$$(head -1 $$want)" $$log)"; \
	done
	@echo "check-pins-test: PASS, $(words $(PIN_CASES)) cases"
