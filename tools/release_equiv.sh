#!/usr/bin/env bash
# ============================================================================
# release_equiv.sh
# eqcheck of two releases, register by register
# ============================================================================
set -euo pipefail

: "${RELEASE_DIR:?}" "${REFERENCE_WORDS:?}" "${REFERENCE_REMOVED:?}" "${CANDIDATE_NETLIST:?}"
: "${CANDIDATE_REMOVED:?}" "${DESIGN_TOP:?}" "${STDCELL_SLOW_LIB:?}" "${SRAM_SLOW_LIB:?}" "${SRAM_NAME:?}"
budget="${EQUIVALENCE_BUDGET:-1800}"
threads="${EQUIV_THREADS:-4}"
tools="$(cd "$(dirname "$0")" && pwd)"

# eqcheck refuses linked paths and inputs in its working folder
case "$RELEASE_DIR" in
  /*) ;;
  *) echo "release equiv: $RELEASE_DIR is not an absolute path" >&2; exit 1 ;;
esac
mkdir -p "$RELEASE_DIR"
if [ "$(readlink -f "$RELEASE_DIR")" != "$RELEASE_DIR" ]; then
  echo "release equiv: $RELEASE_DIR lies behind a symbolic link" >&2
  exit 1
fi

rm -f "$RELEASE_DIR/points.tsv" "$RELEASE_DIR/hold.txt" "$RELEASE_DIR/proof.txt"

# ----------------------------------------------------------------------------
# Register records
# ----------------------------------------------------------------------------

# The words file stands in wires for register bits that synthesis removed,
# on the word of its record. Only bits that nothing reads may be missing.
for record in "$REFERENCE_REMOVED" "$CANDIDATE_REMOVED"; do
  trusted=$(awk -F'\t' 'NR > 2 && $2 != "kept" && $2 != "plain"' "$record")
  if [ -n "$trusted" ]; then
    echo "release equiv: $record removes register bits that are read:" >&2
    echo "$trusted" | head -20 >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

# Registers pair by name, with no hints, and every pin of a pair must match.
# Two clocks need the pulse rule off, so glitches and crossings stay
# unchecked. Scan enable and test mode are held low.
write_job() {
  cat > "$1/job.yaml" <<EOF
input_paths:
  - 'in/reference.v'
  - 'in/candidate.v'
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: ['$STDCELL_SLOW_LIB', '$SRAM_SLOW_LIB']
registers: paired
golden_x: free
coarse_cells: words
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: $budget
threads: $threads
max_reported_differences: 1000000
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF
  if [ "$2" = sweep ]; then
    echo "search: points" >> "$1/job.yaml"
  fi
}

partners() {
  rm -rf "$1" && mkdir -p "$1/in"
  python3 "$tools/release_partners.py" --reference "$REFERENCE_WORDS" --candidate "$CANDIDATE_NETLIST" \
    --liberty "$STDCELL_SLOW_LIB" --liberty "$SRAM_SLOW_LIB" \
    --reference-out "$1/in/reference.v" --candidate-out "$1/in/candidate.v" --cells "$1/cells.tsv" "${@:2}"
}

run_job() {
  local status=0 start
  start=$(date +%s)
  (cd "$1" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  echo "release equiv: $(basename "$1") ended with $status after $(( $(date +%s) - start )) s"
  grep -E 'Verdict' "$1/run.log" | tail -1 | sed 's/^.*\] //' | cut -c1-400 || true
  return $status
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# One sweep names every compare point that differs under the pairs of names.
# Registers and clock gates that one side lacks get partners first.
sweep="$RELEASE_DIR/sweep"
partners "$sweep"
write_job "$sweep" sweep
status=0
run_job "$sweep" || status=$?
python3 "$tools/release_points.py" --report "$sweep/report.json" --status $status \
  --cells "$sweep/cells.tsv" --netlist "$CANDIDATE_NETLIST" \
  --liberty "$STDCELL_SLOW_LIB" --liberty "$SRAM_SLOW_LIB" --macro "$SRAM_NAME" \
  --points "$RELEASE_DIR/points.tsv" --hold "$RELEASE_DIR/hold.txt"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The sweep's own pass is a proof. Where points differ, the registers and
# gates that hold them are made to hold and stay open on both sides, and the
# rest must then be proved equal, with exit 0 alone counting.
if [ $status -eq 0 ]; then
  echo "release equiv: PROVED, every compare point equal"
  echo "proved" > "$RELEASE_DIR/proof.txt"
  exit 0
fi
proof="$RELEASE_DIR/proof"
partners "$proof" --hold "$RELEASE_DIR/hold.txt"
write_job "$proof" proof
status=0
run_job "$proof" || status=$?
if [ $status -ne 0 ]; then
  echo "not proved" > "$RELEASE_DIR/proof.txt"
  echo "release equiv: FAIL, the points outside the differences are not proved (exit $status, see $proof)" >&2
  exit 1
fi
echo "proved outside $(wc -l < "$RELEASE_DIR/hold.txt") cells" > "$RELEASE_DIR/proof.txt"
echo "release equiv: PROVED outside the $(wc -l < "$RELEASE_DIR/hold.txt") cells that differ"
