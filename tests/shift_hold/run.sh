#!/usr/bin/env bash
# ============================================================================
# run.sh
# Shift-mode hold checks from scan_en into the side chains
# ============================================================================

# Usage: run.sh NETLIST VIEWS REPORT. Every clock gate test enable of the
# clk_reg and tck domains, and every scan enable of their registers in a
# stitched netlist, must have a hold path from scan_en in shift mode, and
# under the flow's constraints one that holds at the launch edge, so that
# the flow's hold repair sees the check that sign-off makes.
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/bsr_top/1_synth.v}
views=${2:-build/bsr_part/views_place}
report=${3:-build/shift_hold/report.txt}
mkdir -p "$(dirname "$report")"
rm -f "$report"

for file in "$netlist" "$views/bsr_part_fast.lib"; do
  if [ ! -f "$file" ]; then
    echo "FAIL shift hold: $file missing"
    exit 1
  fi
done

# Shift mode as sign-off reads it, then the flow's constraints as hold
# repair reads them; each writes a report of its own and both must pass
status_all=0
for mode in shift flow; do
  out=$report
  [ $mode = flow ] && out=${report%.txt}_flow.txt
  rm -f "$out"
  SHIFT_NETLIST=$netlist SHIFT_VIEWS=$views SHIFT_OUT=$out SHIFT_CONSTRAINTS=$mode \
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    sta -no_init -no_splash -exit scripts/sta/shift_hold.tcl > "$out.log" 2>&1
  status=$?
  summary=$(grep '^endpoints ' "$out" 2>/dev/null)
  late=$(grep '^constraints ' "$out" 2>/dev/null)
  if [ $status -ne 0 ] || ! grep -q 'without 0$' <<< "$summary" \
     || ! grep -q 'after the launch 0$' <<< "$late" || grep -q '^Error' "$out.log"; then
    grep -v '^Warning' "$out.log" | tail -5
    echo "FAIL shift hold ($mode constraints): ${summary:-no summary}; ${late:-no count}"
    status_all=1
  else
    echo "PASS shift hold ($mode constraints): $summary"
  fi
done
exit $status_all
