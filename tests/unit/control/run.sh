#!/bin/bash
# ============================================================================
# run.sh    Block smoke test in the simulator and in Verilator
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/control
out=${OUT:-$root/build/control/smoke}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

# The simulator command comes from the tool include (SIM)
sim=${SIM:?SIM must name the simulator command}

# The clock gate instantiates the kit's ICG cell, whose model is read from
# the kit at run time.
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "missing kit cell models: $cells"
  exit 1
fi

sources=()
while read -r line; do
  sources+=("$here/$line")
done < "$here/files.f"

mkdir -p "$out"
status=0

# Four-state simulation
if $sim -F "$here/files.f" -v "$cells" --top douz_gme_smoke_tb +cases="$root/tests/cases" \
     > "$out/sim.log" 2>&1 && grep -q '^SMOKE PASS' "$out/sim.log"; then
  echo "simulator: $(grep '^result beats' "$out/sim.log")"
else
  echo "simulator: FAIL (see $out/sim.log)"
  status=1
fi

# Verilator build and run
if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-SPECIFYIGN \
     --top-module douz_gme_smoke_tb -Mdir "$out/verilator" "${sources[@]}" -v "$cells" \
     > "$out/verilator_build.log" 2>&1 \
   && "$out/verilator/Vdouz_gme_smoke_tb" +cases="$root/tests/cases" > "$out/verilator.log" 2>&1 \
   && grep -q '^SMOKE PASS' "$out/verilator.log"; then
  echo "Verilator: $(grep '^result beats' "$out/verilator.log")"
else
  echo "Verilator: FAIL (see $out/verilator_build.log and verilator.log)"
  status=1
fi

# Six-pass zoom about the frame centre, in the simulator only
if $sim -F "$here/files.f" -v "$cells" --top douz_gme_smoke_tb +cases="$root/tests/cases" \
     +field=f_zoom +config=c_wide > "$out/zoom.log" 2>&1 \
   && grep -q '^result beats 1025, mismatches 0$' "$out/zoom.log" \
   && grep -q '^SMOKE PASS' "$out/zoom.log"; then
  echo "zoom: $(grep '^result beats' "$out/zoom.log")"
else
  echo "zoom: FAIL, $(grep '^result beats' "$out/zoom.log" || echo 'no result line') (see $out/zoom.log)"
  status=1
fi

exit $status
