#!/bin/bash
# Cell models for gate-level simulation, written into the folder given
set -euo pipefail

out=${1:?usage: netsim_cells.sh OUTPUT_DIR}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

sources=("$kit"/asap7sc7p5t_*_RVT_*.v "$kit/empty.v")
for file in "${sources[@]}"; do
  [ -s "$file" ] || { echo "netsim_cells: missing $file" >&2; exit 1; }
done

# The kit has RVT models only, so the LVT and SLVT cells get renamed copies. Register and
# latch outputs get 10 ps, because with zero delay a flop behind a deeper clock branch would
# take its neighbour's new value in the same time step.
for flavour in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
      "${sources[@]}" > "$out/cells_${flavour}.v"
done

delayed=$(grep -c 'buf #0.01' "$out/cells_R.v")
if [ "$delayed" -ne 23 ]; then
  echo "netsim_cells: expected 23 register outputs in the kit models, found $delayed" >&2
  exit 1
fi
