#!/bin/bash
# Repeater latency and port skew over every bench run on the RTL

build=${BUILD_DIR:-build}
work=${WORK_DIR:-$build/latency}
report=${REPORT:-$build/reports/latency.txt}
mkdir -p "$work/runs" "$(dirname "$report")"

# Limits (the specification's), in core cycles
latency_limit=7
skew_limit=0

lines=()
failures=0

note() {
  lines+=("$1")
  echo "$1"
}

verdict() {
  if [ "$1" -eq 1 ]; then
    note "PASS $2"
  else
    note "FAIL $2"
    failures=$((failures + 1))
  fi
}

finish() {
  if [ $failures -eq 0 ]; then
    note "LATENCY PASS"
  else
    note "LATENCY FAIL: $failures items"
  fi
  printf '%s\n' "${lines[@]}" > "$report"
  exit $((failures > 0))
}

# One run's log: figures, bench verdict and exit status
worst_latency=""
worst_skew=""
judge_run() {
  local name=$1 log=$2 status=$3
  if [ ! -s "$log" ]; then
    verdict 0 "$name: no log at $log"
    return
  fi
  local parsed
  parsed=$(awk '
    /^FIGURE latency_cycles/ {
      latency_lines++
      if (NF == 3 && $3 ~ /^[0-9]+(\.[0-9]+)?$/) latency = $3; else bad = bad " \"" $0 "\""
    }
    /^FIGURE port_skew_cycles/ {
      skew_lines++
      if (NF == 3 && $3 ~ /^[0-9]+$/) skew = $3; else bad = bad " \"" $0 "\""
    }
    /^BENCH FAIL/ { failed = 1 }
    /^%Error/ { failed = 1 }
    /^- / { next }
    NF { last = $0 }
    END {
      printf "%d|%s|%d|%s|%d|%s|%s\n", latency_lines, latency, skew_lines, skew, failed, last, bad
    }' "$log")
  local latency_lines latency skew_lines skew failed last bad
  IFS='|' read -r latency_lines latency skew_lines skew failed last bad <<< "$parsed"

  local problems=()
  [ "$status" -eq 0 ] || problems+=("exit status $status")
  [ "$failed" -eq 0 ] && [ "$last" = "BENCH PASS" ] || problems+=("bench did not pass (last line \"$last\")")
  [ -z "$bad" ] || problems+=("unparsed figure lines$bad")
  [ "$latency_lines" -eq 1 ] || problems+=("$latency_lines latency figures, expected 1")
  [ "$skew_lines" -eq 1 ] || problems+=("$skew_lines port skew figures, expected 1")

  if [ -n "$latency" ]; then
    awk -v value="$latency" -v limit=$latency_limit 'BEGIN { exit !(value <= limit) }' \
      || problems+=("latency over the limit")
    if [ -z "$worst_latency" ] || awk -v a="$latency" -v b="$worst_latency" 'BEGIN { exit !(a > b) }'; then
      worst_latency=$latency
    fi
  fi
  if [ -n "$skew" ]; then
    [ "$skew" -le $skew_limit ] || problems+=("port skew over the limit")
    if [ -z "$worst_skew" ] || [ "$skew" -gt "$worst_skew" ]; then worst_skew=$skew; fi
  fi

  local text="$name: latency ${latency:-none} cycles (limit $latency_limit), port skew ${skew:-none} cycles (limit $skew_limit)"
  local passed=1
  local problem
  for problem in "${problems[@]}"; do
    text="$text, $problem"
    passed=0
  done
  verdict $passed "$text, log $log"
}

# Run logs given as arguments are judged alone, with no build
if [ $# -gt 0 ]; then
  note "Repeater latency from the run logs $*"
  for log in "$@"; do
    judge_run "$(basename "$log" .log)" "$log" 0
  done
  note "Worst over ${#} runs: latency ${worst_latency:-none} cycles, port skew ${worst_skew:-none} cycles"
  finish
fi

# Bench sources
design=${DESIGN_JSON:-design.json}
command -v jq > /dev/null || { verdict 0 "jq not installed, $design cannot be read"; finish; }
command -v verilator > /dev/null || { verdict 0 "verilator not installed"; finish; }
[ -f "$design" ] || { verdict 0 "no $design in $(pwd)"; finish; }
top=$(jq -r '.bench.top' "$design")
mapfile -t sources < <(jq -r '.files[], .bench.files[]' "$design")
mapfile -t includes < <(jq -r '.inc[], .bench.inc[] | "-I" + .' "$design")
mapfile -t runs < <(jq -r '.bench.plusargs[]' "$design")
mapfile -t macros < <(jq -r '.macros[]' "$design")
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' "$design")
period=$(jq -r '.clocks[0].period_ns' "$design")
if [ ${#runs[@]} -eq 0 ] || [ ${#sources[@]} -eq 0 ] || [ "$top" = null ] || [ "$period" = null ]; then
  verdict 0 "$design names no bench top, sources, runs or clock period"
  finish
fi
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do sources+=("$sram_models/$macro.v"); done

# Kit cells in the RTL
# The kit's models take their inputs through the specify block's delayed nets, which Verilator leaves
# undriven, so the few cells that the RTL instantiates get plain models here.
cat > "$work/cells.v" <<'EOF'
module sg13g2_dfrbpq_1 (output reg Q, input CLK, input D, input RESET_B);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
sources+=("$work/cells.v")

# Build
note "Repeater latency on the RTL, bench $top built in $work"
note "The bench measures latency from the receive pins to the transmit pins at the end of SYNC, and port skew between the first transmit cycles of the ports that repeat one packet."
timeout 1200 verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale "$timescale" --top-module "$top" "${includes[@]}" "${sources[@]}" \
  -Mdir "$work/obj" > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$work/obj/V$top" ]; then
  tail -20 "$work/build.log"
  verdict 0 "bench build failed (exit $status), see $work/build.log"
  finish
fi

# Runs, each named after its plusargs as the sign-off bench names them
for plusargs in "${runs[@]}"; do
  name=$(echo $plusargs | sed 's/^+//; s/ +/,/g')
  log=$work/runs/$name.log
  read -r -a arguments <<< "$plusargs"
  status=0
  timeout 300 "$work/obj/V$top" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1 || status=$?
  judge_run "$name" "$log" $status
done
note "Worst over ${#runs[@]} runs: latency ${worst_latency:-none} cycles, port skew ${worst_skew:-none} cycles"
finish
