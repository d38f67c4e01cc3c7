#!/bin/sh
# The reset-path check on a netlist whose configuration request takes the
# port reset. It must fail and name the request flop.
set -u
work=${1:?usage: run_selftest.sh WORK_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
threads=${THREADS:-4}

fail() {
  echo "FAIL reset_paths selftest: $1"
  exit 1
}

# patched copy of the sources
rm -rf "$work"
mkdir -p "$work/src"
cp -r "$root/rtl" "$work/src/"
patch -s -p1 --no-backup-if-mismatch -d "$work/src" < "$root/tests/reset_paths/untimed_request.patch" \
  || fail "the patch does not apply"
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
sources=""
for file in $files; do
  sources="$sources $work/src/$file"
done

# synthesis with the flow's script and libraries
(cd "$root" && env LANES="${LANES:-2}" SYNTH_RTL="$sources" SYNTH_LIB_DIR="${SYNTH_LIB_DIR:?}" \
  SYNTH_OUT_DIR="$work" YOSYS_MAX_THREADS="$threads" TMPDIR=/tmp \
  yosys -q -l "$work/synth.log" -c flow/synth.tcl) || fail "synthesis failed (see $work/synth.log)"

# the check
if (cd "$root" && RESET_NETLIST="$work/1_synth.v" openroad -exit -no_init -threads "$threads" \
      flow/reset_paths.tcl > "$work/reset_paths.log" 2>&1); then
  fail "the check passed (see $work/reset_paths.log)"
fi
grep -E '^(reset_paths|RESET-PATHS)' "$work/reset_paths.log"
grep -q '^RESET-PATHS FAIL' "$work/reset_paths.log" || fail "no FAIL line in $work/reset_paths.log"
grep -q '^  untimed u_config_request\.request[$/]' "$work/reset_paths.log" \
  || fail "the request flop is not named in $work/reset_paths.log"
echo "PASS reset_paths selftest"
