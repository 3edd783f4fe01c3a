#!/bin/bash
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 VIEWS_FOLDER [CHECK ...]" >&2
  exit 2
fi
views=$1
shift
checks=("$@")
if [ ${#checks[@]} -eq 0 ]; then
  checks=(gds block-SS block-TT block-FF)
  for corner in SS FF; do
    for mode in func shift mbist; do
      checks+=(timing-$corner-$mode)
    done
  done
fi
jobs=${VIEWS_JOBS:-3}
out=$views/checks

# Logs of an earlier run go first, so that none can pass for this one.
rm -rf "$out"
mkdir -p "$out"

run_check() {
  local name=$1
  local log=$out/$name.log
  case $name in
    gds)
      timeout 600 klayout -b -r flow/views/check_gds.py -rd views="$views" > "$log" 2>&1 ;;
    block-*)
      VIEWS_DIR=$views CHECK_CORNER=${name#block-} CHECK_DIR=$out \
        timeout 600 openroad -exit -no_init -no_splash -threads 1 flow/views/check_block.tcl > "$log" 2>&1 ;;
    timing-*)
      local corner_mode=${name#timing-}
      VIEWS_DIR=$views CHECK_CORNER=${corner_mode%-*} CHECK_MODE=${corner_mode#*-} \
        timeout 900 sta -no_init -no_splash -threads 1 -exit flow/views/check_timing.tcl > "$log" 2>&1 ;;
    *)
      echo "unknown check $name" > "$log"
      false ;;
  esac
  echo $? > "$out/$name.status"
}

for name in "${checks[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_check "$name" &
done
wait

# SUMMARY
# A check that ends without its verdicts, or with an exit status that they don't explain, fails.
passed=0
failed=0
for name in "${checks[@]}"; do
  log=$out/$name.log
  status=$(cat "$out/$name.status" 2>/dev/null || echo none)
  grep -E '^(PASS|FAIL|info) ' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if ! grep -qE '^(PASS|FAIL) ' "$log" || { [ "$status" != 0 ] && ! grep -q '^FAIL ' "$log"; }; then
    echo "FAIL $name: stopped without a verdict (exit $status), see $log"
    failed=$((failed + 1))
  fi
done
echo "views read-back: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
