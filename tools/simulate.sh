#!/bin/sh
# usage: simulate.sh netlist|rtl FILE_LIST TOP LOG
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
    *) echo "simulate.sh: unknown kind $kind" >&2; exit 2 ;;
esac

$simulator sim -f "$list" $options --threads "${THREADS:-4}" --top "$top" > "$log" 2>&1
