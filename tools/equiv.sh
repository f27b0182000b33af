#!/bin/bash
set -euo pipefail
top=$1
netlist=$2
hints=$3
work=$4
shift 4

# the checker refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs"
mkdir -p "$work/inputs"
cp -r "$hints" "$work/inputs/hints"

# the chain is stitched in the layout only, so scan_out leaves both sides
"${SYNTH:-gatesyn}" ref --top "$top" $(printf -- '--lib %s ' $LIBS_SLOW) -y rtl --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/reference.v" "$@" 2> "$work/reference.log"
python3 - "$netlist" "$work/inputs/netlist.v" <<'SCRIPT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
body = re.sub(r"^(\s*)output\s+scan_out\s*;", r"\1wire scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
SCRIPT
if grep -q "output scan_out" "$work/inputs/netlist.v"; then
    echo "equivalence: scan_out is still an output of the netlist copy" >&2
    exit 1
fi

libs=$(for lib in $LIBS_SLOW; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${libs%, }|" -e "s|@SCAN_ENABLE@|scan_en|" -e "s|@THREADS@|$THREADS|" \
    tools/equiv.yaml > "$work/job.yaml"
cd "$work"
set +e
"${EQUIV:-eqcheck}" --config job.yaml > result.txt 2>&1
status=$?
set -e
tail -5 result.txt
if [ $status -ne 0 ]; then
    echo "equivalence: not proved (exit $status), see $work/result.txt" >&2
fi
exit $status
