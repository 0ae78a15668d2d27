#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the partition testbench
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

build=build/part_tb
mkdir -p "$build"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bsr_part_tb -Mdir "$build" -o bsr_part_tb \
  rtl/*.sv tb/macros/*.sv tb/cells/icg_model.sv tests/part/bsr_part_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for run in "+test=stream" "+test=bubbles +seed=7" "+test=bubbles_heavy +seed=3" "+test=late_grant" "+test=mbist"; do
  log="$build/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
  timeout 600 "$build/bsr_part_tb" $run > "$log" 2>&1
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $run: $(grep '^test ' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $run"
    grep -E "BENCH FAIL|^test |Error" "$log" | head -10
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
