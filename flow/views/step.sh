#!/usr/bin/env bash
# ============================================================================
# step.sh    One view step with its log, failing on any warning
# ============================================================================

name=$1
log=$2
shift 2

echo "views: $name"
if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "views: FAIL, $name, see $log"
    exit 1
fi

# A reader that meets a bad view often only warns, so a warning fails too.
if grep -E '^\[?(WARNING|ERROR)|^(Warning|Error|ERROR)' "$log"; then
    echo "views: FAIL, $name reported the lines above, see $log"
    exit 1
fi
