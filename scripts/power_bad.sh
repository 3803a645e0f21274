#!/bin/sh
# Bad inputs for the power checks: each must stop its check with exit code 1 and its own message.
# Arguments: breakdown OUT CHECK INSTANCES DEF, or phases OUT CHECK WINDOWS_STEP POWER_RUN
set -u
which=$1 out=$2 check=$3
bad=$out/bad_$which
rm -rf "$bad" && mkdir -p "$bad"
status=0
cases=0

expect() {  # name, expected message, command...
    name=$1 msg=$2; shift 2
    cases=$((cases + 1))
    sh -c "$*" > "$bad/$name.out" 2>&1; rc=$?
    if [ $rc -eq 1 ] && grep -q "$msg" "$bad/$name.out"; then
        echo "refused as expected: $name: $(grep -m1 "$msg" "$bad/$name.out")"
    else
        echo "FAIL: $name was not refused (exit code $rc)"; tail -5 "$bad/$name.out"; status=1
    fi
}

if [ "$which" = breakdown ]; then
    instances=$4 def=$5
    test -f "$instances" || { echo "FAIL: no table $instances"; exit 1; }

    # a cell that no library holds, which no class takes
    awk '!done && $1 == "-" && $3 == "sg13g2_nand2_1" { $3 = "sg13g2_nand2_9"; done = 1 } { print }' "$def" > "$bad/unknown.def"
    expect unknown 'not classified' "$check --def $bad/unknown.def --instances $instances --out $bad/unknown"

    # the table cut short
    head -n 200000 "$instances" > "$bad/truncated.tsv"
    expect truncated 'instances of the layout missing' "$check --instances $bad/truncated.tsv --out $bad/truncated"

    # one value cut short
    awk -F '\t' 'NR == 5000 { $6 = "1.2e-0x" } { print }' OFS='\t' "$instances" > "$bad/unparsed.tsv"
    expect unparsed 'unparsed line' "$check --instances $bad/unparsed.tsv --out $bad/unparsed"

    # every instance 0.2% high, beyond the limit on the sum
    awk -F '\t' 'NR > 1 { for (i = 3; i <= 6; i++) $i = $i * 1.002 } { print }' OFS='\t' "$instances" > "$bad/high.tsv"
    expect high 'differs from the report' "$check --instances $bad/high.tsv --out $bad/high"
else
    windows_step=$4 power_run=$5
    test -f "$out/phases/whole.instances.tsv" || { echo "FAIL: no finished power-phases in $out"; exit 1; }

    # the whole run's power 5% high, and then the capture window's, so that the windows no longer
    # add up to the workload
    for window in whole capture_linear; do
        mkdir -p "$bad/$window"
        cp "$out"/phases/*.instances.tsv "$bad/$window/"
        awk -F '\t' 'NR > 1 { for (i = 3; i <= 6; i++) $i = $i * 1.05 } { print }' OFS='\t' \
            "$out/phases/$window.instances.tsv" > "$bad/$window/$window.instances.tsv"
    done
    expect whole_off 'whole run of the simulation' "$check --windows $out/activity/windows.txt \
        --power-dir $bad/whole --activity-dir $out/activity --out $bad/whole_off"
    expect window_off 'time-weighted sum [0-9.]* mW differs from sign-off' "$check --windows \
        $out/activity/windows.txt --power-dir $bad/capture_linear --activity-dir $out/activity --out $bad/window_off"

    # the search window's toggles and high time dropped from the counts, through the windows step
    # and a power run of that window
    mkdir -p "$bad/dropped/phases"
    awk '$1 == "net" { $7 = $5; $8 = $6 } { print }' "$out/sim/counts.txt" > "$bad/dropped/counts.txt"
    cp "$out"/phases/*.instances.tsv "$bad/dropped/phases/"
    expect dropped 'time-weighted sum [0-9.]* mW differs from sign-off' "$windows_step --counts $bad/dropped/counts.txt \
        --out $bad/dropped/activity > $bad/dropped/windows.log && POWER_ACTIVITY=$bad/dropped/activity \
        POWER_OUT=$bad/dropped/phases POWER_WINDOWS=search_linear $power_run > $bad/dropped/power.log && \
        $check --windows $bad/dropped/activity/windows.txt --power-dir $bad/dropped/phases \
        --activity-dir $bad/dropped/activity --out $bad/dropped/check"

    # the simulation's counts cut short
    head -n 20000 "$out/sim/counts.txt" > "$bad/counts.txt"
    expect counts 'count rows' "$windows_step --counts $bad/counts.txt --out $bad/counts"
fi

[ $status -eq 0 ] && echo "power_bad $which: PASS ($cases of $cases bad inputs refused)"
exit $status
