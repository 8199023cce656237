#!/usr/bin/env bash
# Testbench runs against hand-made mutants
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${MUTANT_WORK:-/tmp/mutant_tests/script}
jobs=${BENCH_JOBS:-2}
status=0

# The launch-space term of the operand buffer matters only at W = 8, where the next part may be
# accepted one edge after a launch. At W = 2 and 4 ctl_open is low in every launch cycle, so this
# mutant is built at W = 8 and must fail full_stream there.
names=(launch_space)
widths=(8)
files=(rtl/perm_tile_operand_buffer.sv)
originals=("assign launch_space = mode_fw ? ~|launch_valid : ~&launch_valid;")
mutations=("assign launch_space = mode_fw ? 1'b0 : ~&launch_valid;")
runs=(full_stream)

# Copy the sources, set the width and apply one mutation
prepare() {
  local dir=$1 width=$2 file=$3 original=$4 mutation=$5
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -rL "$root/rtl" "$root/tb" "$dir/"
  sed -i -E "s/(localparam int SLICE_WIDTH *= *)[0-9]+;/\1$width;/" "$dir/rtl/perm_pkg.sv"
  grep -Eq "localparam int SLICE_WIDTH *= *$width;" "$dir/rtl/perm_pkg.sv" || return 1
  [ -z "$file" ] && return 0
  python3 - "$dir/$file" "$original" "$mutation" <<'EOF'
import pathlib, sys
path, original, mutation = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
text = path.read_text()
if text.count(original) != 1:
    sys.exit(f"{path}: the line to mutate occurs {text.count(original)} times")
path.write_text(text.replace(original, mutation))
EOF
}

# Build the bench in the order that the package needs
build() {
  local dir=$1
  local sources=(rtl/perm_pkg.sv)
  for file in "$dir"/rtl/*.sv; do
    [ "$(basename "$file")" = perm_pkg.sv ] || sources+=("rtl/$(basename "$file")")
  done
  sources+=(tb/perm_tb_model.sv tb/perm_tb_ring_monitor.sv tb/perm_top_tb.sv)
  (cd "$dir" && TMPDIR=/tmp verilator --binary --timing -Wno-fatal -j "$jobs" --top-module perm_top_tb \
    --Mdir obj "${sources[@]}" > build.log 2>&1)
}

# Run one bench run and print pass or fail
verdict() {
  local dir=$1 run=$2
  local log=$dir/$run.log
  (cd "$root" && timeout 300 "$dir/obj/Vperm_top_tb" +test="$run" +period_ns=1 > "$log" 2>&1)
  local code=$?
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|%Error|%Fatal' "$log"; then
    echo pass
  else
    echo fail
  fi
}

for i in "${!names[@]}"; do
  name=${names[$i]}
  width=${widths[$i]}
  run=${runs[$i]}

  # Check the real RTL first
  for kind in real mutant; do
    dir=$work/$name.$kind
    echo "$name: building the $kind RTL at W=$width in $dir"
    if [ $kind = real ]; then
      prepare "$dir" "$width" "" "" ""
    else
      prepare "$dir" "$width" "${files[$i]}" "${originals[$i]}" "${mutations[$i]}"
    fi
    if [ $? -ne 0 ] || ! build "$dir"; then
      echo "$name: FAIL (could not build the $kind RTL, see $dir)"
      status=1
      continue 2
    fi
    result=$(verdict "$dir" "$run")
    echo "$name: $run on the $kind RTL: $result"
    if [ $kind = real ] && [ "$result" != pass ]; then
      echo "$name: FAIL ($run fails on the real RTL, see $dir/$run.log)"
      status=1
      continue 2
    fi
    if [ $kind = mutant ] && [ "$result" = pass ]; then
      echo "$name: FAIL ($run passes on the mutant)"
      status=1
      continue 2
    fi
  done
  echo "$name: caught by $run"
done

if [ $status -eq 0 ]; then
  echo "mutant tests: PASS"
else
  echo "mutant tests: FAIL"
fi
exit $status
