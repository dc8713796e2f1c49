#!/bin/bash
# Runs one read-back and passes it only on a clean log: readback.sh LOG REPORT COMMAND...
set -uo pipefail

log=$1
report=$2
shift 2
rm -f "$report"
mkdir -p "$(dirname "$log")" "$(dirname "$report")"

"$@" > "$log" 2>&1
status=$?

# Every warning and error fails, but for the timer's note that two clocks share no common
# period (STA 1010). The core clocks of 7.692 and 15.385 ns cross only through paths that the
# mode constraints bound with set_max_delay, as in sign-off.
faults=$(grep -E '^(Warning|Error)|^\[(WARNING|ERROR) ' "$log" | grep -vE '^Warning 1010:|^\[WARNING STA-1010\]')

if [ "$status" -ne 0 ] || [ -n "$faults" ]; then
    echo "read-back failed (exit $status), $log:"
    if [ -n "$faults" ]; then
        echo "$faults" | sort | uniq -c | sort -rn | head -n 20
    else
        tail -n 20 "$log"
    fi
    exit 1
fi
cp "$log" "$report"
