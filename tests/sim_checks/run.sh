#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan, four-state and flat timing checks on good and bad inputs
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/../.."
build=${BUILD:-build}
threads=${THREADS:-4}
work=${TEST_WORK:-$build/checks/sim_checks}
part_db=${PART_DB:-$build/bsr_part/3_place_final.odb}
top_db=${TOP_DB:-$build/bsr_top/3_place_final.odb}
part_chains=${PART_CHAINS:-$build/bsr_part/reports/scan_chains.txt}
signoff_top=${FLAT_TOP_OUT:-$build/signoff/bsr_top}
signoff_part=${FLAT_PART_OUT:-$build/signoff/bsr_part}

rm -rf "$work"
mkdir -p "$work"
failures=0

# Expects PASS or FAIL as the last verdict of a log
expect() {
  local name=$1 wanted=$2 log=$3 verdict
  verdict=$(grep -E -o '(SCAN|XCHECK|FLAT) (PASS|FAIL)$' "$log" | tail -n 1 | awk '{ print $2 }')
  if [[ $verdict == "$wanted" ]]; then
    echo "TEST $name: $wanted as expected"
  else
    echo "TEST $name: expected $wanted, got '${verdict:-nothing}', see $log"
    failures=$((failures + 1))
  fi
}

# ============================================================================
# Scan shift
# ============================================================================

# Bad database: flop 100 of chain 1 and flop 200 of chain 2 trade places,
# and the link into flop 150 of chain 5 is cut
cat > "$work/scan_bad.tcl" <<'TCL'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return $inst
    }
    if {$pin eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [next_flop [[$inst findITerm Y] getNet]]
    }
  }
  error "chain ends at [$net getName]"
}

proc chain_flop {chain position} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set inst [next_flop $net]
    set net [[$inst findITerm QN] getNet]
  }
  return $inst
}

set first  [[chain_flop 1 100] findITerm SI]
set second [[chain_flop 2 200] findITerm SI]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
[[chain_flop 5 150] findITerm SI] disconnect
write_db $::env(BAD_DB)
TCL
GOOD_DB=$part_db BAD_DB=$work/scan_bad.odb \
  openroad -no_init -no_splash -exit -threads "$threads" "$work/scan_bad.tcl" > "$work/scan_bad_db.log" 2>&1
[[ -s $work/scan_bad.odb ]] || echo "TEST scan: bad database not written, see $work/scan_bad_db.log"

BUILD=$build THREADS=$threads PART_DB=$part_db PART_CHAINS=$part_chains SCAN_WORK=$work/scan_good SCAN_SEEDS=1 \
  scripts/sim/scan_shift.sh bsr_part > "$work/scan_good.log" 2>&1
expect "scan, placed partition" PASS "$work/scan_good.log"

BUILD=$build THREADS=$threads PART_DB=$work/scan_bad.odb PART_CHAINS=$part_chains SCAN_WORK=$work/scan_bad SCAN_SEEDS=1 \
  scripts/sim/scan_shift.sh bsr_part > "$work/scan_bad.log" 2>&1
expect "scan, swapped and cut chains" FAIL "$work/scan_bad.log"
failed_chains=$(awk '/^SCAN chain/ && $NF == "FAIL" { printf "%s ", $3 }' "$work/scan_bad.log")
if [[ $failed_chains == "1 2 5 " ]]; then
  echo "TEST scan: chains 1, 2 and 5 fail, the others pass"
else
  echo "TEST scan: failing chains '$failed_chains', expected '1 2 5 '"
  failures=$((failures + 1))
fi

# ============================================================================
# Four-state reset check
# ============================================================================

