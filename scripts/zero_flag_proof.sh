#!/usr/bin/env bash
# Zero flag proof of the reader counters

set -u
cd "$(dirname "$0")/.."

# --mutant decodes the flag from a count of one, which the proof must reject
mutant=0
if [ "${1:-}" = --mutant ]; then
  mutant=1
  shift
fi
work=${1:-build/checks/zero_flag_proof}
here=scripts/zero_flag_proof
start=$(date +%s)

fail() {
  echo "zero_flag_proof: error: $1"
  echo "zero_flag_proof: FAIL"
  exit 1
}

# check the tools
for tool in yosys sby yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done

# Take the registered flag from the last commit that has it
reference=9bbf7c6
src=$work/src
rm -rf "$src" "$work"/regs_*
mkdir -p "$src" || fail "cannot make $work"
registered=$src/cru_reader_count_registered.sv
git show "$reference:rtl/cru_reader_count.sv" 2> /dev/null \
  | sed 's/^module cru_reader_count$/module cru_reader_count_registered/' > "$registered"
grep -q '^module cru_reader_count_registered$' "$registered" || fail "no rtl/cru_reader_count.sv at $reference"
grep -q "zero <= count_next == '0;" "$registered" || fail "the counters at $reference do not register the flag"

# copy the present RTL and the proof's own sources
cp rtl/cru_pkg.sv rtl/cru_reader_count.sv rtl/cru_clock_gate.sv "$here"/*.sv "$src/" || fail "missing sources"
echo "zero_flag_proof: registered flag from $reference, decoded flag from the working tree"
if [ $mutant -eq 1 ]; then
  sed -i "s/assign zero_q\[index\] = count_q == '0;/assign zero_q[index] = count_q == 6'd1;/" "$src/cru_reader_count.sv"
  cmp -s rtl/cru_reader_count.sv "$src/cru_reader_count.sv" && fail "found no decode to break"
  echo "zero_flag_proof: decoding the flag as count_q == 6'd1 on purpose"
fi

# Build the miter at one size, with the clock gates as latches, and keep it as RTLIL.
# The two step flops must become global-clock flops, or the clock never starts and
# every check passes without a reset.
build() {
  local regs=$1 dir=$2
  local files="$src/cru_pkg.sv $registered $src/cru_reader_count.sv $src/cru_clock_gate.sv"
  mkdir -p "$dir"
  yosys -q -l "$dir/model.log" -p "
    read_slang -D CRU_PHYS_REGS=$regs $files $src/clock_gate_cell.sv $src/zero_flag_miter.sv --top zero_flag_miter;
    hierarchy -top zero_flag_miter;
    proc;
    flatten;
    formalff -clk2ff w:step %co:+[CLK] w:step %d;
    select -assert-count 2 t:\$ff;
    delete w:step;
    opt_clean;
    write_rtlil $dir/miter.il" > /dev/null 2>&1
}

# Prove the checks that KEEP selects by k-induction, print the verdict and leave it in RUN.status
prove() {
  local run=$1 label=$2 model=$3 keep=$4 checks=$5 begin=$SECONDS status=FAIL
  sed -e "s|@MODEL@|$model|" -e "s|@KEEP@|$keep|" -e "s|@CHECKS@|$checks|" "$here/zero_flag.sby" > "$run.sby"
  if sby -f -d "$run" "$run.sby" > "$run.out" 2>&1 && grep -q 'DONE (PASS, rc=0)' "$run.out"; then
    status=PASS
  fi
  echo "$status" > "$run.status"
  echo "zero_flag_proof: $label: $status in $(( SECONDS - begin )) s"
  if [ $status != PASS ]; then
    grep -E 'summary: +(engine|failed|counterexample)|DONE|ERROR' "$run.out" | sed 's/^SBY [^]]*] /  /' | head -n 12
  fi
}

# whole miter at the small sizes
for regs in 16 24; do
  dir=$work/regs_$regs
  echo "zero_flag_proof: $regs registers, building the miter"
  build "$regs" "$dir" || fail "the miter for $regs registers did not build (see $dir/model.log)"
  echo "zero_flag_proof: $regs registers, proving all flags at once"
  prove "$dir/all" "$regs registers, all flags" "$(realpath "$dir/miter.il")" 't:$check' $(( 4 * 25 + 4 * regs ))
  grep -q PASS "$dir/all.status" || fail "the flags differ or the proof did not close at $regs registers"
done

# As one proof the full build did not close in 15 minutes. A row of counters within a
# region depends only on its own gates and the region's tag copies, so its checks are
# inductive alone. Prove the rows one at a time, two side by side.
regs=328
dir=$work/regs_$regs
echo "zero_flag_proof: $regs registers, building the miter"
build "$regs" "$dir" || fail "the miter for $regs registers did not build (see $dir/model.log)"
model=$(realpath "$dir/miter.il")

# list the groups
size=$(( (regs + 3) / 4 ))
groups=()
covered=0
for region in 0 1 2 3; do
  first=$(( region * size ))
  end=$(( first + size < regs ? first + size : regs ))
  for (( row = first / 8; row <= (end - 1) / 8; row++ )); do
    row_first=$(( row * 8 > first ? row * 8 : first ))
    row_end=$(( row * 8 + 8 < end ? row * 8 + 8 : end ))
    groups+=("$region $row $(( row_end - row_first ))")
    covered=$(( covered + row_end - row_first ))
  done
done
[ $covered -eq $regs ] || fail "the groups cover $covered of $regs counters"
echo "zero_flag_proof: $regs registers, proving ${#groups[@]} row groups"

# run the groups
for group in "${groups[@]}"; do
  read -r region row counters <<< "$group"
  keep="c:g_region?$region?.valid_equal c:g_region?$region?.g_lane* %u c:g_region?$region?.g_row?$row?.* %u"
  prove "$dir/region${region}_row$row" "$regs registers, region $region row $row ($counters counters)" \
    "$model" "$keep" $(( 25 + 4 * counters )) &
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
done
wait

passed=$(cat "$dir"/region*_row*.status 2> /dev/null | grep -c PASS)
[ "$passed" -eq ${#groups[@]} ] || fail "$passed of ${#groups[@]} groups proven at $regs registers"

echo "zero_flag_proof: took $(( $(date +%s) - start )) s, runs in $work"
echo "zero_flag_proof: PASS"
