#!/usr/bin/env bash
# Capture entry proof of the clock controllers
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/formal_capture_entry
rm -rf "$work"
mkdir -p "$work"
cd "$root/tests/formal"

# Start the launch pulse one edge early, which the proof must reject
original='assign enable = !test_mode || (pulses_left != '"'"'0);'
early='assign enable = !test_mode || (pulses_left != '"'"'0) || capture_start;'
if ! grep -qF "$original" "$root/rtl/perm_clock_controller.sv"; then
  echo "capture_entry: FAIL, the enable line of perm_clock_controller.sv has changed, so the bad input cannot be made"
  exit 1
fi
python3 - "$root/rtl/perm_clock_controller.sv" "$work/perm_clock_controller.sv" "$original" "$early" <<'PY'
import sys
source, target, original, early = sys.argv[1:]
text = open(source).read()
open(target, "w").write(text.replace(original, early, 1))
PY
if ! grep -qF "$early" "$work/perm_clock_controller.sv"; then
  echo "capture_entry: FAIL, the bad input was not written"
  exit 1
fi

# Run each task and compare with its expected result
status=0
for entry in core_prove:PASS core_cover:PASS ring_prove:PASS ring_cover:PASS early_prove:FAIL; do
  task=${entry%%:*}
  expected=${entry##*:}
  echo "capture_entry: $task, expecting $expected"
  set +e
  sby -f --prefix "$work/run" capture_entry.sby "$task" > "$work/$task.log" 2>&1
  set -e
  result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "capture_entry: FAIL, $task gave no result (see $work/$task.log)"
    status=1
  elif [ "$result" != "$expected" ]; then
    echo "capture_entry: FAIL, $task returned $result"
    status=1
  else
    echo "capture_entry: $task returned $result as expected"
  fi
done
if [ $status -eq 0 ]; then
  echo "capture_entry: PASS"
else
  echo "capture_entry: FAIL"
fi
exit $status