# Where Icarus cannot read the partition RTL, the partition netlist stands in
part_netlist=
if ! iverilog -g2012 -s bsr_top -o /dev/null rtl/*.sv tb/macros/*.sv tb/cells/icg_model.sv > "$work/icarus_rtl.log" 2>&1; then
  part_netlist=$work/scan_good/bsr_part.v
  echo "TEST xcheck: Icarus cannot compile the RTL, the partition stands as $part_netlist"
fi

cp -r rtl "$work/rtl_bad"
sed -i "/^ *out_valid  <= 1'b0;$/d" "$work/rtl_bad/bsr_defect_queue.sv"
if cmp -s rtl/bsr_defect_queue.sv "$work/rtl_bad/bsr_defect_queue.sv"; then
  echo "TEST xcheck: the reset of out_valid was not found in bsr_defect_queue.sv"
  failures=$((failures + 1))
fi

BUILD=$build XCHECK_RTL=rtl XCHECK_PART_NETLIST=$part_netlist XCHECK_WORK=$work/xcheck_good \
  scripts/sim/xcheck.sh > "$work/xcheck_good.log" 2>&1
expect "xcheck, project RTL" PASS "$work/xcheck_good.log"

BUILD=$build XCHECK_RTL=$work/rtl_bad XCHECK_PART_NETLIST=$part_netlist XCHECK_WORK=$work/xcheck_bad \
  scripts/sim/xcheck.sh > "$work/xcheck_bad.log" 2>&1
expect "xcheck, defect queue without its valid reset" FAIL "$work/xcheck_bad.log"
grep -q 'dfct_valid is' "$work/xcheck_bad.log" \
  || { echo "TEST xcheck: dfct_valid not reported unknown"; failures=$((failures + 1)); }

# ============================================================================
# Flat timing
# ============================================================================

# Sign-off outputs where they exist, else netlists of the placed databases
# with ideal clocks
if [[ -s $signoff_top/layout/final.v && -s $signoff_part/layout/final.v ]]; then
  flat_top=$signoff_top/layout/final.v
  flat_part=$signoff_part/layout/final.v
  flat_parasitics=1
else
  echo "TEST flat: no sign-off outputs, netlists of the placed databases without parasitics"
  for level in bsr_part bsr_top; do
    database=$([[ $level == bsr_top ]] && echo "$top_db" || echo "$part_db")
    NETLIST_ODB=$database NETLIST_OUT=$work/$level.v \
      openroad -no_init -no_splash -exit -threads "$threads" scripts/sim/write_netlist.tcl > "$work/$level.v.log" 2>&1
  done
  flat_top=$work/bsr_top.v
  flat_part=$work/bsr_part.v
  flat_parasitics=0
fi

# Bad netlist: a buffer that feeds a register's D pin becomes a chain of 80
python3 - "$flat_part" "$work/bsr_part_slow.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pattern = re.compile(r" (BUFx2_ASAP7_75t_[RLS]+) (\w+) \(\.A\((\w+)\),\n\s+\.Y\((\w+)\)\);\n")
for match in pattern.finditer(text):
    cell, name, source, sink = match.groups()
    if re.search(r"\.D\(" + sink + r"\)", text):
        break
else:
    sys.exit("no buffer in front of a D pin")
stages = 80
lines = [f" wire slow_chain_{index};\n" for index in range(stages - 1)]
for index in range(stages):
    a = source if index == 0 else f"slow_chain_{index - 1}"
    y = sink if index == stages - 1 else f"slow_chain_{index}"
    lines.append(f" {cell} slow_chain_buffer_{index} (.A({a}),\n    .Y({y}));\n")
text = text[:match.start()] + "".join(lines) + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"{name} ({source} to {sink}) replaced by {stages} buffers")
PY

for case in good bad; do
  part=$([[ $case == good ]] && echo "$flat_part" || echo "$work/bsr_part_slow.v")
  BUILD=$build THREADS=$threads FLAT_TOP_NETLIST=$flat_top FLAT_PART_NETLIST=$part \
    FLAT_TOP_OUT=$signoff_top FLAT_PART_OUT=$signoff_part FLAT_PARASITICS=$flat_parasitics \
    FLAT_CORNERS=slow FLAT_MODES=func FLAT_WORK=$work/flat_$case \
    scripts/sta/flat_timing.sh > "$work/flat_$case.log" 2>&1
done
expect "flat, partition with a slow chain" FAIL "$work/flat_bad.log"
grep -E '^FLAT slow +func +setup' "$work/flat_good.log" "$work/flat_bad.log" | sed 's/^/TEST flat: /'
bad_setup=$(awk '/^FLAT slow +func +setup/ { print $6 }' "$work/flat_bad.log")
awk -v slack="${bad_setup:-0}" 'BEGIN { exit !(slack < 0) }' \
  || { echo "TEST flat: the slow chain left setup slack at '${bad_setup}'"; failures=$((failures + 1)); }
expect "flat, project netlists" PASS "$work/flat_good.log"

# ============================================================================
# Verdict
# ============================================================================

if [[ $failures -eq 0 ]]; then
  echo "TESTS PASS"
else
  echo "TESTS FAIL: $failures"
  exit 1
fi
