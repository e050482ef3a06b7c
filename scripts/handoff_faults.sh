#!/bin/bash
# The hand-off checks on broken copies of the views of build/handoff, and the scan description on a
# copy of the database with one chain cut: each must fail its check with a FAIL line, and the views as
# built must pass.
set -u
cd "$(dirname "$0")/.."

out=${HANDOFF_OUT:-build/handoff}
odb=${HANDOFF_ODB:-build/flow/results/asap7/vru/eco/6_final.odb}
faults=$out/faults
rm -rf "$faults"
mkdir -p "$faults"
status=0

for file in "$odb" "$out/lef/vru.lef" "$out/lib/vru_func_slow.lib" "$out/lib/vru_func_slow_early.lib" \
            "$out/model/vru_ports_model.sdc" "$out/model_check/func_slow.flat" "$out/model_check/func_fast.flat"; do
  [ -f "$file" ] || { echo "handoff-faults: no $file (run make handoff first)"; exit 1; }
done

# name, prefix of the check's lines, command; a crash without a FAIL line is no catch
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
  elif [ $code -ne 0 ] && [ -n "$first" ]; then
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

exit $status
