$1 == "set_input_delay" && / -max / && index($0, "[get_ports {" port "}]") {
    $2 = sprintf("%.4f", $2 - cut)
    changed++
}
{ print }
END {
    if (changed != 1) {
        print "budget.awk: " changed + 0 " input delays of " port " changed, not one" > "/dev/stderr"
        exit 1
    }
}
