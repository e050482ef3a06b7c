#!/bin/bash
# The hand-off checks on broken copies of the views of build/handoff, the scan description on a copy
# of the database with one chain cut, and the comparisons of release 1.1 (and the abstract that keeps the
# released obstructions) on doctored copies of the same views: each must fail its check with a FAIL line,
# and the views as built must pass.
set -u
cd "$(dirname "$0")/.."

out=${HANDOFF_OUT:-build/handoff}
odb=${HANDOFF_ODB:-build/flow/results/asap7/vru/eco/6_final.odb}
faults=$out/faults
rm -rf "$faults"
mkdir -p "$faults"
status=0

for file in "$odb" "$out/lef/vru.lef" "$out/lib/vru_func_slow.lib" "$out/lib/vru_func_slow_early.lib" \
            "$out/model/vru_ports_model.sdc" "$out/model_check/func_slow.flat" "$out/model_check/func_fast.flat" \
            "$out/scan/chains.txt"; do
  [ -f "$file" ] || { echo "handoff-faults: no $file (run make handoff first)"; exit 1; }
done

# name, prefix of the check's lines, command; a crash without a FAIL line, or a FAIL line on an input
# that could not be read, is no catch
expect() {
  local want=$1 name=$2 prefix=$3
  shift 3
  local log=$faults/$name.log
  "$@" > "$log" 2>&1
  local code=$?
  local first
  first=$(grep -m1 -E "^$prefix FAIL" "$log")
  if [ "$want" = pass ]; then
    if [ $code -eq 0 ] && [ -z "$first" ]; then
      echo "passed  $name"
    else
      echo "FAILED  $name: exit $code, ${first:-$(tail -1 "$log")}"
      status=1
    fi
  elif [ $code -ne 0 ] && [ -n "$first" ] && ! grep -qE "^$prefix FAIL.*cannot (read|compare)" "$log"; then
    echo "caught  $name: $first"
  else
    echo "MISSED  $name: exit $code, $(tail -1 "$log")"
    status=1
  fi
}

lef_check() {
  timeout 600 openroad -no_init -exit -python scripts/check_lef.py "$odb" "$1"
}

# LEF abstract
python3 - "$out/lef/vru.lef" "$faults" <<'EOF'
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

def write(name, text):
    with open(f"{folder}/{name}.lef", "w") as handle:
        handle.write("\n".join(text))

# an obstruction over the whole die on M7
size = next(l for l in lines if l.strip().startswith("SIZE")).split()
obs = lines.index("  OBS")
write("lef_band", lines[:obs + 1] + ["    LAYER M7 ;", f"      RECT 0 0 {size[1]} {size[3]} ;"] + lines[obs + 1:])

# the first signal pin moved to the middle of the die
moved = list(lines)
start = next(n for n, l in enumerate(moved) if l.startswith("  PIN ") and "VDD" not in l and "VSS" not in l)
rect = next(n for n in range(start, len(moved)) if moved[n].strip().startswith("RECT"))
x, y = float(size[1]) / 2, float(size[3]) / 2
moved[rect] = f"        RECT  {x:.3f} {y:.3f} {x + 0.024:.3f} {y + 0.084:.3f} ;"
write("lef_pin", moved)

# VDD's shapes on M6 instead of M8 and M9
lowered = list(lines)
start = lowered.index("  PIN VDD")
end = lowered.index("  END VDD")
for n in range(start, end):
    lowered[n] = re.sub(r"LAYER M[89] ;", "LAYER M6 ;", lowered[n])
write("lef_supply", lowered)
EOF
expect pass lef_as_built LEF lef_check "$out/lef/vru.lef"
for name in lef_band lef_pin lef_supply; do
  expect fail $name LEF lef_check "$faults/$name.lef"
done

