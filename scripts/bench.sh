#!/usr/bin/env bash
# Build and run the testbench runs
#
# usage: scripts/bench.sh [verilator|simulator] [default|192] [run ...]
# "simulator" runs the command in SIM_CMD, which tools/tools.mk sets.
# BENCH_SRC names another folder with rtl/, model/ and tb/ (the patched sources of an ECO), and BENCH_BUILD
# another build folder.

set -u
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
regs=${2:-default}
shift $(( $# >= 2 ? 2 : $# ))

period_ns=0.909
threads=${BENCH_THREADS:-4}
src=${BENCH_SRC:-.}
build=${BENCH_BUILD:-build/bench/${simulator}_${regs}}
clock_gate=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# run lists
if [ $# -eq 0 ]; then
  if [ "$regs" = default ]; then
    set -- "+test=workload" "+test=recovery" "+test=throttle" "+test=release" "+test=reset" "+test=estimator" \
           "+test=weak" "+test=capacity" "+test=reclaim" "+test=fairness" "+test=stress +seed=1" \
           "+test=stress +seed=2" "+test=stress +seed=3"
  else
    set -- "+test=loops" "+test=capacity" "+test=stress +seed=4"
  fi
fi

# file list: package first, then the rest of the RTL, the macro models and the bench
mkdir -p "$build"
files=$build/files.f
{
  ls "$src"/rtl/*_pkg.sv
  ls "$src"/rtl/*.sv | grep -v '_pkg\.sv$'
  ls macros/*.v
  echo "$clock_gate"
  echo "$src"/model/cru_model_pkg.sv
  echo "$src"/tb/cru_bench_pkg.sv
  echo "$src"/tb/cru_tb.sv
} > "$files"

# The project's runs also check the reader counts and the vector store queue inside the unit
defines=(+define+CRU_BENCH_PROBES)
if [ "$regs" != default ]; then
  defines+=(+define+CRU_PHYS_REGS="$regs")
fi

# build
echo "bench: building with $simulator for $regs registers in $build"
if [ "$simulator" != verilator ] && [ -z "${SIM_CMD:-}" ]; then
  echo "bench: SIM_CMD is not set, so the simulator cannot run"
  echo "0 passed, $# failed"
  exit 1
fi
# Build without the simulator's own optimisation: the testbench's main process becomes one coroutine of over
# 100,000 lines, whose C++ took 11 minutes to compile optimised and under a minute without. Runs take several
# times longer, which is seconds here.
if [ "$simulator" = verilator ]; then
  if ! verilator --binary --timing -O0 -j "$threads" --top-module cru_tb -Wno-fatal -Wno-lint -Wno-style \
      --Mdir "$build/obj" -o cru_tb "${defines[@]}" -f "$files" > "$build/build.log" 2>&1; then
    tail -n 40 "$build/build.log"
    echo "bench: build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  binary=$build/obj/cru_tb
fi

# runs
passed=0
failed=0
start=$(date +%s.%N)
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/${name//[^A-Za-z0-9=,_-]/_}.log
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ "$simulator" = verilator ]; then
    "$binary" $run +period_ns=$period_ns > "$log" 2>&1
  else
    $SIM_CMD -f "$files" "${defines[@]}" --top cru_tb $run +period_ns=$period_ns > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v -e '^[[:space:]]*$' -e '^FIGURE ' -e '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    printf 'bench: %-28s pass  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'bench: %-28s FAIL  %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 3 -e "^ERROR" -e "%Error" "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'bench: runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
