#!/bin/bash
# ============================================================================
# check_log.sh   fails a router stage on its exit status or its log
# ============================================================================
# Usage: check_log.sh LOG [EXIT_STATUS]
set -uo pipefail

log=$1
status=${2:-0}
rules=$(dirname "$0")/log_rules.txt

if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty" >&2
    exit 1
fi

while read -r label pattern; do
    case "$label" in ''|'#'*) continue ;; esac
    match=$(grep -E -m 1 -- "$pattern" "$log")
    if [ -n "$match" ]; then
        echo "check_log: $log: $label: $match" >&2
        status=1
    fi
done < "$rules"
exit "$status"
