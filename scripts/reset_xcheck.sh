#!/usr/bin/env bash
# Four-state reset check of the RTL

set -u
cd "$(dirname "$0")/.."

work=${RESET_XCHECK_WORK:-build/checks/reset_xcheck}
src=${RESET_XCHECK_SRC:-.}
clock_gate=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "reset_xcheck: error: $1"
  echo "reset_xcheck: FAIL"
  exit 1
}

# Take the simulator's command line from the tool layer
if [ -z "${XCHECK_SIM_CMD:-}" ]; then
  fail "XCHECK_SIM_CMD is not set (run it through make)"
fi

# List the package, the RTL, the macro models, the kit's clock gate and the testbench
mkdir -p "$work"
files=$work/files.f
{
  ls "$src"/rtl/*_pkg.sv
  ls "$src"/rtl/*.sv | grep -v '_pkg\.sv$'
  ls macros/*.v
  echo "$clock_gate"
  echo scripts/reset_xcheck_tb.sv
} > "$files" 2> /dev/null
while read -r file; do
  [ -f "$file" ] || fail "no file $file"
done < "$files"
[ "$(grep -c 'rtl/' "$files")" -gt 1 ] || fail "no RTL in $src/rtl/"

# Simulate from an unknown state in four states
echo "reset_xcheck: simulating $(wc -l < "$files") files from an all-X start"
log=$work/run.log
start=$(date +%s)
# shellcheck disable=SC2086
$XCHECK_SIM_CMD -f "$files" --top-module reset_xcheck_tb > "$log" 2>&1
status=$?
grep '^reset_xcheck:' "$log"
echo "reset_xcheck: took $(( $(date +%s) - start )) s, log in $log"

if [ $status -ne 0 ] || ! grep -q '^reset_xcheck: no unknown output after reset$' "$log"; then
  grep -q '^reset_xcheck: .* unknown values$' "$log" || tail -n 5 "$log"
  echo "reset_xcheck: FAIL"
  exit 1
fi
echo "reset_xcheck: PASS"