# timing models
model_check() {
  local mode=$1 corner=$2 model=$3 dir=$4
  VRU_ODB=$odb VRU_SDC_DIR=$PWD/sdc VRU_MODE=$mode VRU_CORNER=$corner VRU_SPEF=$out/spef/vru_$corner.spef \
    VRU_MODEL_SDC=$out/model/vru_ports_model.sdc VRU_CHECK_ROLE=model VRU_CHECK_DIR=$dir VRU_MODEL=$model \
    timeout 900 sta -no_init -exit -threads 1 scripts/check_timing_model.tcl
}

# each case has its own check folder with the flat table and wrapper of its mode and corner
case_dir() {
  local name=$1 flat=$2
  mkdir -p "$faults/$name"
  cp "$out/model_check/$flat.flat" "$out/model_check/$flat.v" "$faults/$name/"
}

case_dir model_as_built func_slow
expect pass model_as_built MODEL model_check func slow "$out/lib/vru_func_slow.lib" "$faults/model_as_built"

# the late model without the arcs of acl_req_valid
case_dir model_arcs func_slow
cp "$out/lib/vru_func_slow_early.lib" "$faults/model_arcs/vru_func_slow_early.lib"
python3 - "$out/lib/vru_func_slow.lib" "$faults/model_arcs/vru_func_slow.lib" <<'EOF'
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("acl_req_valid")')
depth = 0
end = start
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
block = text[start:end + 1]
kept = []
position = 0
while True:
    found = block.find("timing", position)
    if found < 0:
        kept.append(block[position:])
        break
    kept.append(block[position:found])
    depth = 0
    for close in range(block.index("{", found), len(block)):
        depth += {"{": 1, "}": -1}.get(block[close], 0)
        if depth == 0:
            break
    position = close + 1
stripped = "".join(kept)
if stripped == block:
    sys.exit("no timing group in acl_req_valid")
open(sys.argv[2], "w").write(text[:start] + stripped + text[end + 1:])
EOF
expect fail model_arcs MODEL model_check func slow "$faults/model_arcs/vru_func_slow.lib" "$faults/model_arcs"

# the slow models against the fast corner's flat timing
case_dir model_corner func_fast
cp "$out/lib/vru_func_slow.lib" "$out/lib/vru_func_slow_early.lib" "$faults/model_corner/"
expect fail model_corner MODEL model_check func fast "$faults/model_corner/vru_func_slow.lib" "$faults/model_corner"

# scan description: chain 3 cut at its scan_in port
cat > "$faults/cut_chain.py" <<'EOF_PY'
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
net = db.getChip().getBlock().findBTerm("scan_in[3]").getNet()
for iterm in list(net.getITerms()):
    iterm.disconnect()
odb.write_db(db, sys.argv[2])
EOF_PY
timeout 600 openroad -no_init -exit -python "$faults/cut_chain.py" "$odb" "$faults/scan_cut.odb" \
  > "$faults/scan_cut_write.log" 2>&1 || { echo "handoff-faults: cannot write the cut database"; status=1; }
scan_description() {
  timeout 900 openroad -no_init -exit -python scripts/scan_description.py "$1" "$2"
}
expect pass scan_as_built SCAN scan_description "$odb" "$faults/scan_as_built"
expect fail scan_cut SCAN scan_description "$faults/scan_cut.odb" "$faults/scan_cut"
rm -f "$faults/scan_cut.odb"

# comparison of the abstracts
# A pin moved by one pitch along its edge passes the LEF check, so only the comparison sees it.
compare_lef() {
  python3 scripts/compare_lef.py "$out/lef/vru.lef" "$1" "$faults/$2.txt"
}
python3 - "$out/lef/vru.lef" "$faults" <<'EOF' || { echo "handoff-faults: cannot write the doctored abstracts"; status=1; }
import re
import sys

source, folder = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

def write(name, text):
    with open(f"{folder}/{name}.lef", "w") as handle:
        handle.write("\n".join(text))

def rect_of(start):
    return next(n for n in range(start, len(lines)) if lines[n].strip().startswith("RECT"))

signal = [n for n, l in enumerate(lines) if l.startswith("  PIN ") and l.split()[1] not in ("VDD", "VSS")]
size = next(n for n, l in enumerate(lines) if l.strip().startswith("SIZE"))
width, height = float(lines[size].split()[1]), float(lines[size].split()[3])

