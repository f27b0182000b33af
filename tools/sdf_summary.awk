# the simulator's annotation summary of each SDF file and its count of violations, as key=value lines
function number(text, pattern,    found) {
    if (match(text, pattern)) {
        found = substr(text, RSTART, RLENGTH)
        gsub(/[^0-9]/, "", found)
        return found
    }
    return "unparsed"
}

function last_number(text, pattern,    count, parts) {
    if (!match(text, pattern))
        return "unparsed"
    count = split(substr(text, RSTART, RLENGTH), parts, /[^0-9]+/)
    while (count > 0 && parts[count] == "")
        count--
    return parts[count]
}

/^\[sdf\] / {
    scope = $0
    sub(/.*, scope /, "", scope)
    sub(/\):.*/, "", scope)
    cells = $0
    sub(/.*: cells /, "", cells)
    split(cells, pair, "[/ ]")
    printf "annotation file=%s scope=%s cells_matched=%s cells=%s", $2, scope, pair[1], pair[2]
    printf " cells_missing=%s", number($0, "[0-9]+ not found")
    printf " type_mismatch=%s", number($0, "[0-9]+ CELLTYPE mismatch")
    printf " paths=%s", number($0, "IOPATH [0-9]+")
    printf " paths_applied=%s", last_number($0, "IOPATH [0-9]+ \\([0-9]+ applied")
    printf " wires=%s", number($0, "INTERCONNECT/PORT [0-9]+")
    printf " wires_applied=%s", number($0, "\\([0-9]+ applied,")
    printf " wires_unresolved=%s", number($0, "[0-9]+ unresolved")
    printf " checks=%s", number($0, "TIMINGCHECK [0-9]+")
    printf " checks_applied=%s", last_number($0, "TIMINGCHECK [0-9]+ \\([0-9]+ applied")
    printf " negative_clamped=%s", number($0, "negative delays clamped [0-9]+")
    printf " skipped=%s", number($0, "skipped constructs [0-9]+")
    printf " parse_errors=%s", number($0, "parse errors [0-9]+")
    printf " shifted_nets=%s", number($0, "\\) [0-9]+ delayed nets shifted")
    printf " infeasible=%s", number($0, "[0-9]+ infeasible")
    printf " instances_full=%s", number($0, "coverage: [0-9]+ of")
    printf " instances=%s", number($0, "of [0-9]+ annotatable")
    printf " instances_partial=%s", number($0, "[0-9]+ partial")
    printf " instances_none=%s\n", number($0, "[0-9]+ not,")
}

/^\[tchk\] / {
    notifiers = ($0 ~ /report-only/) ? "rest" : "x"
    printf "violations count=%s instances=%s notifiers=%s unit=%s\n", number($0, "[0-9]+ violation"),
        number($0, "on [0-9]+ instance"), notifiers, ($0 ~ /unit 1ps/) ? "ps" : "unparsed"
}

/^poppy: error/ || /^[^ ]*: error: / {
    print "error " $0
}
