#!/bin/bash
# ============================================================================
# check_log.sh   fails a stage whose log holds a fatal message
# ============================================================================
set -euo pipefail

log=$1
rules=$(dirname "$0")/log_rules.txt

if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty" >&2
    exit 1
fi

status=0
while read -r pattern; do
    case "$pattern" in ''|'#'*) continue ;; esac
    if grep -E -- "$pattern" "$log" > /dev/null; then
        echo "check_log: $log holds $pattern:" >&2
        grep -E -- "$pattern" "$log" | head -5 >&2
        status=1
    fi
done < "$rules"
exit $status
