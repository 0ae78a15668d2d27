#!/usr/bin/env bash
# ============================================================================
# cell_models.sh
# Simulation models of the standard cells from Liberty
# ============================================================================

set -euo pipefail

output=$1
lib_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
export TMPDIR=${TMPDIR:-/tmp}

# Functions are the same at every corner, so the slow views serve
script=$output.ys
: > "$script"
for vt in L R SL; do
  for group in AO OA SIMPLE; do
    echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz" >> "$script"
  done
  echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz" >> "$script"
  echo "read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" >> "$script"
done
echo "write_verilog -noattr $output" >> "$script"

# read_liberty leaves out the clock gate, whose model is in tb/cells
yosys -q -l "$output.log" -s "$script"
