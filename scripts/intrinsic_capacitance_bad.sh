#!/bin/sh
# Bad inputs for scripts/intrinsic_capacitance.py: each must stop the run with exit code 1
# and its own message.  Arguments: a finished run folder, a scratch folder, the layout's DEF,
# the sign-off run, the kit's cell LEF and, optionally, a phase window's activity table.
set -u
good=$1 bad=$2 def=$3 run=$4 lef=$5 table=${6:-}
spef=$run/parasitics/typ_1p20V_25C.spef
activity=$run/activity/activity.tcl
test -f "$good/cells.json" || { echo "FAIL: no finished run in $good (make intrinsic-capacitance first)"; exit 1; }
rm -rf "$bad" && mkdir -p "$bad"
status=0

expect() {  # name, expected message, command...
    name=$1 msg=$2; shift 2
    "$@" > "$bad/$name.out" 2>&1; rc=$?
    if [ $rc -eq 1 ] && grep -q "$msg" "$bad/$name.out"; then
        echo "refused as expected: $name: $(grep -m1 "$msg" "$bad/$name.out")"
    else
        echo "FAIL: $name was not refused (exit code $rc)"; cat "$bad/$name.out"; status=1
    fi
}

# 1. a master with no netlist: one logic instance renamed to a master the kit lacks
mkdir -p "$bad/master"
awk '!done && $1 == "-" && $3 == "sg13g2_nand2_1" { $3 = "sg13g2_nand2_9"; done = 1 } { print }' "$def" > "$bad/master/final.def"
expect master 'masters without a netlist.*sg13g2_nand2_9' \
    python3 scripts/intrinsic_capacitance.py deck --def "$bad/master/final.def" \
    --netlist "$good/sg13g2_stdcell.spice" --lef "$lef" --out "$bad/master"

# 2. a net with no activity: the activity line of one net's driver removed
mkdir -p "$bad/activity"
pin=$(grep -m1 -o '^set "::so::activity(_[0-9]*_\.Y)"' "$activity")
grep -v -F "$pin" "$activity" > "$bad/activity/activity.tcl"
expect activity 'nets without activity' \
    python3 scripts/intrinsic_capacitance.py sum --cells "$good/cells.json" --spef "$spef" \
    --activity "$bad/activity/activity.tcl" --out "$bad/activity"

# 3. an unparsed ngspice line: one result of a copied run cut short
mkdir -p "$bad/log"
cp "$good"/*.log "$good"/cells.json "$bad/log/"
log=$(ls "$bad"/log/*.log | head -1)
sed -i '0,/^cap_/s/^\(cap_[0-9]* = [0-9.]*\)e.*/\1e+0x/' "$log"
expect log 'unparsed ngspice line' \
    python3 scripts/intrinsic_capacitance.py sum --cells "$bad/log/cells.json" --spef "$spef" \
    --activity "$activity" --out "$bad/log"

cases=3
# 4. an unparsed line in a phase window's activity table: one density cut short
if [ -n "$table" ]; then
    cases=4
    mkdir -p "$bad/table"
    awk -F '\t' 'NR == 1000 { $2 = "1.5e+0x" } { print }' OFS='\t' "$table" > "$bad/table/window.tsv"
    expect table 'unparsed activity line' \
        python3 scripts/intrinsic_capacitance.py sum --cells "$good/cells.json" --spef "$spef" \
        --activity "$bad/table/window.tsv" --out "$bad/table"
fi

[ $status -eq 0 ] && echo "intrinsic_capacitance_bad: PASS ($cases of $cases bad inputs refused)"
exit $status
