#!/usr/bin/env bash
# ============================================================================
# run.sh
# Shift-mode hold checks from scan_en into the side chains
# ============================================================================

# Usage: run.sh NETLIST VIEWS REPORT. Every clock gate test enable of the
# clk_reg and tck domains, and every scan enable of their registers in a
# stitched netlist, must have a hold path from scan_en in shift mode.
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

SHIFT_NETLIST=$netlist SHIFT_VIEWS=$views SHIFT_OUT=$report \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  sta -no_init -no_splash -exit scripts/sta/shift_hold.tcl > "$report.log" 2>&1
status=$?

summary=$(grep '^endpoints ' "$report" 2>/dev/null)
if [ $status -ne 0 ] || ! grep -q 'without 0$' <<< "$summary" || grep -q '^Error' "$report.log"; then
  grep -v '^Warning' "$report.log" | tail -5
  echo "FAIL shift hold: ${summary:-no summary}"
  exit 1
fi
echo "PASS shift hold: $summary"
