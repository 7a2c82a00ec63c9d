/^ *pin\("/ {
    pin = $0
    sub(/^ *pin\("/, "", pin)
    sub(/"\).*/, "", pin)
}
/^ *timing\(\) *\{/ {
    buffering = 1
    depth = 0
    group = ""
}
buffering {
    group = group $0 "\n"
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth > 0)
        next
    buffering = 0
    if (pin == drop_pin && index(group, "timing_type : " drop_type ";")) {
        dropped++
        next
    }
    if (pin == scale_pin && index(group, "timing_type : rising_edge;")) {
        group = scaled(group)
        scaled_arcs++
    }
    printf "%s", group
    next
}
{ print }

function scaled(text,    lines, count, i, out, in_delay, line, head, numbers, values, j) {
    count = split(text, lines, "\n")
    out = ""
    for (i = 1; i < count; i++) {
        line = lines[i]
        if (line ~ /cell_(rise|fall)\(/)
            in_delay = 1
        else if (line ~ /(rise|fall)_transition\(/)
            in_delay = 0
        if (in_delay && line ~ /^ *values\("/) {
            head = line
            sub(/values\(".*/, "", head)
            numbers = line
            sub(/^ *values\("/, "", numbers)
            sub(/"\);.*/, "", numbers)
            split(numbers, values, ",")
            numbers = ""
            for (j = 1; j in values; j++)
                numbers = numbers (j > 1 ? "," : "") sprintf("%.5f", values[j] * scale)
            line = head "values(\"" numbers "\");"
        }
        out = out line "\n"
    }
    return out
}

END {
    if (dropped != 1 || scaled_arcs != 1) {
        print "arcs.awk: dropped " dropped + 0 " and scaled " scaled_arcs + 0 " arcs, not one each" > "/dev/stderr"
        exit 1
    }
}
