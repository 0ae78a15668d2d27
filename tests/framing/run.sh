#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the reference framing testbench
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

build=build/framing_tb
mkdir -p "$build"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bsr_framing_tb -Mdir "$build" -o bsr_framing_tb \
  rtl/*.sv tb/macros/*.sv tb/cells/icg_model.sv tests/cells/tie_models.sv \
  tests/framing/bsr_framing_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/bsr_framing_tb" ]; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in error_hunt reset_hunt new_set cut_early cut_late; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  timeout 60 "$build/bsr_framing_tb" "+test=$test" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-10s %6.2f s  %s\n' "$test" "$seconds" "$(grep '^test ' "$log")"
  else
    failed=$((failed + 1))
    printf 'FAIL %-10s %6.2f s  exit %d\n' "$test" "$seconds" "$status"
    grep -E "BENCH FAIL|^test |%Error" "$log" | head -10
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
