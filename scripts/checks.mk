# ============================================================================
# checks.mk
# The project's own checks beside sign-off
# ============================================================================

# Included after tools/tools.mk and flow/flow.mk, whose kit paths, RTL list,
# build folder and OpenROAD command it uses

include tools/simulator.mk

CHECKS_DIR    := build/checks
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

.PHONY: tracker-loop clock-check four-state xbus-latency scan-shift checks

tracker-loop:
	$(call run_timing_check,tracker_loop)

clock-check:
	$(call run_timing_check,clock_check)

four-state:
	@python3 scripts/simulate.py four-state $(SIMULATION_OPTIONS)

xbus-latency:
	@python3 scripts/simulate.py xbus-latency $(SIMULATION_OPTIONS)

scan-shift:
	@python3 scripts/simulate.py scan-shift $(SIMULATION_OPTIONS)

checks: tracker-loop clock-check four-state xbus-latency scan-shift
