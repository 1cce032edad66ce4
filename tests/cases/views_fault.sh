#!/bin/bash
# Faults planted in a copy of the hand-off views must each fail the read-back check

set -u
views=${VIEWS_DIR:-build/views}
work=${WORK:-build/checks/views_fault}
python=${PYTHON_EXE:-python3}
bad=$work/views
rm -rf "$work"
mkdir -p "$bad"

# Copy of the views; the SPEF files are read only, so they are linked
for file in "$views"/*; do
  case $file in
    *.spef) ln -s "$(realpath "$file")" "$bad/" ;;
    *.log) ;;
    *) cp "$file" "$bad/" ;;
  esac
done

# LEF: a pin on the wrong edge, a pin out of order along its edge, a smaller outline, Metal4 half open
"$python" - "$bad/hub_repeater_tt.lef" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
def move(text, pin, rect):
    block = re.search(r"  PIN %s\n.*?  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S)
    changed = re.sub(r"RECT\s+[-\d.]+ [-\d.]+ [-\d.]+ [-\d.]+ ;", "RECT  %s ;" % rect, block.group(0))
    return text.replace(block.group(0), changed)
text = move(text, "dn1_tx_valid", "0 1000 0.72 1000.2")
text = move(text, "dn3_rx_active", "1938.96 1200 1939.68 1200.2")
text = text.replace("SIZE 1939.68 BY 1311.66 ;", "SIZE 1900.00 BY 1311.66 ;")
text = re.sub(r"(LAYER Metal4 ;\n\s+RECT\s+0 0 1939.68) [\d.]+ ;", r"\1 600 ;", text)
open(path, "w").write(text)
EOF

# Pin map: a port on the wrong layer
sed -i 's/^hc_in_last,input,west,Metal3,/hc_in_last,input,west,Metal2,/' "$bad/hub_repeater_tt_pins.csv"

# GDS: a narrower outline and a pin label that names no port
"$python" - "$bad/hub_repeater_tt.gds" <<'EOF'
import sys
import klayout.db as db
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.cell("hub_repeater_tt")
boundary = layout.find_layer(189, 4)
for shape in list(top.shapes(boundary).each()):
    shape.box = db.Box(0, 0, 1900000, shape.box.top)
for number in (10, 30):
    for shape in top.shapes(layout.find_layer(number, 25)).each():
        if shape.is_text() and shape.text_string == "dn2_tx_valid":
            shape.text_string = "dn2_tx_valid_moved"
layout.write(path)
EOF

# Netlists: a fill cell in the logical one, none in the physical one
sed -i 's/^endmodule$/ sg13g2_fill_1 fault_fill ();\nendmodule/' "$bad/hub_repeater_tt.v"
sed -i '/^ sg13g2_fill_[0-9]* /,/;$/d' "$bad/hub_repeater_tt_physical.v"

# SDC: the sign-off helper sourced, and a port that does not exist
sed -i '2i source /opt/signoff/sdc.tcl' "$bad/hub_repeater_tt_shift.sdc"
echo 'set_false_path -from [get_ports {no_such_port}]' >> "$bad/hub_repeater_tt_func.sdc"

# Scan DEF: two cells of chain 3 swapped, and a line that is no part of the format
"$python" - "$bad/hub_repeater_tt_scan.def" <<'EOF'
import sys
path = sys.argv[1]
lines = open(path).read().split("\n")
start = lines.index("  - chain_3")
first = start + 4
lines[first], lines[first + 1] = lines[first + 1], lines[first]
chain_5 = lines.index("  - chain_5")
lines.insert(chain_5 + 3, "      not a scan cell")
open(path, "w").write("\n".join(lines))
EOF

# Liberty: a setup arc 20 ps off, a view written with another SPEF, a view missing
"$python" - "$bad/hub_repeater_tt_func_slow.lib" "$bad/hub_repeater_tt_func_fast.lib" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
block = re.search(r'pin\("dn1_rx_valid"\) \{.*?\n    \}\n', text, re.S).group(0)
setup = re.search(r'timing_type : setup_rising;\s+rise_constraint\(scalar\) \{\s+values\("([-\d.]+)"\);', block)
changed = block.replace(setup.group(0), setup.group(0).replace(setup.group(1), "%.5f" % (float(setup.group(1)) + 0.020)))
open(path, "w").write(text.replace(block, changed))
path = sys.argv[2]
text = open(path).read()
open(path, "w").write(re.sub(r"with \S+;", "with wrong.spef;", text, count=1))
EOF
rm "$bad/hub_repeater_tt_shift_typ.lib"

# Expected failures: the item, and a word that its line must show
expected=(
  "files|shift_typ"
  "manifest|hub_repeater_tt.lef"
  "netlist_physical|fill 0"
  "lef_size|1900.00"
  "lef_pins|dn1_tx_valid"
  "lef_pin_counts|west 43"
  "lef_pin_order|dn3"
  "lef_obstructions|Metal4"
  "pin_map|hc_in_last"
  "gds_size|1900.00"
  "gds_pins|dn2_tx_valid"
  "gds_obstructions|Metal4"
  "netlist_func|fill and antenna diodes 1"
  "sdc_shift|sources a file"
  "sdc_names_func|no_such_port"
  "scan_def|does not reach"
  "scan_def|not a scan cell"
  "liberty func slow dn1_rx_valid setup/dn1_rx_clk|+20.0 ps"
  "liberty func fast|wrong.spef"
  "liberty shift typ|missing"
)

missed=0
check() {
  local log=$1
  shift
  for entry in "$@"; do
    local name=${entry%%|*} word=${entry#*|}
    local line
    line=$(grep -F "FAIL $name:" "$log" | grep -F -- "$word" | head -1)
    if [ -n "$line" ]; then
      echo "caught $name: $(echo "$line" | cut -c1-160)"
    else
      echo "MISSED $name: no FAIL line that shows '$word'"
      missed=$((missed + 1))
    fi
  done
}

echo "round 1: every fault above in one copy"
status=0
VIEWS_DIR=$bad WORK=$work/check scripts/view_check.sh > "$work/check.log" 2>&1 || status=$?
tail -1 "$work/check.log"
[ $status -ne 0 ] || { echo "MISSED exit: the check passed"; missed=$((missed + 1)); }
check "$work/check.log" "${expected[@]}"

# Round 2: views that no reader takes, a truncated LEF and Liberty view and a GDS with a second top cell
head -c 20000 "$views/hub_repeater_tt.lef" > "$bad/hub_repeater_tt.lef"
head -c 50000 "$views/hub_repeater_tt_func_slow.lib" > "$bad/hub_repeater_tt_func_slow.lib"
"$python" - "$views/hub_repeater_tt.gds" "$bad/hub_repeater_tt.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
stray = layout.create_cell("stray")
stray.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[2])
EOF
echo "round 2: unreadable views"
status=0
VIEWS_DIR=$bad WORK=$work/check_unread PARTS="layout timing" MODES=func CORNERS=slow scripts/view_check.sh \
  > "$work/check_unread.log" 2>&1 || status=$?
tail -1 "$work/check_unread.log"
[ $status -ne 0 ] || { echo "MISSED exit: the check passed"; missed=$((missed + 1)); }
check "$work/check_unread.log" "lef_read|hub_repeater_tt.lef" "gds_read|stray" "gds_lef|no END" \
  "liberty func slow|read_liberty failed"

if [ $missed -eq 0 ]; then
  echo "VIEWS FAULT TEST PASS"
  exit 0
fi
echo "VIEWS FAULT TEST FAIL ($missed missed)"
exit 1
