#!/usr/bin/env bash
# The core controller's synchronizer clock against the scan_en endpoints'
# clocks, at each corner (scripts/checks/capture_sync_clock.tcl). Reads the top sign-off's netlist
# and extraction, and the tile's views that the top's sign-off reads.
# Fails if any corner fails, times out, or gives no verdict.
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
signoff_dir=${SYNC_SIGNOFF_DIR:-$root/build/signoff/perm_top}
tile_results=${SYNC_TILE_RESULTS:-$root/build/perm_tile/results/asap7/perm_tile/base}
out=${SYNC_OUT:-$root/build/checks/capture_sync_clock}
export SYNC_SDC=${SYNC_SDC:-$root/flow/constraints/perm_top_capture.sdc}
export SYNC_NETLIST=$signoff_dir/layout/final.v
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

declare -A process=([slow]=SS [typical]=TT [fast]=FF)
failed=""
for corner in slow typical fast; do
  export SYNC_CORNER=$corner
  export SYNC_SPEF=$signoff_dir/parasitics/${process[$corner]}.spef
  export SYNC_TILE_LIB=$tile_results/perm_tile_$corner.lib
  log=$out/$corner.log
  timeout 1200 sta -threads 1 -no_init -no_splash -exit "$root/scripts/checks/capture_sync_clock.tcl" > "$log" 2>&1
  status=$?
  line=$(grep "^capture_sync_clock: $corner " "$log" | tail -n 1)
  if [[ -z $line ]]; then
    echo "capture_sync_clock: $corner FAIL no verdict (exit $status), last lines of $log:"
    tail -n 5 "$log"
    failed="$failed $corner"
  else
    echo "$line"
    if [[ $status -ne 0 || $line != *" PASS "* ]]; then
      failed="$failed $corner"
    fi
  fi
done
if [[ -n $failed ]]; then
  echo "capture_sync_clock: FAIL at${failed}"
  exit 1
fi
echo "capture_sync_clock: PASS at every corner"
