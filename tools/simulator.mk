# ============================================================================
# simulator.mk
# Poppy command lines of the project's own simulations
# ============================================================================

# Each line is a pattern: {top}, {files} (a file list) and {plusargs} are
# filled in by the script that runs it.

SIMULATOR := poppy

# RTL, in four states from an all-X start
SIMULATE_RTL = $(SIMULATOR) sim --threads $(CHECK_THREADS) --top {top} -f {files} {plusargs}

# Netlists, with the kit's cell models and their specify blocks off
SIMULATE_NETLIST = $(SIMULATOR) sim -nospecify --threads $(CHECK_THREADS) --top {top} -f {files} {plusargs}
