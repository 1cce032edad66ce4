#!/bin/bash
# Control registers without their reset must each fail the four-state check

build=${BUILD_DIR:-build}
rtl_dir=${RTL_DIR:-rtl}
work=$build/checks/four_state_fault

# Faults: file, the reset line to delete, the outputs that must go unknown
faults=(
  "hub_link.v|^      hc_out_valid <= 1'b0;\$|hc_out_valid"
  "tx_port.v|^      tx_valid <= 1'b0;\$|up_tx_valid dn1_tx_valid dn2_tx_valid dn3_tx_valid"
)

missed=0
for fault in "${faults[@]}"; do
  IFS='|' read -r file line outputs <<< "$fault"
  name=${file%.v}
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  cp "$rtl_dir"/*.v "$copy/rtl/"

  # Only the first match is deleted, which is the line in the reset branch.
  sed -i "0,/$line/{//d}" "$copy/rtl/$file"
  removed=$(diff "$rtl_dir/$file" "$copy/rtl/$file" | grep -c '^<')
  if [ "$removed" -ne 1 ]; then
    echo "MISSED $name: the edit removed $removed lines instead of one"
    missed=$((missed + 1))
    continue
  fi

  status=0
  RTL_DIR=$copy/rtl WORK_DIR=$copy scripts/four_state_check.sh > "$copy/check.log" 2>&1 || status=$?
  caught=1
  for output in $outputs; do
    grep -q "^unknown $output:" "$copy/check.log" || caught=0
  done
  if [ $status -ne 0 ] && [ $caught -eq 1 ] && grep -q "^FOUR STATE FAIL" "$copy/check.log"; then
    echo "caught $name without the reset of $(echo "$line" | sed -E 's/^\^ *//; s/ <=.*//'): $(grep '^FOUR STATE FAIL' "$copy/check.log")"
  else
    echo "MISSED $name: exit $status, outputs $outputs not all reported unknown, see $copy/check.log"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "FOUR STATE FAULT TEST FAIL: $missed faults missed"
  exit 1
fi
echo "FOUR STATE FAULT TEST PASS"
