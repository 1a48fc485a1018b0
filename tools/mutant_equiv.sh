#!/usr/bin/env bash
# ============================================================================
# mutant_equiv.sh
# eqcheck of a mutated netlist against the RTL from reset
# ============================================================================
set -euo pipefail

: "${EQUIV_DIR:?}" "${EQUIV_NETLIST:?}" "${EQUIV_HINTS:?}" "${DESIGN_TOP:?}"
: "${DESIGN_LANES:?}" "${RTL_FILES:?}" "${STDCELL_SLOW_LIB:?}" "${SRAM_SLOW_LIB:?}"
budget="${EQUIVALENCE_BUDGET:-1800}"
threads="${EQUIV_THREADS:-3}"

# Exit 1 is a difference that eqcheck found, exit 2 any other failure
difference=0
trap 'status=$?; if [ $status -ne 0 ] && [ $difference -eq 0 ]; then exit 2; fi' EXIT

# eqcheck refuses linked paths and inputs in its working folder
case "$EQUIV_DIR" in
  /*) ;;
  *) echo "mutant equiv: $EQUIV_DIR is not an absolute path" >&2; exit 2 ;;
esac
parent="$(dirname "$EQUIV_DIR")"
mkdir -p "$parent"
if [ "$(readlink -f "$parent")" != "$parent" ]; then
  echo "mutant equiv: $EQUIV_DIR lies behind a symbolic link" >&2
  exit 2
fi
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
inputs="$EQUIV_DIR/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# The unmutated RTL. Both designs keep scan_out, which the RTL ties low.
read -r -a rtl <<< "$RTL_FILES"
gatesyn ref --top "$DESIGN_TOP" -G "LANES=$DESIGN_LANES" \
  --lib "$STDCELL_SLOW_LIB" --lib "$SRAM_SLOW_LIB" \
  --findings "$inputs/findings.txt" \
  -o "$inputs/ref.v" "${rtl[@]}" > "$EQUIV_DIR/ref.log" 2>&1 \
  || { tail -20 "$EQUIV_DIR/ref.log"; exit 2; }

if grep -Eq '^(z|stop)\b' "$inputs/findings.txt"; then
  echo "mutant equiv: the reference holds values that the job cannot compare:" >&2
  grep -E '^(z|stop)\b' "$inputs/findings.txt" | head -20 >&2
  exit 2
fi
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"; then
  golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------

cp "$EQUIV_NETLIST" "$inputs/net.v"
cp -r "$EQUIV_HINTS" "$inputs/hints"
needs="$(sed -n 's/^# the job needs \([a-z_]*\): *\(.*\)$/\1: \2/p' "$inputs/hints/hints.lec")"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Both designs are compared from the end of a reset of both domains, with
# every register free to take another place or value. This is the
# sequential claim; the project's own equivalence job pairs registers
# instead, which a mutated counter breaks by construction. The reset is held
# for four cycles, longer than the two-flop synchronizers need.
cat > "$EQUIV_DIR/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$STDCELL_SLOW_LIB', '$SRAM_SLOW_LIB']
mode: reset
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF
if [ -n "$needs" ]; then
  echo "$needs" >> "$EQUIV_DIR/job.yaml"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

cd "$EQUIV_DIR"
status=0
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "mutant equiv: eqcheck ended with $status after $(( $(date +%s) - start )) s"
grep -E 'Verdict|Found difference|VERIFIED' eqcheck.log | tail -5 || true
case "$status" in
  0) echo "mutant equiv: PASS, equal at every port and macro pin from reset" ;;
  1) difference=1
     echo "mutant equiv: FAIL, a difference at a port or macro pin (see $EQUIV_DIR/difference.vcd)" >&2; exit 1 ;;
  *) echo "mutant equiv: FAIL, no answer (see $EQUIV_DIR/eqcheck.log)" >&2; exit 2 ;;
esac
