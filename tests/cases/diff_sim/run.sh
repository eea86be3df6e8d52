#!/usr/bin/env bash
# Failing cases of the differential simulation (scripts/diff_sim.sh --mutate)
#
# usage: tests/cases/diff_sim/run.sh [CASE.mutation ...]   (default: every *.mutation here)
# Each case's comment lines say what must happen:
#   # expect: mismatch PORT   the build works and a run stops on a mismatch at PORT
#   # expect: refused         the script stops on the mutation text before any build
#   # runs: RUN[, RUN]        the runs to make (default: the short set)

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root" || exit 1
passed=0
failed=0
[ $# -gt 0 ] || set -- "$here"/*.mutation

for file in "$@"; do
  name=$(basename "$file" .mutation)
  expect=$(sed -n 's/^# expect: *//p' "$file" | head -1)
  args=(--mutate "$file" --build "build/diff_sim/cases/$name")
  runs=$(sed -n 's/^# runs: *//p' "$file" | head -1)
  if [ -n "$runs" ]; then
    IFS=',' read -r -a list <<< "$runs"
    for run in "${list[@]}"; do
      args+=(--run "$(echo "$run" | sed 's/^ *//; s/ *$//')")
    done
  fi
  echo "diff-sim-cases: $name (expect: ${expect:-nothing})"
  output=$(scripts/diff_sim.sh "${args[@]}" 2>&1)
  status=$?
  echo "$output" | grep -e '^diff_sim: build took' -e '^diff_sim: +test' -e 'MISMATCH in cycle' -e 'not once' \
    | sed 's/^/    /'
  good=0
  case "$expect" in
    "mismatch "*)
      port=${expect#mismatch }
      if [ $status -ne 0 ] && echo "$output" | grep -q "diff_sim: MISMATCH in cycle .* at port $port:" \
          && ! echo "$output" | grep -q 'diff_sim: build failed'; then
        good=1
      fi ;;
    refused)
      if [ $status -ne 0 ] && echo "$output" | grep -q 'not once' && ! echo "$output" | grep -q 'build started'; then
        good=1
      fi ;;
  esac
  if [ $good = 1 ]; then
    passed=$((passed + 1))
    echo "diff-sim-cases: $name failed as expected"
  else
    failed=$((failed + 1))
    echo "diff-sim-cases: $name did not fail as expected (exit $status); its output:"
    echo "$output" | tail -n 20 | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
