#!/bin/bash
# Read-back check of the hand-off views, each view in a fresh tool session

set -u
views=${VIEWS_DIR:-build/views}
pnr=${VIEWS_PNR:-build/pnr}
work=${WORK:-build/checks/views}
spef=${VIEWS_SPEF:-}
parts=${PARTS:-files layout netlist timing}
tolerance=${TOLERANCE_PS:-3}
python=${PYTHON_EXE:-python3}
openroad="timeout 1800 openroad -no_init -no_splash -exit -threads 4"

# Ports whose arcs are compared, a few on each edge, inputs and outputs
ports="up_rx_data[1] hc_in_valid up_tx_valid hc_out_valid
  dn1_rx_valid dn3_rx_data[2] dn1_tx_valid dn3_tx_data[0]
  apb_psel apb_pwdata[4] scan_in[3] apb_pready apb_prdata[0] scan_out[5]"
modes=${MODES:-func shift}
corners=${CORNERS:-slow typ fast}
files="hub_repeater_tt.gds hub_repeater_tt.lef hub_repeater_tt.v hub_repeater_tt_physical.v
  hub_repeater_tt_func.sdc hub_repeater_tt_shift.sdc hub_repeater_tt_scan.def hub_repeater_tt_pins.csv"
for mode in func shift; do for corner in slow typ fast; do files="$files hub_repeater_tt_${mode}_$corner.lib"; done; done
for corner in slow typ fast; do files="$files hub_repeater_tt_$corner.spef"; done

mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.txt "$work"/*.v
results=$work/results.txt
: > "$results"

item() {
  echo "$1" | tee -a "$results"
}

# A session's own items, and a failure when it ends early or not at all
session() {
  local name=$1 log=$2
  shift 2
  "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$log" | tee -a "$results"
  if ! grep -q "^END $name\$" "$log"; then
    item "FAIL $name: the session ended early (exit $status), see $log"
  fi
}

# Files and manifest
if [[ " $parts " == *" files "* ]]; then
  missing=""
  for file in $files; do
    [ -s "$views/$file" ] || missing="$missing $file"
  done
  if [ -z "$missing" ]; then
    item "PASS files: $(echo $files | wc -w) hand-off files in $views"
  else
    item "FAIL files: missing or empty:$missing"
  fi

  wrong=""
  listed=0
  if [ -f "$views/manifest.txt" ]; then
    while read -r name size hash rest; do
      case $name in "#"*|"") continue ;; esac
      listed=$((listed + 1))
      if [ -n "$rest" ] || [ ! -f "$views/$name" ] || [ "$(stat -c %s "$views/$name")" != "$size" ] \
        || [ "$(sha256sum < "$views/$name" | cut -d' ' -f1)" != "$hash" ]; then
        wrong="$wrong $name"
      fi
    done < "$views/manifest.txt"
    for file in $files; do
      grep -q "^$file " "$views/manifest.txt" || wrong="$wrong $file(unlisted)"
    done
  else
    wrong=" manifest.txt(missing)"
  fi
  if [ -z "$wrong" ]; then
    item "PASS manifest: $listed files with the listed size and SHA-256"
  else
    item "FAIL manifest: differ from the files:$wrong"
  fi

  # The physical netlist holds the logical one's instances and the fill and antenna diodes besides.
  logical=$(grep -c -E '^ (sg13g2_|RM_IHPSG13)\S* ' "$views/hub_repeater_tt.v" 2>/dev/null)
  physical=$(grep -c -E '^ (sg13g2_|RM_IHPSG13)\S* ' "$views/hub_repeater_tt_physical.v" 2>/dev/null)
  fill=$(grep -c -E '^ sg13g2_fill_[0-9]+ ' "$views/hub_repeater_tt_physical.v" 2>/dev/null)
  diodes=$(grep -c -E '^ sg13g2_antennanp ' "$views/hub_repeater_tt_physical.v" 2>/dev/null)
  supply=$(grep -c -E '^ sg13g2_\S+ .*\(\.VDD\(VDD\)' "$views/hub_repeater_tt_physical.v" 2>/dev/null)
  if [ "${fill:-0}" -gt 0 ] && [ "${diodes:-0}" -gt 0 ] && [ "${supply:-0}" -gt 0 ] \
    && [ "${physical:-0}" -eq $((${logical:-0} + fill + diodes)) ]; then
    item "PASS netlist_physical: $physical instances, the logical $logical with $fill fill and $diodes antenna diodes, supplies connected"
  else
    item "FAIL netlist_physical: ${physical:-none} instances against the logical ${logical:-none}, fill ${fill:-none},\
 diodes ${diodes:-none}, supply connections ${supply:-none}"
  fi
fi

# LEF, pin map and GDS
if [[ " $parts " == *" layout "* ]]; then
  session lef "$work/lef.log" env VIEWS_DIR="$views" $openroad scripts/view_check_lef.tcl
  session gds "$work/gds.log" env VIEWS_DIR="$views" timeout 1800 "$python" scripts/view_check_gds.py
fi

# Netlist, SDC and scan DEF
if [[ " $parts " == *" netlist "* ]]; then
  for mode in $modes; do
    log=$work/netlist_$mode.log
    session "netlist $mode" "$log" env MODE=$mode VIEWS_DIR="$views" $openroad scripts/view_check_netlist.tcl
    unknown=$(grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' "$log")
    if [ -z "$unknown" ]; then
      item "PASS sdc_names_$mode: every name in hub_repeater_tt_$mode.sdc is in the netlist"
    else
      item "FAIL sdc_names_$mode: $(echo "$unknown" | head -3 | tr '\n' ' ')"
    fi
  done
fi

# Liberty against the block's own port timing
if [[ " $parts " == *" timing "* ]]; then
  for mode in $modes; do
    for corner in $corners; do
      corner_spef=${spef:-$pnr/7_final_$corner.spef}
      own=$work/own_${mode}_$corner.txt
      if [ ! -f "$corner_spef" ] || [ ! -f "$pnr/7_final.odb" ]; then
        item "FAIL liberty $mode $corner: $corner_spef or $pnr/7_final.odb missing"
        continue
      fi
      if ! env MODE=$mode CORNER=$corner VIEWS_DB="$pnr/7_final.odb" VIEWS_SPEF="$corner_spef" OWN_TIMING="$own" \
        CHECK_PORTS="$(echo $ports)" $openroad scripts/view_check_timing.tcl > "$work/own_${mode}_$corner.log" 2>&1; then
        item "FAIL liberty $mode $corner: own timing failed, see $work/own_${mode}_$corner.log"
        continue
      fi
      session "liberty $mode $corner" "$work/liberty_${mode}_$corner.log" env MODE=$mode CORNER=$corner \
        LIBERTY="$views/hub_repeater_tt_${mode}_$corner.lib" OWN_TIMING="$own" SPEF_NAME="$(basename "$corner_spef")" \
        WORK="$work" TOLERANCE_PS=$tolerance timeout 600 sta -no_init -no_splash -exit scripts/view_check_liberty.tcl
    done
  done
fi

# Verdict
total=$(grep -c -E '^(PASS|FAIL) ' "$results")
failed=$(grep -c -E '^FAIL ' "$results")
if [ "$total" -gt 0 ] && [ "$failed" -eq 0 ]; then
  echo "VIEWS CHECK PASS ($total items)"
  exit 0
fi
echo "VIEWS CHECK FAIL ($failed of $total items)"
exit 1
