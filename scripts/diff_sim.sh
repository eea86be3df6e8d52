#!/usr/bin/env bash
# Differential simulation against release 1.2
#
# usage: scripts/diff_sim.sh [--short | --long | --run RUN ...] [--build DIR] [--src DIR] [--mutate FILE]
#                            [--expect-mismatch] [--jobs N] [--regs N] [--plusargs ARGS]

set -u
cd "$(dirname "$0")/.."
repo=$PWD

ref_commit=5333f53
# The picker's order of returns differs from release 1.2's since the rotating start, so fr_* is left out. The
# testbench still checks every return on it.
uncompared=fr_valid,fr_tag
period_ns=0.909
clock_gate=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
short_runs=("+test=workload" "+test=release" "+test=throttle" "+test=recovery" "+test=stress +seed=1")
# bench.sh's default list, then more stress seeds
long_runs=("+test=workload" "+test=recovery" "+test=throttle" "+test=release" "+test=reset" "+test=estimator"
           "+test=weak" "+test=capacity" "+test=reclaim" "+test=fairness" "+test=stress +seed=1"
           "+test=stress +seed=2" "+test=stress +seed=3")
for seed in $(seq 4 15); do
  long_runs+=("+test=stress +seed=$seed")
done

set_name=short
runs=()
build=
src=.
mutate=
expect_mismatch=0
jobs=4
regs=
plusargs=
die() {
  echo "diff_sim: $*" >&2
  echo "0 passed, 1 failed"
  exit 1
}
while [ $# -gt 0 ]; do
  case "$1" in
    --short) set_name=short ;;
    --long) set_name=long ;;
    --run) [ $# -ge 2 ] || die "--run needs a run"; runs+=("$2"); set_name=given; shift ;;
    --build) [ $# -ge 2 ] || die "--build needs a folder"; build=$2; shift ;;
    --src) [ $# -ge 2 ] || die "--src needs a folder"; src=$2; shift ;;
    --mutate) [ $# -ge 2 ] || die "--mutate needs a file"; mutate=$2; shift ;;
    --expect-mismatch) expect_mismatch=1 ;;
    --jobs) [ $# -ge 2 ] || die "--jobs needs a number"; jobs=$2; shift ;;
    --regs) [ $# -ge 2 ] || die "--regs needs a number"; regs=$2; shift ;;
    --plusargs) [ $# -ge 2 ] || die "--plusargs needs plusargs"; plusargs=$2; shift ;;
    -h|--help) sed -n '2,/^$/p' "$0" | sed 's/^# \{0,1\}//'; exit 0 ;;
    *) die "unknown option $1 (see --help)" ;;
  esac
  shift
done
case "$jobs" in ''|*[!0-9]*) die "--jobs takes a number" ;; esac
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || die "--jobs takes 1 to 4"
if [ -n "$regs" ]; then
  case "$regs" in *[!0-9]*) die "--regs takes a number" ;; esac
fi
case "$set_name" in
  short) runs=("${short_runs[@]}") ;;
  long) runs=("${long_runs[@]}") ;;
esac
if [ -z "$build" ]; then
  build=build/diff_sim
  [ -n "$mutate" ] && build=build/diff_sim/mutate
fi
[ -d "$src/rtl" ] || die "no rtl/ folder in $src"
if [ -n "$mutate" ]; then
  [ -f "$mutate" ] || die "no mutation file $mutate"
fi

# Release 1.2's RTL comes from git: without git or the commit the comparison cannot run, and so fails.
command -v git > /dev/null || die "git is not installed, so release 1.2's RTL (commit $ref_commit) cannot be read"
git -C "$repo" rev-parse --git-dir > /dev/null 2>&1 \
  || die "$repo is not a git checkout, so release 1.2's RTL (commit $ref_commit) cannot be read"
git -C "$repo" cat-file -e "$ref_commit^{commit}" 2> /dev/null \
  || die "commit $ref_commit (release 1.2's RTL) is not in this checkout (a shallow clone? fetch it first)"
[ "$(git -C "$repo" cat-file -t "$ref_commit:rtl" 2> /dev/null)" = tree ] || die "commit $ref_commit has no rtl/ folder"

echo "diff_sim: release 1.2 = rtl/ at $ref_commit, current = $src/rtl${mutate:+ with the mutation $mutate}," \
     "build in $build"

# sources: the two prefixed copies and the wrapper, all in the build folder
rm -rf "$build/src" "$build/obj" "$build/logs"
mkdir -p "$build/src/ref_orig" "$build/src/new_orig" "$build/logs" || die "cannot make $build"
git -C "$repo" archive "$ref_commit" rtl | tar -x -C "$build/src/ref_orig" || die "git archive of $ref_commit failed"
cp -r "$src/rtl" "$build/src/new_orig/" || die "cannot copy $src/rtl"
if [ -n "$mutate" ]; then
  python3 scripts/diff_sim.py mutate "$build/src/new_orig/rtl" "$mutate" || die "the mutation cannot be applied"
fi
python3 scripts/diff_sim.py prefix "$build/src/ref_orig/rtl" "$build/src/ref" ref_ || die "renaming release 1.2 failed"
python3 scripts/diff_sim.py prefix "$build/src/new_orig/rtl" "$build/src/new" new_ || die "renaming the current RTL failed"
python3 scripts/diff_sim.py wrapper "$build/src/ref" "$build/src/new" "$build/src/cru_diff.sv" "$uncompared" \
  || die "the wrapper cannot be made"
