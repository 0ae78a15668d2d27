#!/usr/bin/env bash
# ============================================================================
# run.sh
# Own layout checks against broken and sound inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

part_odb=${CHECK_PART_SOURCE:-build/bsr_part/3_place_final.odb}
top_odb=${CHECK_TOP_SOURCE:-build/bsr_top/3_place_final.odb}
scratch=${CHECK_SCRATCH:-build/tests/signoff_checks}
threads=${THREADS:-2}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

openroad_run() {
  openroad -no_init -no_splash -exit -threads "$threads" "$@"
}

rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

# expect VERDICT NAME LINE COMMAND...: the command must end with the verdict
# (exit 0 for PASS, non-zero for FAIL) and print a line that starts with LINE
expect() {
  local verdict=$1 name=$2 line=$3 log=$scratch/$2.log
  shift 3
  "$@" > "$log" 2>&1
  local status=$?
  local closing
  closing=$(grep -E '^(PASS|FAIL)( |$)' "$log" | tail -n 1 | cut -d' ' -f1)
  local good=0
  if [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && [ "$closing" = PASS ]; then
    good=1
  elif [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && [ "$closing" = FAIL ]; then
    good=1
  fi
  if [ "$good" -eq 1 ] && ! grep -q -- "^$line" "$log"; then
    good=0
  fi
  if [ "$good" -eq 1 ]; then
    echo "PASS $name: $verdict as expected, exit $status"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $verdict with '$line', got exit $status and '$closing'; see $log"
    failed=$((failed + 1))
  fi
}

check() {
  local level=$1 odb=$2 script=$3
  env CHECK_LEVEL="$level" CHECK_ODB="$odb" openroad -no_init -no_splash -exit \
    -threads "$threads" "scripts/signoff/$script"
}

# ============================================================================
# Broken copies of the placed databases
# ============================================================================

cat > "$scratch/break.tcl" <<'EOF'
read_db $::env(SOURCE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc move_pin {name dx dy {layer ""}} {
  global block
  set bterm [$block findBTerm $name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set target [expr {$layer eq "" ? [$box getTechLayer] : [[ord::get_db_tech] findLayer $layer]}]
      lappend shapes [list $target [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus PLACED
  }
}

switch $::env(BREAK) {
  slvt {
    # A third of the cells swapped to their SLVT twins
    set cells {}
    foreach inst [$block getInsts] {
      if {[string match CORE* [[$inst getMaster] getType]]} {
        lappend cells $inst
      }
    }
    set swapped 0
    foreach inst $cells {
      if {$swapped >= [llength $cells] / 3} {
        break
      }
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "swapped $swapped of [llength $cells] cells to SLVT"
  }
  sparse {
    # Two in five logic cells removed, as if the core were too large
    set count 0
    foreach inst [$block getInsts] {
      set type [[$inst getMaster] getType]
      if {$type eq "CORE" && [incr count] % 5 < 2} {
        odb::dbInst_destroy $inst
      }
    }
  }
  channel {
    # South-west partition 3 um further south
    set inst [$block findInst u_part1]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - 3 * $units}]
    $inst setPlacementStatus FIRM
  }
  clock_pin {
    move_pin clk 0 [expr {-20 * $units}]
  }
  supply_layer {
    move_pin VDD 0 0 M5
  }
  pass_order {
    # pt_out bits 3 and 4 swapped
    set third [lindex [[lindex [[$block findBTerm {pt_out[3]}] getBPins] 0] getBoxes] 0]
    set fourth [lindex [[lindex [[$block findBTerm {pt_out[4]}] getBPins] 0] getBoxes] 0]
    set step [expr {[$fourth xMin] - [$third xMin]}]
    move_pin {pt_out[3]} $step 0
    move_pin {pt_out[4]} [expr {-$step}] 0
  }
  partition_orientation {
    set inst [$block findInst u_part3]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
  default {
    error "unknown break $::env(BREAK)"
  }
}
write_db $::env(BROKEN)
EOF

broken() {
  local kind=$1 source=$2
  env SOURCE="$source" BREAK="$kind" BROKEN="$scratch/$kind.odb" \
    openroad -no_init -no_splash -exit -threads "$threads" "$scratch/break.tcl" \
    > "$scratch/break_$kind.log" 2>&1
  if [ ! -f "$scratch/$kind.odb" ]; then
    echo "FAIL break_$kind: no broken copy of $source; see $scratch/break_$kind.log"
    failed=$((failed + 1))
  fi
}

for kind in slvt sparse clock_pin supply_layer; do
  broken $kind "$part_odb"
done
for kind in channel pass_order partition_orientation; do
  broken $kind "$top_odb"
done
env CHECK_SOURCE="$part_odb" CHECK_BROKEN="$scratch/rotated.odb" \
  openroad -no_init -no_splash -exit -threads "$threads" tests/check_floorplan/rotate_macro.tcl \
  > "$scratch/break_rotated.log" 2>&1

# ============================================================================
# Database checks
# ============================================================================

expect FAIL missing_database "FAIL  input" check bsr_part "$scratch/none.odb" slvt_share.tcl

# SLVT share
expect PASS slvt_part      "PASS  slvt_all"  check bsr_part "$part_odb" slvt_share.tcl
expect PASS slvt_top       "PASS  slvt_all"  check bsr_top "$top_odb" slvt_share.tcl
expect FAIL slvt_swapped   "FAIL  slvt_all"  check bsr_part "$scratch/slvt.odb" slvt_share.tcl

# Utilization
expect PASS utilization_part   "PASS  utilization" check bsr_part "$part_odb" utilization.tcl
expect FAIL utilization_sparse "FAIL  utilization" check bsr_part "$scratch/sparse.odb" utilization.tcl

# Channels
expect PASS channels_top   "PASS  middle_u_part0-u_part1" check bsr_top "$top_odb" channels.tcl
expect FAIL channels_wide  "FAIL  middle_u_part0-u_part1" check bsr_top "$scratch/channel.odb" channels.tcl

# Pin sides and order
expect PASS pins_part          "PASS  pins_clock_middle" check bsr_part "$part_odb" pins.tcl
expect PASS pins_top           "PASS  pins_pass_aligned" check bsr_top "$top_odb" pins.tcl
expect FAIL pins_clock_moved   "FAIL  pins_clock_middle" check bsr_part "$scratch/clock_pin.odb" pins.tcl
expect FAIL pins_supply_layer  "FAIL  pins_supply_VDD"   check bsr_part "$scratch/supply_layer.odb" pins.tcl
expect FAIL pins_pass_swapped  "FAIL  pins_pt_out_order" check bsr_top "$scratch/pass_order.odb" pins.tcl

# Macro orientation
expect PASS macros_part        "PASS  transpose_stacks" check bsr_part "$part_odb" macro_orientation.tcl
expect PASS macros_top         "PASS  u_part3"          check bsr_top "$top_odb" macro_orientation.tcl
expect FAIL macros_rotated     "FAIL  transpose_"       check bsr_part "$scratch/rotated.odb" macro_orientation.tcl
expect FAIL macros_partition   "FAIL  u_part3"          check bsr_top "$scratch/partition_orientation.odb" macro_orientation.tcl

# ============================================================================
# Clock-tree slew
# ============================================================================

# The placed databases have no clock tree, so their slews run to tens of
# nanoseconds. The sound case therefore sets a limit of 100 ns.
echo 'set_max_transition -clock_path 60 [all_clocks]' > "$scratch/limit_tight.sdc"
echo 'set_max_transition -clock_path 100000 [all_clocks]' > "$scratch/limit_loose.sdc"
part_sdc=$(python3 scripts/signoff/mode_sdc.py signoff/bsr_part.toml func)
top_sdc=$(python3 scripts/signoff/mode_sdc.py signoff/bsr_top.toml func)

slew() {
  local level=$1 corner=$2 sdc=$3
  shift 3
  env CHECK_LEVEL="$level" CHECK_MODE=func CHECK_CORNER="$corner" CHECK_SDC="$sdc" \
    CHECK_LIBERTY_DIR="$scratch/liberty" "$@" \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/signoff/clock_slew.tcl
}
estimate_part=(CHECK_ODB="$part_odb" CHECK_ESTIMATE=1)

expect FAIL slew_no_limit "FAIL  limit_set"  slew bsr_part SS "$part_sdc" "${estimate_part[@]}"
expect FAIL slew_tight    "FAIL  clock_slew" slew bsr_part SS "$part_sdc $scratch/limit_tight.sdc" "${estimate_part[@]}"
expect PASS slew_loose    "PASS  clock_slew" slew bsr_part FF "$part_sdc $scratch/limit_loose.sdc" "${estimate_part[@]}"
expect FAIL slew_top      "FAIL  clock_slew" slew bsr_top SS "$top_sdc $scratch/limit_tight.sdc" \
  CHECK_ODB="$top_odb" CHECK_ESTIMATE=1
expect FAIL slew_no_spef  "FAIL  input"      slew bsr_part SS "$part_sdc" \
  CHECK_NETLIST="$scratch/final.v" CHECK_SPEF="$scratch/none.spef"

# The final-input path, on a netlist and SPEF written from the placed database
cat > "$scratch/spef.tcl" <<'EOF'
source flow/common.tcl
read_db $::env(SOURCE)
source flow/bsr_part/layers.tcl
read_timing slow
set_flow_rc
estimate_parasitics -placement -spef_file $::env(OUT)/SS.spef
write_verilog $::env(OUT)/final.v
EOF
env FLOW_LEVEL=bsr_part FLOW_SDC="" FLOW_THREADS="$threads" SOURCE="$part_odb" OUT="$scratch" \
  openroad -no_init -no_splash -exit -threads "$threads" "$scratch/spef.tcl" > "$scratch/spef.log" 2>&1
final_part=(CHECK_NETLIST="$scratch/final.v" CHECK_SPEF="$scratch/SS.spef")
expect PASS slew_final_loose "PASS  annotated"  slew bsr_part SS "$part_sdc $scratch/limit_loose.sdc" "${final_part[@]}"
expect FAIL slew_final_tight "FAIL  clock_slew" slew bsr_part SS "$part_sdc $scratch/limit_tight.sdc" "${final_part[@]}"

# ============================================================================
# IR drop over the levels
# ============================================================================

# Reports in the form of signoff's report.json, with the given drops in
# percent of the supply; "none" leaves the rail out
ir_report() {
  python3 - "$@" <<'EOF'
import json
import sys

path, level, vdd, vss = sys.argv[1:5]
early = len(sys.argv) > 5 and sys.argv[5] == "early"
items = []
for rail, share in (("VDD", vdd), ("VSS", vss)):
    if share != "none":
        millivolts = float(share) * 7.0
        items.append({"name": f"drop/{rail}", "status": "pass",
                      "text": f"{float(share):.5g} % (at most 5), {millivolts:.3g} mV at u_cell ({1.0:g}, {2.0:g})"})
report = {"name": level, "top": level, "early": early, "checks": {
    "power": {"status": "pass", "items": [{"name": "total", "status": "pass",
              "text": "51.2 mW on the run test=virus, mode func, corner TT"}], "figures": {}},
    "ir": {"status": "pass", "items": items, "figures": {}}}}
with open(path, "w") as stream:
    json.dump(report, stream)
EOF
}

ir_report "$scratch/part_good.json" bsr_part 0.31 0.39
ir_report "$scratch/top_good.json" bsr_top 1.62 1.80
ir_report "$scratch/part_over.json" bsr_part 0.52 0.28
ir_report "$scratch/top_over.json" bsr_top 1.62 2.05
ir_report "$scratch/part_no_vss.json" bsr_part 0.31 none
ir_report "$scratch/part_early.json" bsr_part 0.31 0.28 early

ir() {
  python3 scripts/signoff/ir_budget.py "$@"
}

expect PASS ir_good       "PASS  total_VDD"       ir "$scratch/part_good.json" "$scratch/top_good.json"
expect FAIL ir_part_share "FAIL  bsr_part_VDD"    ir "$scratch/part_over.json" "$scratch/top_good.json"
expect FAIL ir_total      "FAIL  total_VSS"       ir "$scratch/part_good.json" "$scratch/top_over.json"
expect FAIL ir_no_rail    "FAIL  input"           ir "$scratch/part_no_vss.json" "$scratch/top_good.json"
expect FAIL ir_early      "FAIL  input"           ir "$scratch/part_early.json" "$scratch/top_good.json"
expect FAIL ir_missing    "FAIL  input"           ir "$scratch/none.json" "$scratch/top_good.json"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
