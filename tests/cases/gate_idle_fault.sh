#!/bin/bash
# Each gate-only mutant that survives the bench must fail the gate idle check, and an unchanged copy must pass

build=${BUILD_DIR:-build}
rtl_dir=${RTL_DIR:-rtl}
work=${WORK_DIR:-$build/checks/gate_idle_fault}
check=$(dirname "$0")/../../scripts/gate_idle_check.py
python=${PYTHON_EXE:-python3}

# An earlier build of the check (make gate-idle's) saves compiling the bench again. It only sets time stamps,
# so a stale one costs time and never changes the result.
earlier=${REUSE_OBJ:-}
reuse=()
[ -n "$earlier" ] && compgen -G "$earlier/V*.mk" > /dev/null && reuse=(--reuse "$earlier")

copy_rtl() {
  rm -rf "$work/$1"
  mkdir -p "$work/$1/rtl"
  cp "$rtl_dir"/*.v "$work/$1/rtl/"
}

# Unchanged copy
mkdir -p "$work"
copy_rtl unchanged
status=0
"$python" "$check" --rtl "$work/unchanged/rtl" --work "$work/unchanged" "${reuse[@]}" > "$work/unchanged.log" 2>&1 || status=$?
grep -E '^(FAIL|GATE IDLE|[0-9]+ gates)' "$work/unchanged.log"
if [ $status -ne 0 ] || ! grep -q '^GATE IDLE PASS' "$work/unchanged.log"; then
  echo "MISSED: the unchanged copy did not pass (exit $status), see $work/unchanged.log"
  echo "GATE IDLE FAULT TEST FAIL"
  exit 1
fi
echo "unchanged copy passed"

# Mutants: name, file, the line to change, the substitution on it, the gate that must be caught
names=(tt3_busy link_busy data_start)
files=(hub_repeater_tt.v hub_link.v hs_decoder.v)
lines=(
  "^  assign tt_clk_en\[3\] = tt_busy\[3\] | "
  "^  assign link_busy = (out_state != OUT_FREE) | .*;\$"
  "^  wire pulse_active = .* | dec_data_start | "
)
edits=(
  "s/= tt_busy\[3\] | /= 1'b1 | /"
  "s/= .*;\$/= 1'b1;/"
  "s/ | dec_data_start | / | ~dec_data_start | /"
)
gates=(u_cg_tt3 u_cg_link u_cg_codec)

# The mutants build over the unchanged copy's objects, one compile job each, all three at once.
planted=()
for i in "${!names[@]}"; do
  name=${names[$i]}
  file=${files[$i]}
  copy_rtl "$name"
  found=$(grep -c -- "${lines[$i]}" "$work/$name/rtl/$file")
  if [ "$found" -ne 1 ]; then
    echo "MISSED $name: $found lines of $file match \"${lines[$i]}\", expected 1"
    continue
  fi
  sed -i "\\#${lines[$i]}#${edits[$i]}" "$work/$name/rtl/$file"
  changed=$(diff "$rtl_dir/$file" "$work/$name/rtl/$file" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "MISSED $name: the edit changed $changed lines of $file instead of one"
    continue
  fi
  echo "planted $name in $file: $(diff "$rtl_dir/$file" "$work/$name/rtl/$file" | sed -n 's/^> *//p')"
  "$python" "$check" --rtl "$work/$name/rtl" --work "$work/$name" --reuse "$work/unchanged/obj" --jobs 1 \
    > "$work/$name.log" 2>&1 &
  planted[$i]=$!
done

missed=$((${#names[@]} - ${#planted[@]}))
for i in "${!planted[@]}"; do
  name=${names[$i]}
  status=0
  wait "${planted[$i]}" || status=$?
  line=$(grep -E "^FAIL ${gates[$i]} " "$work/$name.log")
  if [ $status -ne 0 ] && grep -q '^GATE IDLE FAIL' "$work/$name.log" && [[ $line == *"over its allowance"* ]]; then
    echo "caught $name: $line"
  else
    echo "MISSED $name: exit $status, ${gates[$i]} not reported over its allowance, see $work/$name.log"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  echo "GATE IDLE FAULT TEST FAIL: $missed mutants missed"
  exit 1
fi
echo "GATE IDLE FAULT TEST PASS"
