#!/bin/sh
set -u
database=${1:?usage: run_selftest.sh DATABASE [WORK_DIR]}
work=${2:-${TMPDIR:-/tmp}/hold_cells_selftest}
script=$(cd "$(dirname "$0")/../../flow" && pwd)/hold_cells.tcl
threads=${THREADS:-4}
mkdir -p "$work"

run() {
  name=$1
  shift
  env INPUT_DB="$database" REPORT="$work/$name.txt" "$@" \
    openroad -exit -no_init -threads "$threads" "$script" > "$work/$name.log" 2>&1
}

fail() {
  echo "FAIL hold_cells selftest: $1"
  exit 1
}

# counts without limits
run counts || fail "no limits given, but exit status $? (see $work/counts.log)"
summary=$(grep '^hold_cells: ' "$work/counts.log")
cells=$(echo "$summary" | sed -n 's/^hold_cells: \([0-9]*\) cells .*/\1/p')
scan=$(echo "$summary" | sed -n 's/.* \([0-9]*\) end on scan inputs,.*/\1/p')
[ -n "$cells" ] && [ -n "$scan" ] || fail "no summary line in $work/counts.log"
[ "$cells" -gt 0 ] || fail "the database has no hold cells, so no limit can be exceeded"
echo "$summary"

# one cell over the limit
if run over HOLD_CELLS_MAX=$((cells - 1)); then
  fail "HOLD_CELLS_MAX=$((cells - 1)) with $cells cells passed"
fi
grep '^FAIL hold_cells: ' "$work/over.log" || fail "no FAIL line in $work/over.log"
if [ "$scan" -gt 0 ]; then
  if run scan_over HOLD_SCAN_MAX=$((scan - 1)); then
    fail "HOLD_SCAN_MAX=$((scan - 1)) with $scan scan cells passed"
  fi
  grep '^FAIL hold_cells: ' "$work/scan_over.log" || fail "no FAIL line in $work/scan_over.log"
fi

# exactly at the limits
run within HOLD_CELLS_MAX=$cells HOLD_SCAN_MAX=$scan || fail "at the limits, exit status $? (see $work/within.log)"
grep '^PASS hold_cells: ' "$work/within.log"
echo "PASS hold_cells selftest"
