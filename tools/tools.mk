# ============================================================================
# tools.mk
# Commands of the tools that run each step
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTHESIS_TOOL     := gatesyn
SYNTHESIS_SCRIPT   := tools/synth.tcl
SYNTHESIS_INPUTS   := $(SYNTHESIS_SCRIPT) tools/synth_settings.tcl
SYNTHESIZE          = $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT)

# One unit alone, with the block's libraries and rules
UNIT_SYNTHESIS_SCRIPT := tools/synth_unit.tcl
UNIT_SYNTHESIS_INPUTS := $(UNIT_SYNTHESIS_SCRIPT) tools/synth_settings.tcl
SYNTHESIZE_UNIT        = $(SYNTHESIS_TOOL) $(UNIT_SYNTHESIS_SCRIPT)

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# --no-guess stops a run at any name that a constraint misses and at any
# value the tool would otherwise default. The hook names the checks by which
# each stage then ends. DRT-9890 is let pass: the router names the technology
# LEF's density, current density and preferred enclosure rules, which no
# step of the flow applies; the fill and the sign-off decks take them up.
PNR_TOOL   := laypnr
PNR_ALLOW  := DRT-9890
PNR         = $(PNR_TOOL) --no-guess --allow $(PNR_ALLOW) -exit
STAGE_HOOK := tools/stage_end.tcl

# Options of the hold repair that only this placer has, sourced by every
# stage that repairs
REPAIR_OPTIONS := tools/repair_options.tcl

# Reports that time both corners in one session, where STA-1556 (a command
# that names no corner takes the first) is let pass as in the stage hook
PNR_TWO_CORNERS = $(PNR_TOOL) --no-guess --allow $(PNR_ALLOW),STA-1556 -exit

# Fails a tree stage whose builder entered its mode for deep trees
CHECK_TREE_MODE = bash tools/tree_mode.sh

# Timing models leave out exceptions with -through or -to, which LPN-0006
# reports. The reset pins' bound into their synchronizers is of that kind,
# so the model sessions let it pass. The model then times those two pins as
# plain core-clock inputs, and the chip's constraints treat them as
# asynchronous, as the integration notes say.
PNR_MODEL = $(PNR_TOOL) --no-guess --allow $(PNR_ALLOW),LPN-0006 -exit

# Timing settings of the model sessions, sourced after the constraints, so
# that the models time gates as sign-off does
MODEL_OPTIONS := tools/model_options.tcl

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIVALENCE_SCRIPT := tools/equiv.sh
EQUIVALENCE_BUDGET := 3600
CHECK_EQUIVALENCE   = bash $(EQUIVALENCE_SCRIPT)

# Sequential proof of a mutated netlist against the RTL, from reset
MUTANT_EQUIVALENCE_SCRIPT := tools/mutant_equiv.sh
CHECK_MUTANT_EQUIVALENCE   = bash $(MUTANT_EQUIVALENCE_SCRIPT)

# Two releases of the RTL, register by register, the earlier one as the
# reference
RELEASE_EQUIVALENCE_SCRIPT := tools/release_equiv.sh
RELEASE_EQUIVALENCE_BUDGET := 1800
CHECK_RELEASE_EQUIVALENCE   = bash $(RELEASE_EQUIVALENCE_SCRIPT)

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

# A new version of a tool redoes its stages
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>&1; $(PNR_TOOL) --version 2>&1 | head -1)
