# ============================================================================
# power.mk
# Workload power by group and unit
# ============================================================================

# Included after flow/flow.mk, whose kit paths it uses. The report reads a
# sign-off run folder and the unit listing of the same netlist. Neither is
# built here, so that a report never starts the flow; make signoff and make
# unit-cells write them.
POWER_RUN     ?= build/signoff/mcdi
POWER_UNITS   ?= build/units/final_cells.tsv
POWER_REPORT  ?= $(POWER_RUN)/power_report.txt
POWER_SOURCE  ?=
POWER_OPTIONS ?=

POWER_SCRIPT = python3 scripts/power_report.py --liberty $(STDCELL_TYP_LIB) --liberty $(SRAM_TYP_LIB)

.PHONY: power-report

power-report:
	@mkdir -p $(dir $(POWER_REPORT))
	$(POWER_SCRIPT) $(POWER_OPTIONS) $(if $(POWER_SOURCE),--source "$(POWER_SOURCE)") \
	  $(POWER_RUN) $(POWER_UNITS) $(POWER_REPORT)
