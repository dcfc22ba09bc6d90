#!/bin/sh
# Check runner

if [ $# -lt 3 ]; then
    echo "usage: run_check.sh LOG NAME COMMAND..." >&2
    exit 2
fi
log=$1
name=$2
shift 2
mkdir -p "$(dirname "$log")"

# Run, showing the check's own lines and keeping the exit status past the pipe
rm -f "$log.status"
{ "$@"; echo $? > "$log.status"; } 2>&1 | tee "$log" \
    | grep -v -E '^\[(INFO|WARNING) |: warning: |^(OpenROAD|Features|This program|license|Copyright)|^ *$'
status=$(cat "$log.status" 2>/dev/null || echo 2)
rm -f "$log.status"

# Judge by the verdict line and the exit status together: 0 for "NAME: PASS", 1 for "NAME: FAIL", and 2 for
# a check that stopped before its verdict, which counts as one that could not run
if grep -q -F "$name: PASS" "$log" && [ "$status" -eq 0 ]; then
    exit 0
fi
if grep -q -F "$name: FAIL" "$log"; then
    exit 1
fi
echo "FAIL  $name did not run to its verdict (exit $status); see $log"
exit 2
