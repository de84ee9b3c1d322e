#!/usr/bin/env bash
# expect_fail.sh NAME PATTERN LOG COMMAND...
set -uo pipefail
name=$1
pattern=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

if [ $status -eq 0 ]; then
    tail -n 20 "$log"
    echo "probe $name: FAIL, the check passed a bad input (exit 0, $seconds s)"
    exit 1
fi
# A crash or a missing input also exits non-zero, so the probe holds only
# where the check names the miss that was put in.
line=$(grep -E -m 1 -e "$pattern" "$log")
if [ -z "$line" ]; then
    tail -n 20 "$log"
    echo "probe $name: FAIL, the check exited $status without naming the miss /$pattern/ ($seconds s)"
    exit 1
fi
line=$(echo "$line" | sed -E -e 's/^[[:space:]]*//' -e 's/^(\[[^]]*\] )+//' | cut -c 1-150)
echo "probe $name: the check failed as it must ($line; exit $status, $seconds s)"
