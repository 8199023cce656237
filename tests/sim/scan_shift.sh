#!/usr/bin/env bash
# Scan shift simulation through every chain
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/sim
threads=${THREADS:-2}
tile_results=$root/build/perm_tile/results/asap7/perm_tile/base
top_results=$root/build/perm_top/results/asap7/perm_top/base
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
levels=${*:-tile top}
bench=${SCAN_LOAD_BENCH:-$root/tb/perm_top_tb.sv}

# Give every flop and latch output 10 ps of delay
# The models have no delay at all, so a register whose clock passes more tree
# buffers than its neighbour's takes the neighbour's new value in the same
# edge. The delay keeps each shift edge to one flop, as the routed timing does.
mkdir -p "$root"/build/sim/scan
sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' \
  "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$root"/build/sim/scan/seq_delayed.v
if ! grep -q 'buf #0.01 (QN' "$root"/build/sim/scan/seq_delayed.v; then
  echo "scan_shift: FAIL, the flop models did not take the output delay"
  exit 1
fi

models=(
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v
  "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v
  "$root"/build/sim/scan/seq_delayed.v
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
)

# Newest database of a level with its chains stitched
# The chains are stitched after global placement, so earlier stages are never used.
latest_odb() {
  for stage in 6_final 5_3_fillcell 5_route 5_2_route 5_1_grt 4_cts 4_1_cts 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
    if [ -f "$1/$stage.odb" ]; then
      echo "$1/$stage.odb"
      return
    fi
  done
}

# Bring a level's stitched netlist and chain description into its work folder
# The flow may be rewriting its results, so the database and the description are copied first.
prepare() {
  local level=$1 results=$2 netlist=$3 chains=$4 work=$5
  mkdir -p "$work"
  rm -f "$work"/stitched.v "$work"/chains.txt
  if [ -n "$netlist" ]; then
    cp "$netlist" "$work"/stitched.v
    echo "scan_shift: $level netlist $netlist"
  else
    local odb
    odb=$(latest_odb "$results")
    if [ -z "$odb" ]; then
      echo "scan_shift: FAIL $level, no stitched database in $results"
      return 1
    fi
    cp "$odb" "$work"/stitched.odb
    if [ -f "$results"/scan_chains.txt ] && [ -z "$chains" ]; then
      cp "$results"/scan_chains.txt "$work"/chains.txt
    fi
    echo "scan_shift: writing the $level netlist from $odb"
    SCAN_ODB=$work/stitched.odb SCAN_NETLIST=$work/stitched.v TMPDIR=/tmp \
      openroad -no_init -threads "$threads" -exit "$here"/write_netlist.tcl > "$work"/write_netlist.log 2>&1 || {
      tail -n 20 "$work"/write_netlist.log
      echo "scan_shift: FAIL $level, the netlist could not be written"
      return 1
    }
  fi
  if [ -n "$chains" ]; then
    cp "$chains" "$work"/chains.txt
  fi
  if [ -f "$work"/chains.txt ]; then
    echo "scan_shift: $level chains as the flow describes them"
  else
    echo "scan_shift: no $level chain description, the chains are traced from the SI pins"
  fi

  # The platform models only the RVT cells, and the other threshold voltages have the same function.
  sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /g' "$work"/stitched.v > "$work"/netlist.v
}

failed=0
tile_work=$root/build/sim/scan/tile
top_work=$root/build/sim/scan/top

# The top's netlist holds the tiles as instances, so the tile is always prepared.
prepare tile "$tile_results" "${TILE_NETLIST:-}" "${TILE_CHAINS:-}" "$tile_work" || exit 1

for level in $levels; do
  work=$root/build/sim/scan/$level
  descriptions=()
  case $level in
    tile)
      netlists=("$tile_work"/netlist.v)
      top=perm_tile
      defines=(-DTILE_ALONE)
      ;;
    top)
      if ! prepare top "$top_results" "${TOP_NETLIST:-}" "${TOP_CHAINS:-}" "$top_work"; then
        failed=1
        continue
      fi
      netlists=("$top_work"/netlist.v "$tile_work"/netlist.v)
      top=perm_top
      defines=()
      if [ -f "$top_work"/chains.txt ]; then
        descriptions+=(--chains perm_top="$top_work"/chains.txt)
      fi
      ;;
    *)
      echo "scan_shift: unknown level $level (tile or top)"
      exit 1
      ;;
  esac
  if [ -f "$tile_work"/chains.txt ]; then
    descriptions+=(--chains perm_tile="$tile_work"/chains.txt)
  fi

  # Trace the chains and hold them to their descriptions
  echo "scan_shift: tracing the $level chains"
  if ! python3 "$here"/scan_chains.py --netlist "${netlists[@]}" --top "$top" "${descriptions[@]}" \
      --derived "$work"/derived_chains.txt --out "$work"/chains.svh; then
    echo "scan_shift: FAIL $level, the chains do not match their description"
    failed=1
    continue
  fi

  # Hold the testbench's shift load to the longest chain
  # test=shift must fill every chain with random data before its measured window.
  longest=$(sed -n 's/^localparam int LONGEST = \([0-9]*\);/\1/p' "$work"/chains.svh)
  load=$(sed -n 's/^ *localparam int *SCAN_LOAD_CYCLES = \([0-9]*\);.*/\1/p' "$bench")
  if [ -z "$longest" ] || [ -z "$load" ]; then
    echo "scan_shift: FAIL $level, the longest chain or the testbench's SCAN_LOAD_CYCLES was not found"
    failed=1
    continue
  fi
  if [ "$load" -lt "$longest" ]; then
    echo "scan_shift: FAIL $level, test=shift loads $load shift cycles, and the longest chain holds $longest flops"
    failed=1
    continue
  fi
  echo "scan_shift: test=shift loads $load shift cycles, longest $level chain $longest flops"

  # Compile and shift
  echo "scan_shift: compiling $level"
  start=$(date +%s)
  if ! iverilog -g2012 "${defines[@]}" -I "$work" -s scan_shift_tb -o "$work"/sim.vvp "$root"/rtl/perm_pkg.sv \
      "${netlists[@]}" "${models[@]}" "$here"/scan_shift_tb.sv > "$work"/compile.log 2>&1; then
    grep -v "sorry:" "$work"/compile.log | tail -n 20
    echo "scan_shift: FAIL $level, Icarus could not compile it"
    failed=1
    continue
  fi
  echo "scan_shift: shifting $level"
  status=0
  timeout 7200 vvp -n "$work"/sim.vvp 2>&1 | tee "$work"/sim.log | grep --line-buffered "^scan_shift:" || status=$?
  echo "scan_shift: $level took $(( $(date +%s) - start )) s"
  if [ "$status" -ne 0 ] || ! grep -q "^scan_shift: PASS" "$work"/sim.log; then
    echo "scan_shift: FAIL $level"
    failed=1
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "scan_shift: PASS ($levels)"
else
  echo "scan_shift: FAIL"
  exit 1
fi
