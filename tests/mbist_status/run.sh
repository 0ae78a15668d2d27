#!/bin/bash
# ============================================================================
# run.sh
# Builds and runs the BIST status testbench
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

build=build/mbist_status_tb
mkdir -p "$build"

verilator --binary --timing -j 3 -Wno-fatal \
  --top-module bsr_mbist_status_tb -Mdir "$build" -o bsr_mbist_status_tb \
  rtl/bsr_sync.sv rtl/bsr_clk_gate.sv rtl/bsr_tie.sv rtl/bsr_tap.sv rtl/bsr_mbist_ctrl.sv \
  tb/cells/icg_model.sv tests/cells/tie_models.sv tests/mbist_status/bsr_mbist_status_tb.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/bsr_mbist_status_tb" ]; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Rated clk (0.889 ns) and a slow one against a fast and a slow tck
runs=(
  "+test=rerun +clk_ps=889 +tck_ps=20000"
  "+test=rerun +clk_ps=14000 +tck_ps=6000"
  "+test=skew +clk_ps=889 +tck_ps=20000 +seed=11"
  "+test=skew +clk_ps=889 +tck_ps=6000 +seed=12"
  "+test=skew +clk_ps=14000 +tck_ps=6000 +seed=13"
  "+test=skew +clk_ps=14000 +tck_ps=20000 +seed=14"
  "+test=ignored +clk_ps=889 +tck_ps=20000 +seed=21"
  "+test=ignored +clk_ps=14000 +tck_ps=6000 +seed=22"
  "+test=reset +clk_ps=889 +tck_ps=20000 +seed=31"
  "+test=reset +clk_ps=14000 +tck_ps=6000 +seed=32"
  "+test=again +clk_ps=14000 +tck_ps=6000 +seed=41"
  "+test=again +clk_ps=889 +tck_ps=6000 +seed=42"
)

passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$(echo "$run" | tr -d '+' | tr ' =' '_-').log"
  timeout 60 "$build/bsr_mbist_status_tb" $run > "$log" 2>&1
  if [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $run: $(grep '^test ' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $run: $(grep '^BENCH ' "$log" | tail -1)"
    grep -E "^MISS|^test |Error" "$log" | head -12
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
