function hex(digit) {
    return index("0123456789abcdef", digit) - 1
}

# two response words that differ in bit 58, detected, alone
function detected_only(a, b,    da, db) {
    if (length(a) != 16 || length(b) != 16) return 0
    if (substr(a, 1, 1) != substr(b, 1, 1) || substr(a, 3) != substr(b, 3)) return 0
    da = hex(substr(a, 2, 1))
    db = hex(substr(b, 2, 1))
    return da % 4 == db % 4 && int(da / 8) == int(db / 8) && int(da / 4) % 2 != int(db / 4) % 2
}

BEGIN {
    split(timing, measured, " ")
    seconds = measured[1] == "" ? "-" : measured[1]
    status = measured[2] == "" ? -1 : measured[2]
}

/ ERROR result [0-9a-f]+ .*, model [0-9a-f]+ / {
    match($0, /result [0-9a-f]+/)
    got = substr($0, RSTART + 7, RLENGTH - 7)
    match($0, /model [0-9a-f]+/)
    want = substr($0, RSTART + 6, RLENGTH - 6)
    if (detected_only(got, want)) detected++
    else other++
    lines[++shown] = $0
    next
}

/ ERROR threshold [0-9a-f]+: detected [01], model [01]$/ {
    lines[++shown] = $0
    next
}

/ERROR/ {
    other++
    lines[++shown] = $0
}

$0 ~ ("^" run ": [0-9]+ responses checked, [0-9]+ errors$") {
    counted = 1
    errors = $(NF - 1)
}

/^BENCH FAIL/ { failed = 1 }
/^BENCH PASS/ { passed = 1 }

END {
    if (!counted) seen = "did not run"
    else if (passed && !failed && status == 0 && errors == 0 && other + detected == 0) seen = "pass"
    else if (failed && !passed && errors > 0 && detected > 0 && other == 0) seen = "fail, detected bit"
    else seen = "fail, other cause"
    ok = expected == "pass" ? seen == "pass" : seen == "fail, detected bit"
    printf "%-13s expected %-5s seen %-19s errors %3d %6s s%s\n", run, expected, seen, errors + 0, seconds, ok ? "" : "  WRONG"
    for (n = 1; n <= shown && n <= 8; n++) print "    " lines[n]
    exit !ok
}
