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

# With --signoff-stock, a rule of the sign-off command's stock set (M5.W.2,
# the wide case) is printed as stock, and the others stay judged
"$python" scripts/signoff/drc_deck_die.py "$scratch/bad.gds" "$scratch/stock" "$scratch/none.txt" \
  --threads 1 --signoff-stock > "$scratch/stock.log" 2>&1
status=$?
found=$(grep -c -E '^judged M[4-7]\.W\.5 ' "$scratch/stock.log")
if [ "$status" -ne 0 ] && grep -q '^judged M5\.W\.2 ' "$scratch/bad.log" \
    && grep -q '^stock M5\.W\.2 ' "$scratch/stock.log" && ! grep -q '^judged M5\.W\.2 ' "$scratch/stock.log" \
    && [ "$found" -eq 4 ] && grep -q '^judged M4\.W\.5 6 ' "$scratch/stock.log"; then
  echo "PASS stock: M5.W.2 stock with --signoff-stock, judged without"
else
  echo "FAIL stock: exit $status, see $scratch/stock.log"
  failed=1
fi

# Two M4 shapes 30 nm apart end to end (M4.S.2, 40 nm) as the LEF pins of a
# macro, drawn into its empty cell, and the same two in the top's own metal:
# the pair inside the macro's outline is printed as pins, the other judged;
# with the macro's pair alone the check passes
cat > "$scratch/macro.lef" <<'LEF'
MACRO testmacro
  SIZE 2.0 BY 2.0 ;
  PIN a
    PORT
      LAYER M4 ;
        RECT 0.2 0.504 0.4 0.528 ;
    END
  END a
  PIN b
    PORT
      LAYER M4 ;
        RECT 0.43 0.504 0.63 0.528 ;
    END
  END b
END testmacro
LEF
for case in pair alone; do
  "$python" - "$scratch/macro_$case.gds" "$case" <<'PY'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("top")
macro = layout.create_cell("testmacro")
top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans(kdb.DVector(10.0, 0.0))))
if sys.argv[2] == "pair":
    m4 = layout.layer(40, 0)
    for box in ((0.2, 0.504, 0.4, 0.528), (0.43, 0.504, 0.63, 0.528)):
        top.shapes(m4).insert(kdb.DBox(*box))
layout.write(sys.argv[1])
PY
  "$python" scripts/signoff/drc_deck_die.py "$scratch/macro_$case.gds" "$scratch/macro_$case" \
    "$scratch/none.txt" "$scratch/macro.lef" --threads 1 > "$scratch/macro_$case.log" 2>&1
  echo $? > "$scratch/macro_$case.status"
done
if [ "$(cat "$scratch/macro_pair.status")" -ne 0 ] && grep -q '^judged M4\.S\.2 ' "$scratch/macro_pair.log" \
    && grep -q '^pins M4\.S\.2 ' "$scratch/macro_pair.log" \
    && [ "$(cat "$scratch/macro_alone.status")" -eq 0 ] && grep -q '^pins M4\.S\.2 ' "$scratch/macro_alone.log" \
    && grep -q '^DRC DECK DIE PASS: 0 judged' "$scratch/macro_alone.log"; then
  echo "PASS macro pins: M4.S.2 inside the macro printed as pins, outside judged"
else
  echo "FAIL macro pins: see $scratch/macro_pair.log and $scratch/macro_alone.log"
  failed=1
fi

# Rule names as the deck writes its categories: a blank name whose
# description starts with the rule, and a name run into its description
# with no comma between them (LIG.LISD.S.7 and 16 more)
if "$python" - <<'PY' > "$scratch/names.log" 2>&1
import sys
sys.path.insert(0, "scripts/signoff")
from drc_deck_die import rule_name
class Category:
    def __init__(self, name, description=""):
        self._name, self.description = name, description
    def name(self):
        return self._name
cases = [(("LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing : 15nm",), "LIG.LISD.S.7"),
         (("  ", "M1.S.2 : Min. spacing between two M1' edges : 25nm"), "M1.S.2"),
         (("V1.AUX.1V1.AUX.1 : V1 on grid",), "V1.AUX.1"),
         (("M4.W.5", "M4.W.5 : Min. horizontal width of M4 : 44nm"), "M4.W.5")]
wrong = [(args, rule_name(Category(*args)), want) for args, want in cases if rule_name(Category(*args)) != want]
print(wrong)
sys.exit(1 if wrong else 0)
PY
then
  echo "PASS names: the deck's category names read as their rules"
else
  echo "FAIL names: see $scratch/names.log"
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
