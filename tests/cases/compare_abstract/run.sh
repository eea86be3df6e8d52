#!/bin/bash
# Cases of the abstract comparison

# Each case folder holds a tiny abstract (cru.lef) compared with reference.tsv, and may hold its own notes.rst
# in place of the shared one. The first line of its 'expect' is pass or fail, and every further line is text
# that the output must contain.

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
passed=0
failed=0

for folder in "$here"/*/; do
    folder=${folder%/}
    case=$(basename "$folder")
    notes=$folder/notes.rst
    [ -e "$notes" ] || notes=$here/notes.rst
    if [ ! -s "$folder/expect" ]; then
        echo "compare-abstract-cases: $case has no 'expect' file"
        failed=$((failed + 1))
        continue
    fi

    # Run the comparison and judge its exit status
    output=$(python3 "$root/scripts/compare_abstract.py" compare "$folder/cru.lef" "$here/reference.tsv" \
             --notes "$notes" 2>&1)
    status=$?
    expected=$(head -1 "$folder/expect")
    if [ "$status" -eq 0 ]; then outcome=pass; else outcome=fail; fi
    good=1
    if [ "$outcome" != "$expected" ]; then
        echo "compare-abstract-cases: $case: ${outcome}ed, but must $expected"
        good=0
    fi

    # Check that the output gives the expected reason
    while IFS= read -r line; do
        if ! grep -qF -- "$line" <<<"$output"; then
            echo "compare-abstract-cases: $case output lacks: $line"
            good=0
        fi
    done < <(tail -n +2 "$folder/expect")

    if [ "$good" -eq 1 ]; then
        echo "compare-abstract-cases: $case: ${outcome}ed as expected"
        passed=$((passed + 1))
    else
        echo "$output" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "compare-abstract-cases: $passed cases as expected, $failed not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
