#!/bin/bash
# ============================================================================
# run.sh    Reset synchroniser order bench in the simulator
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/reset
out=${OUT:-$root/build/reset}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
limit=${RESET_TIMEOUT:-600}

# The caller passes the tool include's simulator command (SIM) with its
# thread option, so that the run keeps to one thread.
sim=${SIM:?SIM must name the simulator command}

# The clock gate instantiates the kit's ICG cell, whose model is read from
# the kit at run time.
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
  echo "reset bench: FAIL, missing kit cell models $cells"
  exit 1
fi

mkdir -p "$out"
start=$SECONDS
status=0
timeout "$limit" $sim -F "$here/files.f" -v "$cells" --top douz_gme_reset_tb +cases="$root/tests/cases" \
  > "$out/sim.log" 2>&1 || status=$?
seconds=$((SECONDS - start))

grep -E '^(PASS|FAIL|ERROR|RESET|cases)' "$out/sim.log" | head -60 || true

# One pass line and nothing else counts as a pass
if [ $status -eq 0 ] && [ "$(grep -c '^RESET PASS' "$out/sim.log")" = 1 ] \
   && ! grep -q '^RESET FAIL' "$out/sim.log"; then
  echo "reset bench: PASS in $seconds s"
else
  [ $status -eq 124 ] && echo "simulation stopped after $limit s"
  echo "reset bench: FAIL in $seconds s (exit $status, see $out/sim.log)"
  exit 1
fi
