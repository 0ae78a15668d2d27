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

# A flop's output can feed hold buffers off the chain as well, so every
# buffer is followed until one leads to a scan input
proc next_flop {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return $inst
    }
    if {$pin eq "A" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      set found [next_flop $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flop {chain position} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set inst [next_flop $net]
    if {$inst eq ""} {
      error "chain $chain ends at [$net getName]"
    }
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

# Bad netlist: a buffer that feeds a register's D pin becomes a chain of 80.
# The first stage keeps the buffer's name, and the partition's parasitics
# get the chain's nets, so that every loaded net stays annotated and the
# case fails on setup alone.
slow_out=$work/part_slow
mkdir -p "$slow_out/layout" "$slow_out/parasitics"
slow_spef=
if [[ $flat_parasitics == 1 ]]; then
  slow_spef=$signoff_part/parasitics/SS.spef
fi
python3 - "$flat_part" "$slow_out/layout/final.v" "$slow_spef" "$slow_out/parasitics/SS.spef" <<'PY'
import re
import sys

netlist_in, netlist_out, spef_in, spef_out = sys.argv[1:5]

# Netlist
text = open(netlist_in).read()
pattern = re.compile(r" (BUFx2_ASAP7_75t_[RLS]+) (\w+) \(\.A\((\w+)\),\n\s+\.Y\((\w+)\)\);\n")
for match in pattern.finditer(text):
    cell, name, source, sink = match.groups()
    if re.search(r"\.D\(" + sink + r"\)", text):
        break
else:
    sys.exit("no buffer in front of a D pin")
stages = 80
buffers = [name] + [f"slow_chain_buffer_{index}" for index in range(1, stages)]
nets = [source] + [f"slow_chain_{index}" for index in range(stages - 1)] + [sink]
lines = [f" wire {net};\n" for net in nets[1:-1]]
for index, buffer in enumerate(buffers):
    lines.append(f" {cell} {buffer} (.A({nets[index]}),\n    .Y({nets[index + 1]}));\n")
text = text[:match.start()] + "".join(lines) + text[match.end():]
open(netlist_out, "w").write(text)
print(f"{name} ({source} to {sink}) replaced by {stages} buffers")
if not spef_in:
    sys.exit(0)

# Parasitics: the sink net is driven by the last stage, and each chain net
# is a short wire of 0.2 fF and 10 ohm
spef = open(spef_in).read()
names = dict((value, key) for key, value in re.findall(r"^(\*\d+) (\S+)$", spef, re.M))
buffer_key = names.get(name, name)
sink_key = names.get(sink, sink)
block = re.search(r"^\*D_NET " + re.escape(sink_key) + r" .*?^\*END$", spef, re.M | re.S)
if block is None:
    sys.exit(f"no parasitics of {sink}")
driver = re.escape(buffer_key) + ":Y"
sink_block, count = re.subn(r"(?<!\S)" + driver + r"(?!\S)", f"{buffers[-1]}:Y", block.group(0))
if count == 0:
    sys.exit(f"{name}:Y not found in the parasitics of {sink}")
added = []
for index in range(stages - 1):
    net = nets[index + 1]
    driver_pin = f"{buffer_key if index == 0 else buffers[index]}:Y"
    load_pin = f"{buffers[index + 1]}:A"
    added.append(
        f"\n*D_NET {net} 0.0002\n"
        f"*CONN\n"
        f"*I {driver_pin} O *D {cell}\n"
        f"*I {load_pin} I *D {cell}\n"
        f"*CAP\n"
        f"1 {net}:1 0.0002\n"
        f"*RES\n"
        f"1 {driver_pin} {net}:1 5\n"
        f"2 {net}:1 {load_pin} 5\n"
        f"*END\n")
spef = spef[:block.start()] + sink_block + spef[block.end():].rstrip("\n") + "\n" + "".join(added)
open(spef_out, "w").write(spef)
print(f"parasitics of {sink} moved to {buffers[-1]}, {stages - 1} chain nets added")
PY

for case in good bad; do
  part=$([[ $case == good ]] && echo "$flat_part" || echo "$slow_out/layout/final.v")
  part_out=$([[ $case == good ]] && echo "$signoff_part" || echo "$slow_out")
  BUILD=$build THREADS=$threads FLAT_TOP_NETLIST=$flat_top FLAT_PART_NETLIST=$part \
    FLAT_TOP_OUT=$signoff_top FLAT_PART_OUT=$part_out FLAT_PARASITICS=$flat_parasitics \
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
