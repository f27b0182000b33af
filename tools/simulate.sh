#!/bin/sh
# usage: simulate.sh netlist|rtl|random FILE_LIST TOP LOG
set -eu
kind=$1
list=$2
top=$3
log=$4
simulator=${SIM:-poppy}

# gate netlists run from X with the kit's functional models and their timing left out
case $kind in
    netlist) options="-nospecify -DFUNCTIONAL" ;;
    rtl) options="-DFUNCTIONAL" ;;
    # every register of START_MODULE and below starts from a value drawn from START_SEED, in two states
    random)
        if [ -z "${START_SEED:-}" ] || [ -z "${START_MODULE:-}" ]; then
            echo "simulate.sh: random needs START_SEED and START_MODULE" >&2
            exit 2
        fi
        options="-nospecify -DFUNCTIONAL --two-state=random:$START_SEED --two-state-module $START_MODULE +start_seed=$START_SEED" ;;
    *) echo "simulate.sh: unknown kind $kind" >&2; exit 2 ;;
esac

$simulator sim -f "$list" $options --threads "${THREADS:-4}" --top "$top" > "$log" 2>&1
