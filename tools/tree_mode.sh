#!/usr/bin/env bash
# ============================================================================
# tree_mode.sh
# laypnr tree builder's mode for deep trees, from a stage log
# ============================================================================

# The builder says CTS-0995 when it joins far sinks in twos to fours, the
# mode that added the last levels of release 1.4's tree. Its summary line
# CTS-0017 gives the deepest level of each clock.
set -euo pipefail

# Bad inputs, each of which must fail, and one good log
if [ "${1:-}" = "--selftest" ]; then
  folder=$(mktemp -d)
  summary='[INFO CTS-0017]     Max level of the clock tree: 12.'
  printf '%s\n' "$summary" '[INFO CTS-0995] The tree is deep.' > "$folder/deep.log"
  printf '%s\n' '[INFO CTS-0010]  Clock net "clk" has 8457 sinks.' > "$folder/no_summary.log"
  : > "$folder/empty.log"
  printf '%s\n' "$summary" > "$folder/good.log"
  failed=0
  for case in deep no_summary empty missing; do
    if "$0" "$folder/$case.log" > "$folder/out.txt" 2>&1; then
      echo "FAIL $case: the check passed a bad log"; failed=$((failed + 1))
    else
      echo "ok   $case: $(cat "$folder/out.txt")"
    fi
  done
  if "$0" "$folder/good.log" > "$folder/out.txt" 2>&1; then
    echo "ok   good: $(cat "$folder/out.txt")"
  else
    echo "FAIL good: $(cat "$folder/out.txt")"; failed=$((failed + 1))
  fi
  rm -rf "$folder"
  echo "tree mode selftest: $((5 - failed)) passed, $failed failed"
  exit $((failed > 0))
fi

log=${1:?usage: tree_mode.sh CTS_LOG}
if [ ! -s "$log" ]; then
  echo "tree mode: FAIL, $log is missing or empty"
  exit 1
fi
levels=$(grep -c 'CTS-0017' "$log" || true)
if [ "$levels" -eq 0 ]; then
  echo "tree mode: FAIL, $log holds no tree summary (CTS-0017)"
  exit 1
fi
if grep -q 'CTS-0995' "$log"; then
  echo "tree mode: FAIL, the builder entered its mode for deep trees: $(grep -m1 'CTS-0995' "$log")"
  exit 1
fi
echo "tree mode: PASS, no CTS-0995 in $log, the builder's mode for deep trees was not entered ($(grep -m1 'CTS-0017' "$log" | sed 's/^.*CTS-0017\] *//'))"
