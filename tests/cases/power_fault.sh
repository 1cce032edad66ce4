#!/bin/bash
# The full-load activity given as the idle one too must fail the idle power limit

build=${BUILD_DIR:-build}
stage=${STAGE:-7_final}
database=${STAGE_DB:-$build/pnr/$stage.odb}
spef=${SPEF:-$build/pnr/$stage.spef}
load_vcd=${LOAD_VCD:-$build/gatesim/workload_load.vcd}
windows=${WINDOWS:-$build/gatesim/workload_windows.txt}
work=$build/report_checks/power_fault
mkdir -p "$work"

fail() {
  echo "MISSED: $1"
  echo "POWER FAULT TEST FAIL"
  exit 1
}

# Fault: the idle window is the load window, with the same VCD file
[ -f "$windows" ] || fail "no window times in $windows"
sed -n 's/^load_\(start\|end\)_ns /&/p' "$windows" > "$work/windows.txt"
sed -n 's/^load_\(start\|end\)_ns /idle_\1_ns /p' "$windows" >> "$work/windows.txt"
[ "$(wc -l < "$work/windows.txt")" -eq 4 ] || fail "no load window in $windows"

status=0
BUILD_DIR=$work STAGE=$stage STAGE_DB=$database SPEF=$spef \
  LOAD_VCD=$load_vcd IDLE_VCD=$load_vcd WINDOWS=$work/windows.txt \
  timeout 7200 openroad -no_init -no_splash -exit -threads 4 -log "$work/report.log" scripts/power_report.tcl \
  > /dev/null 2>&1 || status=$?
grep -E '^(PASS|FAIL|POWER)' "$work/report.log"

# Expected: every other line passes, the ratio is about 100% and fails
ratio=$(sed -n 's/^FAIL idle\/full load: .* = \([0-9.]*\)% .*/\1/p' "$work/report.log")
others=$(grep '^FAIL' "$work/report.log" | grep -vc '^FAIL idle/full load:')
[ $status -ne 0 ] || fail "exit 0 with the load activity as idle, see $work/report.log"
[ -n "$ratio" ] || fail "no failing ratio line, see $work/report.log"
[ "$others" -eq 0 ] || fail "$others other lines failed as well, see $work/report.log"
awk -v ratio="$ratio" 'BEGIN { exit !(ratio > 99.0 && ratio < 101.0) }' || fail "ratio $ratio%, expected 100%"
grep -q '^POWER FAIL' "$work/report.log" || fail "no POWER FAIL line, see $work/report.log"
echo "caught the load activity as idle: ratio $ratio%"
echo "POWER FAULT TEST PASS"
