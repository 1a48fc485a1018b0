# ============================================================================
# unit_size.mk
# Size of each unit, alone and in the final netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

UNIT_DIR     := build/units$(LAYOUT_SUFFIX)
UNIT_THREADS := 1
UNIT_JOBS    := 3
UNIT_NAMES   := front_end fft_engine normalizer peak_tracker vector_table line_buffer \
                vector_assigner vt_filter ring_node reg_file xbus_stages scheduler top

# Each unit is built with the parameters of its instance in the top. The
# top's own logic is the top with every unit as a black box, under the
# block's own constraints.
UNIT_MODULE_top            := $(DESIGN)
UNIT_PARAMETERS_fft_engine := NORM_LATENCY=6
UNIT_PARAMETERS_normalizer := NORM_LATENCY=6
UNIT_PARAMETERS_vector_assigner := LANES=$(LANES)
UNIT_PARAMETERS_reg_file   := LANES=$(LANES)
UNIT_PARAMETERS_top        := LANES=$(LANES)
UNIT_BLACKBOXES_top        := $(filter-out top,$(UNIT_NAMES))

# ring_node runs on the ring clock, every other unit on the core clock. The
# unit constraints lie in a folder of their own, so that the flow's stages
# do not take them for constraints of the block.
UNIT_SDC_ring_node := constraints/units/unit_ring_clk.sdc
UNIT_SDC_top       := $(SDC_FUNC)
UNIT_SDC_DEFAULT   := constraints/units/unit_clk.sdc

unit_module = $(or $(UNIT_MODULE_$(1)),$(1))
unit_sdc    = $(or $(UNIT_SDC_$(1)),$(UNIT_SDC_DEFAULT))

UNIT_REPORTS := $(foreach unit,$(UNIT_NAMES),$(UNIT_DIR)/$(unit)/unit_size.rpt)

.SECONDARY: $(UNIT_REPORTS:unit_size.rpt=unit.sha256)

# ----------------------------------------------------------------------------
# Synthesis of each unit alone
# ----------------------------------------------------------------------------

$(UNIT_DIR)/%/unit.sha256: FORCE
	$(call stamp_inputs,$(RTL_FILES) $(call unit_sdc,$*) $(SDC_FILES) $(UNIT_SYNTHESIS_INPUTS) $(KIT_FILES),$(call unit_module,$*) $(UNIT_PARAMETERS_$*) $(UNIT_BLACKBOXES_$*) $(SYNTH_DONT_USE) $(CLOCK_GATING) $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS) $(TOOL_VERSIONS))

$(UNIT_DIR)/%/unit_size.rpt: $(UNIT_DIR)/%/unit.sha256
	@echo "unit $*"
	@start=$$(date +%s); \
	UNIT_NAME=$* UNIT_TOP=$(call unit_module,$*) UNIT_DIR=$(@D) UNIT_SDC=$(call unit_sdc,$*) \
	UNIT_PARAMETERS="$(UNIT_PARAMETERS_$*)" UNIT_BLACKBOXES="$(UNIT_BLACKBOXES_$*)" \
	RTL_FILES="$(RTL_FILES)" SYNTH_THREADS=$(UNIT_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATING=$(CLOCK_GATING) SYNTH_CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	SYNTH_CLOCK_GATE_BITS="$(CLOCK_GATE_BITS)" \
	$(SYNTHESIZE_UNIT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "unit $*: $$(( $$(date +%s) - start )) s" | tee $(@D)/synth.time

# ----------------------------------------------------------------------------
# Cells of the final netlist by unit and kind
# ----------------------------------------------------------------------------

# The netlist that the final stage writes, or another one given on the
# command line
UNIT_NETLIST ?= $(BUILD_DIR)/final.v

UNIT_CELLS = python3 scripts/unit_cells.py --lef $(STDCELL_LEF) $(SRAM_LEF) --liberty $(STDCELL_SLOW_LIB) \
             --rtl $(RTL_FILES) --top $(DESIGN)

$(UNIT_DIR)/final_cells.rpt: $(UNIT_NETLIST) scripts/unit_cells.py $(RTL_FILES)
	@mkdir -p $(@D)
	$(UNIT_CELLS) $(UNIT_CELLS_OPTIONS) --listing $(UNIT_DIR)/final_cells.tsv $(UNIT_NETLIST) $@

# Each bad netlist must be refused, with the fault that it holds
UNIT_CELL_CASES := $(sort $(wildcard tests/cases/unit_size/*.v))

.PHONY: unit-size unit-synthesis unit-cells unit-cells-test cell-count

# Cells of the final netlist without fill and spares, counted as runs U1
# and R5 count them, against the planned size of the 130 MHz grade. The
# 115 MHz grade was planned at 50,000.
CELL_COUNT_MAX ?= 51000

cell-count: $(UNIT_DIR)/final_cells.rpt
	@total=$$(awk '$$1 == "total" && NF >= 2 { print $$2 }' $<); \
	case "$$total" in ''|*[!0-9]*) echo "FAIL cell count: no total line in $<"; exit 1;; esac; \
	if [ $$total -le $(CELL_COUNT_MAX) ]; then \
	  echo "PASS cell count: $$total cells without fill, at most $(CELL_COUNT_MAX)"; \
	else \
	  echo "FAIL cell count: $$total cells without fill, over $(CELL_COUNT_MAX)"; exit 1; \
	fi

unit-synthesis: $(UNIT_REPORTS)

unit-cells: $(UNIT_DIR)/final_cells.rpt

# Three units are built side by side, one thread each
unit-size:
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) unit-synthesis unit-cells
	python3 scripts/unit_table.py $(UNIT_DIR) $(UNIT_NAMES) | tee $(UNIT_DIR)/unit_size.rpt

unit-cells-test:
	@test -n "$(UNIT_CELL_CASES)" || { echo "FAIL no unit cell cases"; exit 1; }
	@mkdir -p $(UNIT_DIR)/cases
	@for case in $(UNIT_CELL_CASES); do \
	  expected=$$(sed -n 's|^// Expected: ||p' $$case); \
	  test -n "$$expected" || { echo "FAIL $$case names no expected fault"; exit 1; }; \
	  if $(UNIT_CELLS) --listing /dev/null $$case /dev/null > $(UNIT_DIR)/cases/case.log 2>&1; then \
	    echo "FAIL $$case: the classification passed a bad netlist"; exit 1; \
	  elif grep -q "$$expected" $(UNIT_DIR)/cases/case.log; then \
	    echo "ok   $$case: $$(grep -m1 "$$expected" $(UNIT_DIR)/cases/case.log)"; \
	  else \
	    echo "FAIL $$case: refused without naming '$$expected'"; cat $(UNIT_DIR)/cases/case.log; exit 1; \
	  fi; \
	done
