#!/bin/bash
# Usage: netlist_sim.sh FILE_LIST TOP SEED [+PLUSARG ...]
# Four-state run from X with the kit's cell models and no timing. The simulator is SIM from
# tools.mk, and NETLIST_SIM_THREADS caps its threads.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 FILE_LIST TOP SEED [+PLUSARG ...]" >&2
    exit 2
fi
file_list=$1
top=$2
seed=$3
shift 3

exec ${SIM:-poppy sim} -f "$file_list" --top "$top" --seed "$seed" \
    --threads "${NETLIST_SIM_THREADS:-1}" -nospecify "$@"
