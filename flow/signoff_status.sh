#!/usr/bin/env bash
# ============================================================================
# signoff_status.sh
# Fail unless every sign-off step finished
# ============================================================================
set -euo pipefail

status_dir=$1
shift
missing=0
for step in "$@"; do
  if [[ -f "$status_dir/$step" ]]; then
    echo "signoff step $step: finished"
  else
    echo "signoff step $step: FAILED or did not run"
    missing=1
  fi
done
exit $missing
