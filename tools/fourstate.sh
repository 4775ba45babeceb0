#!/bin/sh
# usage: [SOURCE=DIR] tools/fourstate.sh OUTDIR [REPLACEMENT.sv ...]
set -u

out=$1
shift
mkdir -p "$out"

replace=""
for file in "$@"; do
  replace="$replace --replace $file"
done
source=${SOURCE:-.}
python3 scripts/design_files.py --source "$source" --extra "$source/tb/ogc_xcheck_monitor.sv" $replace > "$out/files.f" || exit 1

# the core clock's period is passed last, as sign-off does
status=0
for test in idle reset_core; do
  log="$out/$test.log"
  timeout 600 poppy sim -f "$out/files.f" --top arendal_ogc_tb --seed 1 --threads 4 --build-threads 4 \
    -nospecify +test=$test +period_ns=8.695 > "$log" 2>&1
  code=$?
  grep "^x-check:" "$log"
  if [ $code -ne 0 ]; then
    echo "four-state check: $test exited with $code"
    grep -m 5 -E "error|BENCH FAIL" "$log"
    status=1
  elif ! tail -n 3 "$log" | grep -q "^x-check: PASS"; then
    echo "four-state check: $test has no passing x-check summary"
    status=1
  elif ! grep -q "^BENCH PASS" "$log"; then
    echo "four-state check: $test did not end in BENCH PASS"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "four-state check: no control output unknown after reset in idle and reset_core"
else
  echo "four-state check: FAIL"
fi
exit $status
