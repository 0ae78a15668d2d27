#!/usr/bin/env bash
# ============================================================================
# check_log.sh
# Fail a stage on errors and unmatched constraints
# ============================================================================
set -euo pipefail

log=$1

# The tee in front hides the tool's own exit status
if ! grep -q '^FLOW STAGE DONE' "$log"; then
  echo "check_log.sh: $log has no end-of-stage line" >&2
  exit 1
fi

# An SDC object that matches nothing is only a warning in the timer
if grep -E '\[(ERROR|CRITICAL)|\[WARNING STA-[0-9]+\].*(not found|no matching|no valid objects)' "$log"; then
  echo "check_log.sh: $log reports the lines above" >&2
  exit 1
fi
