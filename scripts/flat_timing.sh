#!/usr/bin/env bash
# Flat timing sessions
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FLAT_WORK:-$root/build/flat_timing}
modes=${FLAT_MODES:-func shift capture}
corners=${FLAT_CORNERS:-slow typical fast}
timeout_seconds=${FLAT_TIMEOUT:-3600}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLAT_ALLOW_NO_SPEF=${FLAT_ALLOW_NO_SPEF:-0}

# Check settings
for name in FLAT_TOP_NETLIST FLAT_TILE_NETLIST; do
  if [[ -z ${!name:-} ]]; then
    echo "flat: $name is not set"
    exit 1
  fi
done
top_spef=${FLAT_TOP_SPEF:-}
tile_spef=${FLAT_TILE_SPEF:-}

# Keep to two sessions
# Each session holds one corner and one mode, because a generated clock's
# latency mixes corners when several are loaded.
slots=${FLAT_JOBS:-2}
if (( slots > 2 )); then
  slots=2
fi
if (( slots < 1 )); then
  slots=1
fi

echo "flat: top netlist  $FLAT_TOP_NETLIST"
echo "flat: tile netlist $FLAT_TILE_NETLIST"
echo "flat: top SPEF     ${top_spef:-(none)}"
echo "flat: tile SPEF    ${tile_spef:-(none)}"
echo "flat: modes $modes, corners $corners, $slots sessions at a time, results in $work"
if [[ $FLAT_ALLOW_NO_SPEF == 1 ]]; then
  echo "flat: FLAT_ALLOW_NO_SPEF=1, so a missing SPEF gives ideal wires and no sign-off result"
fi

# Fill in a SPEF path for one corner
spef_path() {
  local path=$1 corner=$2
  local -A process=([slow]=SS [typical]=TT [fast]=FF)
  path=${path//\{corner\}/$corner}
  echo "${path//\{process\}/${process[$corner]:-unknown}}"
}

run_session() {
  local mode=$1 corner=$2
  local out=$work/$mode/$corner
  local started=$SECONDS
  rm -rf "$out"
  mkdir -p "$out"

  # Show progress lines and keep the rest in the log
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
    FLAT_SDC=$root/flow/constraints/perm_top_$mode.sdc \
    FLAT_TOP_SPEF=$(spef_path "$top_spef" "$corner") \
    FLAT_TILE_SPEF=$(spef_path "$tile_spef" "$corner") \
    timeout "$timeout_seconds" sta -threads 1 -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" 2>&1 \
    | tee "$out/session.log" \
    | grep --line-buffered -E '^(flat |Error|  )' | sed -u -E "/^flat /! { s|^  ||; s|^|  $mode/$corner | }"
  local status=${PIPESTATUS[0]}
  echo "$status" > "$out/status"
  if (( status == 124 )); then
    echo "flat $mode/$corner timed out after $timeout_seconds s"
  fi
  echo "flat $mode/$corner ended with exit $status after $((SECONDS - started)) s"
}

# Run sessions
# A constraint file may source others by a path from the project's root.
cd "$root"
mkdir -p "$work"
for mode in $modes; do
  for corner in $corners; do
    while (( $(jobs -rp | wc -l) >= slots )); do
      wait -n
    done
    run_session "$mode" "$corner" &
  done
done
wait

# Collect results
# A session counts only with its result file, every figure in it and a
# matching exit status. Anything else is a failed step.
failed=0
no_spef=0
setup_slacks=""
hold_slacks=""
table=$work/summary.txt
row() {
  printf '%-8s %-8s %-10s %10s %12s %10s %12s %11s %10s  %s\n' "$@" | tee -a "$table"
}
: > "$table"
row mode corner parasitics setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold verdict
for mode in $modes; do
  for corner in $corners; do
    out=$work/$mode/$corner
    declare -A figure=()
    if [[ -f $out/result ]]; then
      while read -r key value; do
        figure[$key]=$value
      done < "$out/result"
    fi
    verdict=${figure[verdict]:-ERROR}
    for key in parasitics setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold; do
      if [[ -z ${figure[$key]:-} ]]; then
        verdict=ERROR
      fi
    done
    status=$(cat "$out/status" 2>/dev/null || echo none)
    if [[ $verdict == PASS && $status != 0 ]] || [[ $verdict == FAIL && $status != 1 ]]; then
      verdict=ERROR
    fi
    if [[ $verdict != ERROR ]]; then
      for key in setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold; do
        if [[ ${figure[$key]} == none || ${figure[$key]} == -* ]]; then
          verdict=FAIL
        fi
      done
      for key in setup_wns cross_setup; do
        setup_slacks+="${figure[$key]} $mode/$corner"$'\n'
      done
      for key in hold_wns cross_hold; do
        hold_slacks+="${figure[$key]} $mode/$corner"$'\n'
      done
    fi
    if [[ $verdict != PASS ]]; then
      failed=1
    fi
    if [[ ${figure[parasitics]:-} == ideal ]]; then
      no_spef=1
    fi
    row "$mode" "$corner" "${figure[parasitics]:--}" \
      "${figure[setup_wns]:--}" "${figure[setup_tns]:--}" "${figure[hold_wns]:--}" "${figure[hold_tns]:--}" \
      "${figure[cross_setup]:--}" "${figure[cross_hold]:--}" "$verdict"
    if [[ $verdict == ERROR ]]; then
      grep -m 3 -E '^Error|error' "$out/session.log" 2>/dev/null | sed 's/^/    /'
    fi
    unset figure
  done
done

# Report margins
worst_setup=$(grep -v -e '^none' -e '^$' <<< "$setup_slacks" | sort -g | head -n 1)
worst_hold=$(grep -v -e '^none' -e '^$' <<< "$hold_slacks" | sort -g | head -n 1)
echo "flat: slacks in ps, and every slack must be 0 or above"
read -r setup_value setup_where <<< "${worst_setup:-unknown -}"
read -r hold_value hold_where <<< "${worst_hold:-unknown -}"
echo "flat: setup margin $setup_value ps ($setup_where)" | tee -a "$table"
echo "flat: hold margin  $hold_value ps ($hold_where)" | tee -a "$table"
if (( no_spef )); then
  echo "##########################################################"
  echo "## Sessions ran without parasitics (FLAT_ALLOW_NO_SPEF=1)."
  echo "## These figures are NOT a sign-off result."
  echo "##########################################################"
fi
if (( failed )); then
  echo "flat: FAIL"
  exit 1
fi
if (( no_spef )); then
  echo "flat: no verdict without parasitics"
  exit 2
fi
echo "flat: PASS"
