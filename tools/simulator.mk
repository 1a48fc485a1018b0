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

# Testbench at a LANES value of its own, built once into {folder} as the
# program {program}. {top} is a configuration that sets the parameter of the
# DUT. On this bench the build steps down to the simulator's slower program
# form ("form: world"), which still runs the workload in about a minute.
BUILD_BENCH = $(SIMULATOR) verilate --binary --timing -j 1 --build-jobs 1 --timescale {timescale} --top-module {top} -f {files} --Mdir {folder} -o {program}
