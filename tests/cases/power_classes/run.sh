#!/bin/bash
# Cases of the power class report

# Each case folder holds the inputs it changes and takes the rest from good/. A file 'absent' names an
# input given as a missing file, and 'expect' holds text that the failure message must contain.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Run the script on a case, taking the good case's file wherever the case has none
check() {
    local arguments=()
    local option file
    for option in table:instances.tsv netlist:cru.v activity:activity.tcl limits:limits.toml; do
        file=$here/$1/${option#*:}
        [ -e "$file" ] || file=$here/good/${option#*:}
        if [ -e "$here/$1/absent" ] && [ "$(cat "$here/$1/absent")" = "${option%%:*}" ]; then
            file=$scratch/no-such-${option#*:}
        fi
        arguments+=("--${option%%:*}" "$file")
    done
    python3 "$root/scripts/power_classes.py" "${arguments[@]}" --out "$scratch/$1.txt" 2>&1
}

# The good case must pass, with the figures of its tiny design
if output=$(check good); then
    missing=0
    for line in "flops                                                     4" \
                "unit      3     2      1           1" \
                "top       1     1      0           0" \
                "unit.count_q     2       2.9             0.1500      0.2000 to 0.3000" \
                "buffers and inverters on traced clock paths: 2; named as clock-tree buffers: 2"; do
        if ! grep -qF -- "$line" "$scratch/good.txt"; then
            echo "power-classes-cases: good report lacks: $line"
            missing=1
        fi
    done
    if [ "$missing" -eq 0 ] && head -1 "$scratch/good.txt" | grep -q '^Generated file'; then
        echo "power-classes-cases: good passes"
        passed=$((passed + 1))
    else
        echo "power-classes-cases: good passes, but its report is not the expected one"
        failed=$((failed + 1))
    fi
else
    echo "$output"
    echo "power-classes-cases: good fails, but must pass"
    failed=$((failed + 1))
fi

# Every other case must fail, and say why
for folder in "$here"/*/; do
    case=$(basename "$folder")
    [ "$case" = good ] && continue
    if [ ! -s "$folder/expect" ]; then
        echo "power-classes-cases: $case has no 'expect' file"
        failed=$((failed + 1))
        continue
    fi
    if output=$(check "$case"); then
        echo "$output" | tail -5
        echo "power-classes-cases: $case passes, but must fail"
        failed=$((failed + 1))
    elif message=$(echo "$output" | grep -m1 '^FAIL') && echo "$message" | grep -qF -- "$(cat "$folder/expect")"; then
        echo "power-classes-cases: $case fails as it must: $message"
        passed=$((passed + 1))
    else
        echo "$output" | tail -5
        echo "power-classes-cases: $case fails, but not with '$(cat "$folder/expect")'"
        failed=$((failed + 1))
    fi
done

echo "power-classes-cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
