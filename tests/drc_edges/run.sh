#!/usr/bin/env bash
# ============================================================================
# run.sh
# scripts/signoff/drc_edges.py against layouts that break each of its rules
# once and that meet each at its limit
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
scratch=${CHECK_SCRATCH:-build/tests/drc_edges}
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

if ! "$python" tests/drc_edges/cases.py "$scratch" > "$scratch/expected.txt"; then
  echo "FAIL cases: the test layouts were not written"
  exit 1
fi

# Every rule broken once: the check fails, with each item's count as expected
"$python" scripts/signoff/drc_edges.py "$scratch/bad.gds" "$scratch/bad" > "$scratch/bad.log" 2>&1
status=$?
grep -E '^M[1-7]\.[SW]\.[0-9] [0-9]+$' "$scratch/bad.log" | awk '$2 > 0' > "$scratch/found.txt"
if [ "$status" -ne 0 ] && grep -q '^DRC EDGES FAIL' "$scratch/bad.log" \
    && diff "$scratch/expected.txt" "$scratch/found.txt" > "$scratch/bad.diff"; then
  echo "PASS bad: FAIL as expected, $(wc -l < "$scratch/found.txt") items with their counts"
else
  echo "FAIL bad: exit $status, see $scratch/bad.log and $scratch/bad.diff"
  failed=1
fi

# Every rule met at its limit: the check passes
"$python" scripts/signoff/drc_edges.py "$scratch/good.gds" "$scratch/good" > "$scratch/good.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q '^DRC EDGES PASS: 0 markers' "$scratch/good.log"; then
  echo "PASS good: PASS as expected"
else
  echo "FAIL good: exit $status, see $scratch/good.log"
  failed=1
fi

# A GDS without the checked layers, and one that is not there, fail
"$python" - "$scratch/empty.gds" <<'EOF'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.dbu = 0.00025
layout.create_cell("TOP").shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 100, 100))
layout.write(sys.argv[1])
EOF
for input in empty.gds none.gds; do
  "$python" scripts/signoff/drc_edges.py "$scratch/$input" "$scratch/${input%.gds}" \
    > "$scratch/${input%.gds}.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && ! grep -q '^DRC EDGES PASS' "$scratch/${input%.gds}.log"; then
    echo "PASS $input: fails, exit $status"
  else
    echo "FAIL $input: exit $status, see $scratch/${input%.gds}.log"
    failed=1
  fi
done

[ "$failed" -eq 0 ] && echo "PASS drc_edges tests" || echo "FAIL drc_edges tests"
exit "$failed"
