#!/bin/bash
# A workload log with 7.5 cycles of latency and one cycle of port skew must fail the latency report

build=${BUILD_DIR:-build}
work=$build/report_checks/latency_fault
mkdir -p "$work"
log=tests/cases/latency_fault.log

status=0
REPORT=$work/latency.txt scripts/latency_report.sh "$log" > "$work/report.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|LATENCY)' "$work/report.log"

line=$(grep '^FAIL latency_fault:' "$work/report.log")
if [ $status -ne 0 ] && grep -q '^LATENCY FAIL' "$work/report.log" \
  && [[ $line == *"latency 7.500 cycles"*"latency over the limit"* ]] \
  && [[ $line == *"port skew 1 cycles"*"port skew over the limit"* ]]; then
  echo "caught latency 7.5 cycles and port skew 1 cycle in $log"
  echo "LATENCY FAULT TEST PASS"
  exit 0
fi
echo "MISSED: exit $status, see $work/report.log"
echo "LATENCY FAULT TEST FAIL"
exit 1
