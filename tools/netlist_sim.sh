#!/bin/bash
# Usage: netlist_sim.sh FILE_LIST TOP SEED [+PLUSARG ...]
# Four-state run from X with the kit's cell models. The simulator is SIM from tools.mk, and
# NETLIST_SIM_THREADS caps its threads. Without NETLIST_SIM_SDF the run has no timing.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 FILE_LIST TOP SEED [+PLUSARG ...]" >&2
    exit 2
fi
file_list=$1
top=$2
seed=$3
shift 3
sim=(${SIM:-poppy sim} -f "$file_list" --top "$top" --seed "$seed" --threads "${NETLIST_SIM_THREADS:-1}")

if [ -z "${NETLIST_SIM_SDF:-}" ]; then
    exec "${sim[@]}" -nospecify "$@"
fi

# Delays
# NETLIST_SIM_SDF is annotated on the instance NETLIST_SIM_SDF_SCOPE with its min, typ or max
# values (NETLIST_SIM_SDF_VALUES). Timing checks only report, into timing_checks.txt, because
# inputs asynchronous to a flop's clock violate them by design: synchronizer first stages, and
# the SCD pins of chain heads and of flops after a lockup latch, which the cell models check even
# with SCE low. Poppy rounds the SDF's values to the testbench's 1 ps, not to the 10 ps that the
# cell models declare.
values=${NETLIST_SIM_SDF_VALUES:-max}
scope=${NETLIST_SIM_SDF_SCOPE:?NETLIST_SIM_SDF_SCOPE names the instance the SDF describes}
log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
"${sim[@]}" -sdf "$values:$scope=$NETLIST_SIM_SDF" -tchk_report timing_checks.txt "$@" 2>&1 \
    | tee "$log" || status=$?

# Poppy's annotation summary, restated, and a failed run where a cell or a line of the SDF was lost
summary=$(grep -m1 '^\[sdf\] ' "$log" || true)
if [ -z "$summary" ]; then
    echo "DELAYS ERROR: the simulator printed no annotation summary for $NETLIST_SIM_SDF"
    exit 1
fi
field() { sed -n "s/.*$1.*/\\1/p" <<< "$summary"; }
cells=$(field 'cells \([0-9]*\/[0-9]*\) matched')
not_found=$(field 'matched (\([0-9]*\) not found')
paths=$(field 'IOPATH \([0-9]*\) ([0-9]* applied)')
paths_applied=$(field 'IOPATH [0-9]* (\([0-9]*\) applied)')
wires=$(field 'INTERCONNECT\/PORT \([0-9]*\) (')
wires_applied=$(field 'INTERCONNECT\/PORT [0-9]* (\([0-9]*\) applied')
unresolved=$(field 'applied, \([0-9]*\) unresolved')
checks=$(field 'TIMINGCHECK \([0-9]*\) (')
checks_applied=$(field 'TIMINGCHECK [0-9]* (\([0-9]*\) applied')
parse_errors=$(field 'parse errors \([0-9]*\)')
coverage=$(field 'coverage: \([0-9]* of [0-9]*\) annotatable instances fully annotated')
echo "DELAYS $values values of $NETLIST_SIM_SDF on $scope: cells $cells matched, $not_found not found;" \
    "cell paths $paths_applied of $paths; wires $wires_applied of $wires, $unresolved unresolved;" \
    "timing checks $checks_applied of $checks; instances fully annotated $coverage; parse errors $parse_errors"
for number in "$not_found" "$unresolved" "$parse_errors" "$paths" "$paths_applied"; do
    if ! [[ "$number" =~ ^[0-9]+$ ]]; then
        echo "DELAYS ERROR: the annotation summary could not be read: $summary"
        exit 1
    fi
done
if [ "$not_found" -ne 0 ] || [ "$unresolved" -ne 0 ] || [ "$parse_errors" -ne 0 ] \
        || [ "$paths_applied" -ne "$paths" ] || [ "$paths" -eq 0 ]; then
    echo "DELAYS ERROR: part of the SDF was not annotated"
    exit 1
fi

violations=$(sed -n 's/^\[tchk\] timing checks .*: \([0-9]*\) violation(s) on \([0-9]*\) instance(s).*/\1 violations on \2 instances/p' "$log")
echo "TIMING CHECKS ${violations:-none reported}, listed in timing_checks.txt"
exit "$status"
