#!/usr/bin/env bash
# ============================================================================
# run.sh
# The floorplan check must fail on broken inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

source_odb=${CHECK_SOURCE:-build/bsr_part/3_place_final.odb}
scratch=build/tests/check_floorplan
mkdir -p "$scratch"
broken=$scratch/rotated.odb
rm -f "$scratch/source.log"

passed=0
failed=0

# A run that must fail, with the given line in its output
expect_failure() {
  local name=$1 line=$2 log=$scratch/$1.log
  shift 2
  env "$@" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "^$line" "$log"; then
    echo "PASS $name: exit $status, '$line' reported"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, '$line' not reported; see $log"
    failed=$((failed + 1))
  fi
}

# Missing database
expect_failure missing_database "FAIL  input" \
  CHECK_LEVEL=bsr_part CHECK_ODB="$scratch/none.odb"

# The item that the broken copy must turn to a failure passes on the source
if [ -f "$source_odb" ]; then
  CHECK_LEVEL=bsr_part CHECK_ODB="$source_odb" \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$scratch/source.log" 2>&1
fi
if grep -q "^PASS  macro_orientation" "$scratch/source.log" 2>/dev/null; then
  echo "PASS source_orientation: macro_orientation passes on $source_odb"
  passed=$((passed + 1))
else
  echo "FAIL source_orientation: macro_orientation does not pass on $source_odb"
  failed=$((failed + 1))
fi

# A transpose macro turned away from the channel, in a scratch copy
rm -f "$broken"
if [ -f "$source_odb" ] && CHECK_SOURCE="$source_odb" CHECK_BROKEN="$broken" \
     openroad -no_init -no_splash -exit tests/check_floorplan/rotate_macro.tcl \
     > "$scratch/rotate.log" 2>&1 && [ -f "$broken" ]; then
  expect_failure rotated_macro "FAIL  macro_orientation" \
    CHECK_LEVEL=bsr_part CHECK_ODB="$broken"
else
  echo "FAIL rotated_macro: no broken copy of $source_odb; see $scratch/rotate.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
