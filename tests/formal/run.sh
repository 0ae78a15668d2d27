#!/usr/bin/env bash
# ============================================================================
# run.sh
# Formal proofs for mutants that no test can reach
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/../.."
work=$(realpath -m "${FORMAL_WORK:-${BUILD:-build}/checks/formal}")
export TMPDIR=${TMPDIR:-/tmp}

rm -rf "$work"
mkdir -p "$work"
failures=0

# SBY resolves [files] from the working directory
cd tests/formal
for proof in dispatch_no_data rst_sync_bypass; do
  log=$work/$proof.log
  timeout 1200 sby -f -d "$work/$proof" "$proof.sby" > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] && grep -q 'DONE (PASS, rc=0)' "$log"; then
    echo "PROOF $proof: PASS"
  else
    grep -E 'summary|DONE|ERROR' "$log" | tail -n 5
    echo "PROOF $proof: FAIL (exit $status), see $log"
    failures=$((failures + 1))
  fi
done

if [[ $failures -eq 0 ]]; then
  echo "PROOFS PASS"
else
  echo "PROOFS FAIL: $failures"
  exit 1
fi
