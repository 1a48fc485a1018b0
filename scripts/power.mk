# ============================================================================
# power.mk
# Workload power by group and unit
# ============================================================================

# Included after flow/flow.mk, whose kit paths it uses. The report reads a
# sign-off run folder and the unit listing of the same netlist. Neither is
# built here, so that a report never starts the flow; make signoff and make
# unit-cells write them.
POWER_RUN     ?= build/signoff/$(LAYOUT)
POWER_UNITS   ?= build/units$(LAYOUT_SUFFIX)/final_cells.tsv
POWER_REPORT  ?= $(POWER_RUN)/power_report.txt
POWER_SOURCE  ?=
POWER_OPTIONS ?=

POWER_SCRIPT = python3 scripts/power_report.py --liberty $(STDCELL_TYP_LIB) --liberty $(SRAM_TYP_LIB)

.PHONY: power-report power-report-test

power-report:
	@mkdir -p $(dir $(POWER_REPORT))
	$(POWER_SCRIPT) $(POWER_OPTIONS) $(if $(POWER_SOURCE),--source "$(POWER_SOURCE)") \
	  $(POWER_RUN) $(POWER_UNITS) $(POWER_REPORT)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case is a copy of the run folder, made of links to the real files but
# for one bad input, and the script must refuse it with the message given
POWER_CASE_DIR := build/power_cases

define power_case_folder
rm -rf $(POWER_CASE_DIR)/$(1); \
mkdir -p $(POWER_CASE_DIR)/$(1)/power $(POWER_CASE_DIR)/$(1)/activity $(POWER_CASE_DIR)/$(1)/layout; \
for file in report.json power/instances.tsv activity/activity.tcl layout/final.v; do \
  ln -s $(abspath $(POWER_RUN))/$$file $(POWER_CASE_DIR)/$(1)/$$file; \
done; \
ln -s $(abspath $(POWER_UNITS)) $(POWER_CASE_DIR)/$(1)/units.tsv
endef

define power_case_check
status=0; \
$(POWER_SCRIPT) $(POWER_CASE_DIR)/$(1) $(POWER_CASE_DIR)/$(1)/units.tsv $(POWER_CASE_DIR)/$(1)/report.txt \
  > $(POWER_CASE_DIR)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq 0 ]; then \
  echo "FAIL $(1): the report passed a bad input"; failed=1; \
elif grep -qF "$(2)" $(POWER_CASE_DIR)/$(1).log; then \
  echo "ok   $(1): $$(grep -m1 -F "$(2)" $(POWER_CASE_DIR)/$(1).log)"; \
else \
  echo "FAIL $(1): refused without '$(2)'"; tail -3 $(POWER_CASE_DIR)/$(1).log; failed=1; \
fi;
endef

power-report-test:
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "FAIL no sign-off run in $(POWER_RUN)"; exit 1; }
	@test -f $(POWER_UNITS) || { echo "FAIL no unit listing $(POWER_UNITS)"; exit 1; }
	@failed=0; \
	$(call power_case_folder,instances_cut); \
	rows=$$(wc -l < $(POWER_RUN)/power/instances.tsv); \
	rm $(POWER_CASE_DIR)/instances_cut/power/instances.tsv; \
	head -c $$(( $$(head -n $$(( rows / 2 )) $(POWER_RUN)/power/instances.tsv | wc -c) + 20 )) \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_CASE_DIR)/instances_cut/power/instances.tsv; \
	$(call power_case_check,instances_cut,unparsed line) \
	$(call power_case_folder,instances_short); \
	rm $(POWER_CASE_DIR)/instances_short/power/instances.tsv; \
	head -n $$(( rows / 2 )) $(POWER_RUN)/power/instances.tsv > $(POWER_CASE_DIR)/instances_short/power/instances.tsv; \
	$(call power_case_check,instances_short,have no power row) \
	$(call power_case_folder,row_total); \
	rm $(POWER_CASE_DIR)/row_total/power/instances.tsv; \
	awk -F'\t' -v OFS='\t' '$$2 ~ /sdfrbpq/ && !done { $$6 = $$6 * 2; done = 1 } { print }' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_CASE_DIR)/row_total/power/instances.tsv; \
	$(call power_case_check,row_total,is not the sum of its parts) \
	$(call power_case_folder,signoff_total); \
	rm $(POWER_CASE_DIR)/signoff_total/report.json; \
	sed -E '0,/"power_mw": [0-9]/s/"power_mw": [0-9.e+-]+/"power_mw": 1.0/' $(POWER_RUN)/report.json \
	  > $(POWER_CASE_DIR)/signoff_total/report.json; \
	$(call power_case_check,signoff_total,but sign-off gives) \
	$(call power_case_folder,listing_short); \
	rm $(POWER_CASE_DIR)/listing_short/units.tsv; \
	awk -F'\t' '$$2 ~ /slgcp/ && !done { done = 1; next } { print }' $(POWER_UNITS) \
	  > $(POWER_CASE_DIR)/listing_short/units.tsv; \
	$(call power_case_check,listing_short,is not in the unit listing) \
	$(call power_case_folder,activity_line); \
	rm $(POWER_CASE_DIR)/activity_line/activity/activity.tcl; \
	sed '1000s/{\(.*\) \(.*\)}/\1 \2/' $(POWER_RUN)/activity/activity.tcl \
	  > $(POWER_CASE_DIR)/activity_line/activity/activity.tcl; \
	$(call power_case_check,activity_line,activity.tcl line 1000: unparsed line) \
	$(call power_case_folder,activity_missing); \
	rm $(POWER_CASE_DIR)/activity_missing/activity/activity.tcl; \
	$(call power_case_check,activity_missing,missing file) \
	exit $$failed
