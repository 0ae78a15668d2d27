#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds the testbench once and runs every test
# ============================================================================

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BSR_TB_BUILD:-$root/build/tb}"
period_ns="${BSR_TB_PERIOD_NS:-0.889}"
jobs="${BSR_TB_JOBS:-3}"

tests=(virus stream offsets checker resets backpressure framing overflow regs bist saturation)

# build
mkdir -p "$build"
cd "$root"
if ! verilator --binary --timing -j "$jobs" -Wno-fatal --top-module bsr_tb \
    rtl/*.sv tb/macros/*.sv tb/cells/icg_model.sv tb/bsr_tb_model.sv tb/bsr_tb.sv \
    --Mdir "$build/obj_dir" -o bsr_tb > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

# runs
passed=0
failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj_dir/bsr_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-14s PASS  %6.2f s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %6.2f s  %s\n' "$test" "$seconds" "$(grep -m 1 'BENCH ERROR' "$log")"
  fi
  grep -h '^FIGURE' "$log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
