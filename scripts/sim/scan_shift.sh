#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of every chain of one level
# ============================================================================

set -euo pipefail

level=${1:?level bsr_part or bsr_top}
build=${BUILD:-build}
threads=${THREADS:-4}
part_db=${PART_DB:-$build/bsr_part/6_final.odb}
top_db=${TOP_DB:-$build/bsr_top/6_final.odb}
part_chains=${PART_CHAINS:-$build/bsr_part/reports/scan_chains.txt}
top_chains=${TOP_CHAINS:-$build/bsr_top/reports/scan_chains.txt}
work=${SCAN_WORK:-$build/checks/scan_$level}
seeds=${SCAN_SEEDS:-1 2}
margin=64

fail() {
  echo "SCAN $level: $*"
  echo "SCAN FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

case $level in
  bsr_part) inputs="$part_db $part_chains" ;;
  bsr_top)  inputs="$part_db $part_chains $top_db $top_chains" ;;
  *)        fail "unknown level" ;;
esac
for file in $inputs; do
  [[ -s $file ]] || fail "missing input $file"
done
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------------

write_netlist() {
  NETLIST_ODB=$1 NETLIST_OUT=$2 openroad -no_init -no_splash -exit -threads "$threads" \
    scripts/sim/write_netlist.tcl > "$2.log" 2>&1 || fail "netlist of $1 not written"
  [[ -s $2 ]] || fail "netlist of $1 not written"
}

netlists=$work/bsr_part.v
write_netlist "$part_db" "$work/bsr_part.v"
if [[ $level == bsr_top ]]; then
  write_netlist "$top_db" "$work/bsr_top.v"
  netlists="$netlists $work/bsr_top.v"
fi
scripts/sim/cell_models.sh "$work/cells.v" || fail "cell models not built"

# ----------------------------------------------------------------------------
# Chain lengths from the stitching reports
# ----------------------------------------------------------------------------

# Chain i of partition p is top chain 8p + i
lengths=$work/lengths.txt
awk 'NR > 1 && $2 == "clk" { print $1, $3 }' "$part_chains" > "$work/part_lengths.txt"
[[ $(wc -l < "$work/part_lengths.txt") -eq 8 ]] || fail "partition chain report does not list 8 chains"
if [[ $level == bsr_part ]]; then
  cp "$work/part_lengths.txt" "$lengths"
else
  # A top line under a partition chain's number adds the top flops that end
  # that chain
  { awk '{ for (p = 0; p < 4; p++) print 8 * p + $1, $2 }' "$work/part_lengths.txt"
    awk 'NR > 1 && NF >= 3 { print $1, $3 }' "$top_chains"
  } | awk '{ n[$1] += $2 } END { for (c in n) print c, n[c] }' | sort -n > "$lengths"
  [[ $(wc -l < "$lengths") -eq 46 ]] || fail "top chain reports do not give 46 chains"
fi
longest=$(awk 'BEGIN { m = 0 } $2 > m { m = $2 } END { print m }' "$lengths")
cycles=$((2 * longest + margin))
plusargs="+cycles=$cycles $(awk '{ printf "+length_%d=%d ", $1, $2 }' "$lengths")"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

bench=scan_${level#bsr_}_tb
start=$SECONDS
verilator --binary --timing -j "$threads" --top-module "$bench" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique \
  --Mdir "$work/obj" -o "$bench" \
  "$work/cells.v" tb/cells/icg_model.sv tb/macros/*.sv $netlists \
  tb/scan/scan_chain_check.sv "tb/scan/$bench.sv" \
  > "$work/build.log" 2>&1 || fail "Verilator build failed, see $work/build.log"
echo "SCAN $level: built in $((SECONDS - start)) s, $cycles shift cycles"

# Two random starts stand in for unknown flop states, since Verilator has two states
status=0
shown=
for seed in $seeds; do
  log=$work/run_seed$seed.log
  start=$SECONDS
  "$work/obj/$bench" $plusargs +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
  grep '^SCAN chain' "$log" | sort -k3,3n | grep -E "${shown:+FAIL$}" || true
  shown=1
  if ! grep -qx 'SCAN PASS' "$log" || grep -q 'SCAN FAIL' "$log"; then
    echo "SCAN $level: seed $seed failed after $((SECONDS - start)) s, see $log"
    status=1
  else
    echo "SCAN $level: seed $seed passed in $((SECONDS - start)) s"
  fi
done

[[ $status -eq 0 ]] || fail "chain check failed"
echo "SCAN PASS"
