#!/bin/bash
# Runs one case of the drain rule check and prints the verdict of both programs on it.
#   run_case.sh BINARY CASES_DIR RUNS_DIR NAME
# The first line starts with SAME when both programs agree with the site on the case, and with
# DIFFERENT or FAILED otherwise. Exit status: 0 when both agree, 1 when either differs, 2 when
# the run or a trace failed. A trace is removed once both agreed.
set -u
binary=$1 cases=$2 runs=$3 name=$4
here=$(dirname "$0")
log=$runs/$name.log
trace=$runs/$name.trace
"$binary" +case="$cases/$name.case" +trace="$trace" +watchdog_us=20000 > "$log" 2>&1
if ! grep -q '^TRACE DONE' "$log"; then
    echo "FAILED $name: the simulation did not end with TRACE DONE (see $log)"
    exit 2
fi
first=$(python3 "$here/drain_rule.py" "$trace" "$cases/$name.json")
first_status=$?
cp "$cases/$name.json" "$runs/$name.json"
second=$(python3 "$here/second_reading.py" "$runs" "$name" 2>&1 | head -1)
case "$second" in
    "$name "*" SAME "*) second_status=0 ;;
    "$name "*" DIFFERENT "*) second_status=1 ;;
    *) second_status=2 ;;
esac
# one write, so that the lines of parallel cases do not mix
if [ $first_status -eq 0 ] && [ $second_status -eq 0 ]; then
    printf '%s\n  second reading: %s\n' "$first" "$second"
    rm -f "$trace"
    exit 0
fi
if [ $first_status -eq 1 ] || [ $second_status -eq 1 ]; then
    verdict="DIFFERENT $name: the rule and the site differ in at least one reading"
    status=1
else
    verdict="FAILED $name: a reading could not run"
    status=2
fi
printf '%s\n  first reading: %s\n  second reading: %s\n' "$verdict" "$first" "$second"
exit $status