# the first signal pin one pitch further along its edge
moved = list(lines)
rect = rect_of(signal[0])
x1, y1, x2, y2 = map(float, moved[rect].split()[1:5])
if x1 <= 0.001 or x2 >= width - 0.001:
    y1, y2 = y1 + 0.096, y2 + 0.096
else:
    x1, x2 = x1 + 0.096, x2 + 0.096
moved[rect] = re.sub(r"RECT.*;", f"RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;", moved[rect])
write("compare_lef_pin", moved)

# the first two signal pins of the file in each other's place
swapped = list(lines)
first, second = rect_of(signal[0]), rect_of(signal[1])
swapped[first], swapped[second] = lines[second], lines[first]
write("compare_lef_order", swapped)

# one obstruction fewer
fewer = list(lines)
del fewer[rect_of(lines.index("  OBS"))]
write("compare_lef_obstruction", fewer)

# the outline one row taller
taller = list(lines)
taller[size] = re.sub(r"BY\s+\S+", f"BY {height + 0.27:.3f}", lines[size])
write("compare_lef_outline", taller)
EOF
expect pass compare_lef_as_built COMPARE compare_lef "$out/lef/vru.lef" compare_lef_as_built
expect pass lef_check_moved_pin LEF lef_check "$faults/compare_lef_pin.lef"
for name in compare_lef_pin compare_lef_order compare_lef_obstruction compare_lef_outline; do
  expect fail $name COMPARE compare_lef "$faults/$name.lef" $name
done

# the abstract of a later database that keeps the released obstructions: the released abstract keeps
# itself, and one with an M5 obstruction over the whole outline is refused
keep_obstructions() {
  python3 scripts/lef_keep_obstructions.py "$out/lef/vru.lef" "$1" "$faults/$2.out.lef"
}
python3 - "$out/lef/vru.lef" "$faults/keep_obstructions_outside.lef" <<'EOF' || { echo "handoff-faults: cannot write the abstract with an added obstruction"; status=1; }
import sys

lines = open(sys.argv[1]).read().split("\n")
size = next(line for line in lines if line.strip().startswith("SIZE")).split()
where = lines.index("  OBS")
lines[where + 1:where + 1] = ["    LAYER M5 ;", f"     RECT  0.000 0.000 {size[1]} {size[3]} ;"]
open(sys.argv[2], "w").write("\n".join(lines))
EOF
expect pass keep_obstructions_as_built COMPARE keep_obstructions "$out/lef/vru.lef" keep_obstructions_as_built
expect fail keep_obstructions_outside COMPARE keep_obstructions "$faults/keep_obstructions_outside.lef" \
  keep_obstructions_outside

# comparison of the timing models, which allows 2 ps and 1.2 fF
compare_models() {
  python3 scripts/compare_models.py "$out/lib" "$1" sdc/vru_ports.sdc "$faults/$2" "${@:3}"
}
expect pass compare_models_as_built COMPARE compare_models "$out/lib" compare_models_as_built \
  func_slow func_fast shift_slow shift_fast capture_slow capture_fast bist_slow bist_fast

# a copy of the func_slow models with one figure of the late model moved: name, figure, amount
doctor_model() {
  mkdir -p "$faults/$1"
  cp "$out/lib/vru_func_slow_early.lib" "$faults/$1/"
  python3 - "$out/lib/vru_func_slow.lib" "$faults/$1/vru_func_slow.lib" "$2" "$3" "$1" <<'EOF' \
    || { echo "handoff-faults: cannot write the doctored model $1"; status=1; }
import re
import sys

source, target, figure, amount, name = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5]
text = open(source).read()
pins = list(re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text))
for number, pin in enumerate(pins):
    end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
    body = text[pin.start():end]
    if figure in ("setup", "capacitance") and "setup_rising" in body:
        break
    if figure == "output" and "rising_edge" in body:
        break
else:
    sys.exit(f"no pin with a {figure} figure")