if [ -z "$regs" ] && ! cmp -s "$build/src/ref/config_macros.txt" "$build/src/new/config_macros.txt"; then
  die "the RTL's default configuration macros changed since release 1.2 ($(paste -sd' ' "$build/src/ref/config_macros.txt")" \
      "-> $(paste -sd' ' "$build/src/new/config_macros.txt")): give --regs"
fi

defines=()
[ -n "$regs" ] && defines+=(+define+CRU_PHYS_REGS="$regs")
common=(--timing -Wno-fatal -Wno-lint -Wno-style "${defines[@]}")

# each renamed copy elaborates on its own
for copy in ref new; do
  copy_files=("$build/src/$copy"/*_pkg.sv)
  for f in "$build/src/$copy"/*.sv; do
    case "$f" in *_pkg.sv) ;; *) copy_files+=("$f") ;; esac
  done
  if ! verilator --lint-only "${common[@]}" --top-module "${copy}_cru" "${copy_files[@]}" macros/*.v "$clock_gate" \
      > "$build/logs/elaborate_$copy.log" 2>&1; then
    tail -n 20 "$build/logs/elaborate_$copy.log"
    die "the renamed $copy copy does not elaborate, see $build/logs/elaborate_$copy.log"
  fi
done
echo "diff_sim: both renamed copies elaborate"

# file list: the current copy's package first (its macro defaults win), then release 1.2's, then the rest
files=$build/files.f
{
  ls "$build"/src/new/*_pkg.sv
  ls "$build"/src/ref/*_pkg.sv
  ls "$build"/src/new/*.sv | grep -v '_pkg\.sv$'
  ls "$build"/src/ref/*.sv | grep -v '_pkg\.sv$'
  echo "$build/src/cru_diff.sv"
  ls macros/*.v
  echo "$clock_gate"
  echo model/cru_model_pkg.sv
  echo tb/cru_bench_pkg.sv
  echo tb/cru_tb.sv
} > "$files"

# build: C++ at -O0, split into many files, $jobs compile jobs, no tracing
echo "diff_sim: build started ($jobs jobs)"
build_start=$(date +%s)
if ! verilator --binary "${common[@]}" -j "$jobs" --top-module cru_tb --output-split 5000 --output-split-cfuncs 5000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$build/obj" -o cru_tb -f "$files" \
    > "$build/logs/build.log" 2>&1; then
  tail -n 40 "$build/logs/build.log"
  die "build failed after $(( $(date +%s) - build_start )) s, see $build/logs/build.log"
fi
build_seconds=$(( $(date +%s) - build_start ))
echo "diff_sim: build took $build_seconds s"
binary=$build/obj/cru_tb

# one run: the testbench must pass and the copies must agree in every cycle
run_one() {
  local run=$1 log=$2 result=$3 start status seconds last summary verdict
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 1800 "$binary" $run +period_ns=$period_ns $plusargs > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^[[:space:]]*$' -e '^FIGURE ' -e '^- ' -e '^diff_sim: ' "$log" | tail -n 1)
  summary=$(grep -m 1 '^diff_sim: +test' "$log" | sed 's/^diff_sim: //')
  if grep -q '^diff_sim: MISMATCH' "$log"; then
    verdict=MISMATCH
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log" \
      && echo "$summary" | grep -q ', 0 mismatches$'; then
    verdict=pass
  else
    verdict=FAIL
  fi
  {
    printf 'diff_sim: %-24s %-8s %6.1f s  %s\n' "$run" "$verdict" "$seconds" "${summary:-no summary (exit $status)}"
    if [ $verdict != pass ]; then
      grep -m 6 -e '^diff_sim: MISMATCH' -e '^ERROR' -e '%Error' -e '%Fatal' -e 'BENCH FAIL' "$log" | sed 's/^/    /'
      echo "    log: $log"
    fi
  } > "$result.text"
  cat "$result.text"
  echo "$verdict" > "$result"
}

echo "diff_sim: ${#runs[@]} runs, up to $jobs side by side"
runs_start=$(date +%s)
index=0
running=0
for run in "${runs[@]}"; do
  index=$((index + 1))
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  name=${name//[^A-Za-z0-9=,_-]/_}
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_one "$run" "$build/logs/$name.log" "$build/logs/$(printf '%02d' $index).result" &
  running=$((running + 1))
done
wait

passed=0
failed=0
mismatched=0
for result in "$build"/logs/*.result; do
  case "$(cat "$result")" in
    pass) passed=$((passed + 1)) ;;
    MISMATCH) failed=$((failed + 1)); mismatched=$((mismatched + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
runs_seconds=$(( $(date +%s) - runs_start ))
echo "diff_sim: build $build_seconds s, runs $runs_seconds s; $passed runs agree, $mismatched with a mismatch," \
     "$((failed - mismatched)) failed otherwise"

if [ "$expect_mismatch" = 1 ]; then
  # a failing case passes when the comparison caught the change
  if [ "$mismatched" -gt 0 ]; then
    echo "diff_sim: the mutation was caught by a mismatch, as expected"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "diff_sim: no run showed a mismatch, but the mutation should have caused one"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
