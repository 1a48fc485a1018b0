#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# eqcheck of the stitched netlist against the RTL
# ============================================================================
set -euo pipefail

: "${EQUIV_DIR:?}" "${EQUIV_NETLIST:?}" "${EQUIV_HINTS:?}" "${DESIGN_TOP:?}"
: "${DESIGN_LANES:?}" "${RTL_FILES:?}" "${STDCELL_SLOW_LIB:?}" "${SRAM_SLOW_LIB:?}"
budget="${EQUIVALENCE_BUDGET:-3600}"
threads="${EQUIV_THREADS:-2}"

# eqcheck refuses linked paths and inputs in its working folder
case "$EQUIV_DIR" in
  /*) ;;
  *) echo "equiv: $EQUIV_DIR is not an absolute path" >&2; exit 1 ;;
esac
parent="$(dirname "$EQUIV_DIR")"
mkdir -p "$parent"
if [ "$(readlink -f "$parent")" != "$parent" ]; then
  echo "equiv: $EQUIV_DIR lies behind a symbolic link" >&2
  exit 1
fi
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR/in"
inputs="$EQUIV_DIR/in"

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

# Scan outputs are tied low in the RTL and stitched in the layout, so they
# leave both designs
read -r -a rtl <<< "$RTL_FILES"
gatesyn ref --top "$DESIGN_TOP" -G "LANES=$DESIGN_LANES" \
  --lib "$STDCELL_SLOW_LIB" --lib "$SRAM_SLOW_LIB" \
  --remove-port scan_out \
  --findings "$inputs/findings.txt" \
  -o "$inputs/ref.v" "${rtl[@]}" > "$EQUIV_DIR/ref.log" 2>&1 \
  || { tail -20 "$EQUIV_DIR/ref.log"; exit 1; }

# An x, undriven net or case pragma of the RTL leaves the value open there,
# so the job lets the netlist take any value at those points. A z or a
# refused reference stops the check.
if grep -Eq '^(z|stop)\b' "$inputs/findings.txt"; then
  echo "equiv: the reference holds values that the job cannot compare:" >&2
  grep -E '^(z|stop)\b' "$inputs/findings.txt" | head -20 >&2
  exit 1
fi
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"; then
  golden_x=dont_care
  echo "equiv: golden_x dont_care, for these findings of the reference:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt" | head -20
fi

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------

# The stitched netlist without its scan output port; the wires stay
python3 - "$EQUIV_NETLIST" "$inputs/net.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: the netlist has no scan_out port")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: no declaration of scan_out")
open(target, "w").write(text)
EOF

cp -r "$EQUIV_HINTS" "$inputs/hints"

# The hints name the settings that the job needs, such as the reading of
# inferred clock gates
needs="$(sed -n 's/^# the job needs \([a-z_]*\): *\(.*\)$/\1: \2/p' "$inputs/hints/hints.lec")"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Two clocks need the pulse rule off, so glitches and crossings stay
# unchecked here. Scan enable and test mode are held low, which is
# functional mode: test mode opens the inferred clock gates, which the RTL
# does not have.
cat > "$EQUIV_DIR/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$STDCELL_SLOW_LIB', '$SRAM_SLOW_LIB']
mode: replace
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
EOF
if [ -n "$needs" ]; then
  echo "$needs" >> "$EQUIV_DIR/job.yaml"
  echo "equiv: settings from the hints: $needs"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof; 2 is no answer and counts as a failure
cd "$EQUIV_DIR"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -20 run.log
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, eqcheck ended with $status (see $EQUIV_DIR)" >&2
  exit 1
fi
echo "equiv: PASS"