if figure == "capacitance":
    spot = re.compile(r"capacitance\s*:\s*(-?[\d.]+)").search(text, pin.start(), end)
    value = f"{float(spot.group(1)) + amount:.4f}"
else:
    anchor = text.index("setup_rising" if figure == "setup" else "rising_edge", pin.start(), end)
    table = "rise_constraint" if figure == "setup" else "cell_rise"
    spot = re.compile(table + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]*)"').search(text, anchor, end)
    value = ",".join(f"{float(entry) + amount:.5f}" for entry in spot.group(1).split(","))
open(target, "w").write(text[:spot.start(1)] + value + text[spot.end(1):])
print(f"doctored {name}: {figure} of {pin.group(1)} moved by {amount}")
EOF
}
doctor_model compare_model_setup setup 2.5
doctor_model compare_model_output output 2.5
doctor_model compare_model_within output 1.5
doctor_model compare_model_capacitance capacitance 1.5
mkdir -p "$faults/compare_model_arcs"
cp "$faults/model_arcs/vru_func_slow.lib" "$faults/model_arcs/vru_func_slow_early.lib" "$faults/compare_model_arcs/" \
  || { echo "handoff-faults: no model without acl_req_valid's arcs"; status=1; }
expect pass compare_model_within COMPARE compare_models "$faults/compare_model_within" compare_model_within.out func_slow
for name in compare_model_setup compare_model_output compare_model_capacitance compare_model_arcs; do
  expect fail $name COMPARE compare_models "$faults/$name" $name.out func_slow
done

# comparison of the scan descriptions, on copies of the description of the database as built
compare_scan() {
  timeout 900 openroad -no_init -exit -python scripts/compare_scan.py "$odb" "$1" "$odb" "$2" "$faults/$3.txt"
}
python3 - "$out/scan" "$faults" <<'EOF' || { echo "handoff-faults: cannot write the doctored scan descriptions"; status=1; }
import csv
import io
import re
import shutil
import sys

source, folder = sys.argv[1], sys.argv[2]

# a copy of the description with the rows of its chains changed by edit
def doctored(name, edit):
    target = f"{folder}/{name}"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    titles, chains = {}, {}
    for chain in range(16):
        title, _, body = open(f"{source}/chain_{chain:02d}.csv").read().partition("\n")
        titles[chain], chains[chain] = title, list(csv.DictReader(io.StringIO(body)))
    edit(chains)
    summary = open(f"{source}/chains.txt").read()
    for chain, rows in chains.items():
        with open(f"{target}/chain_{chain:02d}.csv", "w", newline="") as handle:
            handle.write(titles[chain] + "\n")
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
        flops = sum(1 for row in rows if row["kind"] == "flop")
        summary = re.sub(rf"(?m)^(\s+{chain} scan_in\[{chain}\]\s+scan_out\[{chain}\]\s+)\d+", rf"\g<1>{flops}", summary)
    open(f"{target}/chains.txt", "w").write(summary)

def swap(chains):
    chains[3][10], chains[3][11] = chains[3][11], chains[3][10]

def move_inside(chains):
    chains[9].insert(200, chains[5].pop(200))

def move_at_seam(chains):
    chains[5].insert(0, chains[4].pop())

def drop(chains):
    chains[7].pop(100)

doctored("compare_scan_swap", swap)
doctored("compare_scan_move", move_inside)
doctored("compare_scan_seam", move_at_seam)
doctored("compare_scan_drop", drop)
EOF
expect pass compare_scan_as_built COMPARE compare_scan "$out/scan" "$out/scan" compare_scan_as_built
expect pass compare_scan_seam COMPARE compare_scan "$out/scan" "$faults/compare_scan_seam" compare_scan_seam
# A flop left out of the released copy stands for one that the ECO adds.
expect pass compare_scan_added COMPARE compare_scan "$faults/compare_scan_drop" "$out/scan" compare_scan_added
for name in compare_scan_swap compare_scan_move compare_scan_drop; do
  expect fail $name COMPARE compare_scan "$out/scan" "$faults/$name" $name
done

exit $status
