#!/bin/bash
# ============================================================================
# run.sh    Datapath unit bench in the simulator and in Verilator
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
out=${OUT:-$root/build/datapath/unit}
seed=${SEED:-1}
passes=${PASSES:-16}

# The simulator command comes from the tool include (SIM), pinned to one thread
sim=${SIM:?SIM must name the simulator command}

mkdir -p "$out"
python3 "$here/gen_vectors.py" --out "$out" --seed "$seed" --passes "$passes"

sources=()
while read -r line; do
  sources+=("$here/$line")
done < "$here/files.f"

status=0
cd "$out"

# Four-state simulation at both lane counts
for lanes in 12 8; do
  if $sim -F "$here/files.f" --top tb_datapath -G LANES=$lanes > "sim_$lanes.log" 2>&1 \
     && grep -q '^PASS' "sim_$lanes.log"; then
    echo "simulator LANES=$lanes: $(grep '^RESULT' "sim_$lanes.log")"
  else
    echo "simulator LANES=$lanes: FAIL (see $out/sim_$lanes.log)"
    status=1
  fi
done

# Verilator build and run
for lanes in 12 8; do
  if verilator --binary --timing --assert -j 2 --top-module tb_datapath -GLANES=$lanes -Mdir "$out/verilator_$lanes" "${sources[@]}" > "verilator_build_$lanes.log" 2>&1 \
     && "$out/verilator_$lanes/Vtb_datapath" > "verilator_$lanes.log" 2>&1 \
     && grep -q '^PASS' "verilator_$lanes.log"; then
    echo "Verilator LANES=$lanes: $(grep '^RESULT' "verilator_$lanes.log")"
  else
    echo "Verilator LANES=$lanes: FAIL (see $out/verilator_build_$lanes.log and verilator_$lanes.log)"
    status=1
  fi
done

exit $status
