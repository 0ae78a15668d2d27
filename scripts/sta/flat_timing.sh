#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh
# Flat timing of every corner and mode
# ============================================================================

set -euo pipefail

build=${BUILD:-build}
threads=${THREADS:-4}
top_out=${FLAT_TOP_OUT:-$build/signoff/bsr_top}
part_out=${FLAT_PART_OUT:-$build/signoff/bsr_part}
top_netlist=${FLAT_TOP_NETLIST:-$top_out/layout/final.v}
part_netlist=${FLAT_PART_NETLIST:-$part_out/layout/final.v}
parasitics=${FLAT_PARASITICS:-1}
corners=${FLAT_CORNERS:-slow fast}
modes=${FLAT_MODES:-func shift mbist}
work=${FLAT_WORK:-$build/checks/flat}

fail() {
  echo "FLAT: $*"
  echo "FLAT FAIL"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Netlists from databases, for runs ahead of sign-off
# ----------------------------------------------------------------------------

if [[ -n ${FLAT_TOP_DB:-} || -n ${FLAT_PART_DB:-} ]]; then
  for level in bsr_part bsr_top; do
    database=$([[ $level == bsr_top ]] && echo "${FLAT_TOP_DB:-}" || echo "${FLAT_PART_DB:-}")
    [[ -s $database ]] || fail "missing database '$database'"
    NETLIST_ODB=$database NETLIST_OUT=$work/$level.v \
      openroad -no_init -no_splash -exit -threads "$threads" scripts/sim/write_netlist.tcl \
      > "$work/$level.v.log" 2>&1 || fail "netlist of $database not written"
  done
  top_netlist=$work/bsr_top.v
  part_netlist=$work/bsr_part.v
fi

# ----------------------------------------------------------------------------
# One sta session for each corner and mode
# ----------------------------------------------------------------------------

status=0
for corner in $corners; do
  for mode in $modes; do
    if [[ $parasitics == 1 ]]; then
      # The sign-off command names its parasitics by the kit's corner
      tag=$(case $corner in slow) echo SS ;; fast) echo FF ;; *) echo "$corner" ;; esac)
      top_spef=$top_out/parasitics/$tag.spef
      part_spef=$part_out/parasitics/$tag.spef
    else
      top_spef=
      part_spef=
    fi
    log=$work/${corner}_$mode.log
    start=$SECONDS
    FLAT_CORNER=$corner FLAT_MODE=$mode \
    FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
    FLAT_TOP_SPEF=$top_spef FLAT_PART_SPEF=$part_spef \
      sta -no_init -no_splash -exit -threads "$threads" scripts/sta/flat_timing.tcl \
      > "$log" 2>&1 || status=1
    grep -E '^FLAT ' "$log" | grep -v -E ' (PASS|FAIL)$' || true
    if ! grep -qx "FLAT $corner $mode PASS" "$log"; then
      grep -E '^FLAT ERROR|^Error' "$log" || true
      echo "FLAT $corner $mode failed after $((SECONDS - start)) s, see $log"
      status=1
    else
      echo "FLAT $corner $mode passed in $((SECONDS - start)) s"
    fi
  done
done

[[ $status -eq 0 ]] || fail "negative slack, unclocked pins or missing inputs"
echo "FLAT PASS"
