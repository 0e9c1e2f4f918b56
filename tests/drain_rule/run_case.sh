#!/bin/bash
# Runs one case of the drain rule check and prints the rule's verdict on it.
#   run_case.sh BINARY CASES_DIR RUNS_DIR NAME
# Exit status: 0 when the rule and the site agree, 1 when they differ, 2 when the run or the
# trace failed. A trace is removed once it agreed.
set -u
binary=$1 cases=$2 runs=$3 name=$4
log=$runs/$name.log
trace=$runs/$name.trace
"$binary" +case="$cases/$name.case" +trace="$trace" +watchdog_us=20000 > "$log" 2>&1
if ! grep -q '^TRACE DONE' "$log"; then
    echo "FAILED $name: the simulation did not end with TRACE DONE (see $log)"
    exit 2
fi
python3 "$(dirname "$0")/drain_rule.py" "$trace" "$cases/$name.json"
status=$?
[ $status -eq 0 ] && rm -f "$trace"
exit $status
