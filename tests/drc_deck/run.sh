#!/usr/bin/env bash
# ============================================================================
# run.sh
# scripts/signoff/drc_deck_die.py against the layout of tests/drc_edges
# that breaks each metal length rule once
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-python3}
scratch=${CHECK_SCRATCH:-build/tests/drc_deck}
rm -rf "$scratch"
mkdir -p "$scratch"
failed=0

if ! "$python" tests/drc_edges/cases.py "$scratch" > /dev/null; then
  echo "FAIL cases: the test layouts were not written"
  exit 1
fi
: > "$scratch/none.txt"

# The deck reads the length cases, the pin alone on the pin datatype among
# them: the check fails with each of M4.W.5 to M7.W.5 judged, and M4.W.5 at
# both ends of the three M4 cases (six markers)
"$python" scripts/signoff/drc_deck_die.py "$scratch/bad.gds" "$scratch/bad" "$scratch/none.txt" \
  --threads 1 > "$scratch/bad.log" 2>&1
status=$?
found=$(grep -c -E '^judged M[4-7]\.W\.5 ' "$scratch/bad.log")
if [ "$status" -ne 0 ] && grep -q '^DRC DECK DIE FAIL' "$scratch/bad.log" && [ "$found" -eq 4 ] \
    && grep -q '^judged M4\.W\.5 6 ' "$scratch/bad.log"; then
  echo "PASS bad: FAIL as expected, M4.W.5 to M7.W.5 judged, 6 on M4"
else
  echo "FAIL bad: exit $status, $found of the four length rules, see $scratch/bad.log"
  failed=1
fi

# Every rule that it found listed: the same layout passes, each printed
sed -n 's/^judged \([^ ]*\) .*/\1 listed by the test/p' "$scratch/bad.log" > "$scratch/all.txt"
"$python" scripts/signoff/drc_deck_die.py "$scratch/bad.gds" "$scratch/listed" "$scratch/all.txt" \
  --threads 1 > "$scratch/listed.log" 2>&1
status=$?
if [ "$status" -eq 0 ] && grep -q '^DRC DECK DIE PASS: 0 judged' "$scratch/listed.log" \
    && grep -q '^listed M4\.W\.5 6 ' "$scratch/listed.log"; then
  echo "PASS listed: PASS with every rule listed and printed"
else
  echo "FAIL listed: exit $status, see $scratch/listed.log"
  failed=1
fi

# A GDS that is not there, and a listed rule without a reason, fail
echo "M4.W.5" > "$scratch/noreason.txt"
for case in "none.gds none.txt" "bad.gds noreason.txt"; do
  set -- $case
  "$python" scripts/signoff/drc_deck_die.py "$scratch/$1" "$scratch/${2%.txt}" "$scratch/$2" \
    --threads 1 > "$scratch/${2%.txt}.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] && ! grep -q '^DRC DECK DIE PASS' "$scratch/${2%.txt}.log"; then
    echo "PASS $1 with $2: fails, exit $status"
  else
    echo "FAIL $1 with $2: exit $status, see $scratch/${2%.txt}.log"
    failed=1
  fi
done

[ "$failed" -eq 0 ] && echo "PASS drc_deck tests" || echo "FAIL drc_deck tests"
exit "$failed"
