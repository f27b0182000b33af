#!/bin/sh
# usage: simulate.sh netlist|rtl|random|sdf FILE_LIST TOP LOG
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
    # gate netlists with the layout's delays and the models' timing checks
    # SDF_ANNOTATE lists SCOPE=FILE entries, SDF_DELAYS picks min, typ or max, and every violation goes
    # to TIMING_REPORT. Notifiers stay at rest, so a violation is judged from the report and never
    # turned into X, which a synchronizer's first stage would otherwise pass on to its second.
    sdf)
        if [ -z "${SDF_ANNOTATE:-}" ] || [ -z "${SDF_DELAYS:-}" ] || [ -z "${TIMING_REPORT:-}" ]; then
            echo "simulate.sh: sdf needs SDF_ANNOTATE, SDF_DELAYS and TIMING_REPORT" >&2
            exit 2
        fi
        options="-sdf_mtm $SDF_DELAYS -sdf_port_wires -neg_tchk +no_notifier -tchk_report $TIMING_REPORT"
        for entry in $SDF_ANNOTATE; do
            options="$options -sdf $SDF_DELAYS:$entry"
        done
        ;;
    *) echo "simulate.sh: unknown kind $kind" >&2; exit 2 ;;
esac

# activity of one scope for power, over the whole run unless ACTIVITY_FROM is given
if [ -n "${ACTIVITY:-}" ]; then
    options="$options --activity $ACTIVITY --activity-scope ${ACTIVITY_SCOPE:?} --activity-from ${ACTIVITY_FROM:-0}"
fi

# the annotation summary and the violations, in the project's own words beside the log
if [ "$kind" = sdf ]; then
    raw=$TIMING_REPORT.raw
    options=$(echo "$options" | sed "s|-tchk_report $TIMING_REPORT|-tchk_report $raw|")
    rm -f "$raw" "$TIMING_REPORT" "$log.annotation"
    status=0
    $simulator sim -f "$list" $options --threads "${THREADS:-4}" --top "$top" > "$log" 2>&1 || status=$?
    awk -f "$(dirname "$0")/sdf_summary.awk" "$log" > "$log.annotation"
    if [ -f "$raw" ]; then
        awk -F '\t' 'NR == 1 { print "time_ps\tinstance\tcell\tcheck\treference_ps\tdata_ps\tlimit_ps\tshort_ps"; next } { print }' "$raw" > "$TIMING_REPORT"
    fi
    exit $status
fi

$simulator sim -f "$list" $options --threads "${THREADS:-4}" --top "$top" > "$log" 2>&1
