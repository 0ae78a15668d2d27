#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state Icarus run of the top after reset
# ============================================================================

set -euo pipefail

build=${BUILD:-build}
rtl=${XCHECK_RTL:-rtl}
part_netlist=${XCHECK_PART_NETLIST:-}
work=${XCHECK_WORK:-$build/checks/xcheck}

fail() {
  echo "XCHECK: $*"
  echo "XCHECK FAIL"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
compgen -G "$rtl/*.sv" > /dev/null || fail "no RTL in $rtl"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL instantiates the kit's tie cells for the revision fields
# (bsr_tie), so the cell models from Liberty are always compiled in. The
# partition can stand as a netlist, for RTL that Icarus cannot read.
scripts/sim/cell_models.sh "$work/cells.v" || fail "cell models not built"
sources="$(ls "$rtl"/*.sv) $work/cells.v"
if [[ -n $part_netlist ]]; then
  [[ -s $part_netlist ]] || fail "missing partition netlist $part_netlist"
  sources="$(ls "$rtl"/*.sv | grep -v '/bsr_part\.sv$') $part_netlist $work/cells.v"
  echo "XCHECK: partition from $part_netlist"
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

start=$SECONDS
if ! iverilog -g2012 -s xcheck_tb -o "$work/xcheck.vvp" \
     $sources tb/macros/*.sv tb/cells/icg_model.sv tb/xcheck/xcheck_tb.sv \
     > "$work/compile.log" 2>&1; then
  grep -E 'error|sorry' "$work/compile.log" | grep -v 'constant selects in always_' | sort -u || true
  fail "Icarus did not compile the design, see $work/compile.log"
fi
echo "XCHECK: compiled in $((SECONDS - start)) s"

start=$SECONDS
vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
grep '^XCHECK' "$work/run.log" || true
echo "XCHECK: ran in $((SECONDS - start)) s"
grep -qx 'XCHECK PASS' "$work/run.log" || fail "control outputs unknown or run incomplete, see $work/run.log"
echo "XCHECK PASS"
