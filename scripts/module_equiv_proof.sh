#!/usr/bin/env bash
# Module equivalence proof of the gated ring and shadow map

set -u
cd "$(dirname "$0")/.."

# --mutant breaks the entry enable of the map and the pending enable of the ring
mutant=0
if [ "${1:-}" = --mutant ]; then
  mutant=1
  shift
fi
work=${1:-build/checks/module_equiv_proof}
here=scripts/module_equiv_proof
start=$(date +%s)

fail() {
  echo "module_equiv_proof: error: $1"
  echo "module_equiv_proof: FAIL"
  exit 1
}

# check the tools
for tool in yosys sby yosys-smtbmc yices-smt2; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
cell=scripts/zero_flag_proof/clock_gate_cell.sv
[ -f "$cell" ] || fail "no clock gate model $cell"

# Take the array registers from the last commit that has them
reference=02d8ea7
src=$work/src
rm -rf "$work"
mkdir -p "$src" || fail "cannot make $work"
for module in cru_ckpt_ring cru_shadow_map; do
  git show "$reference:rtl/$module.sv" 2> /dev/null \
    | sed "s/^module $module\$/module ${module}_gated_arrays/" > "$src/${module}_gated_arrays.sv"
  grep -q "^module ${module}_gated_arrays\$" "$src/${module}_gated_arrays.sv" || fail "no rtl/$module.sv at $reference"
done
grep -q 'added_q\[id\] <= ' "$src/cru_ckpt_ring_gated_arrays.sv" || fail "the ring at $reference does not write the arrays"
grep -q 'map_q\[TAG_W\*entry +: TAG_W\] <= ' "$src/cru_shadow_map_gated_arrays.sv" || fail "the map at $reference does not write the array"

# copy the present RTL and the proof's own sources
cp rtl/cru_pkg.sv rtl/cru_ckpt_ring.sv rtl/cru_shadow_map.sv rtl/cru_clock_gate.sv "$cell" "$here"/*.sv "$src/" \
  || fail "missing sources"
echo "module_equiv_proof: array registers from $reference, local registers from the working tree"
if [ $mutant -eq 1 ]; then
  sed -i 's/(rst | restore_valid | entry_write\[entry\])/(rst | restore_valid)/' "$src/cru_shadow_map.sv"
  sed -i 's/(rst | recover | (decide_valid/(rst | (decide_valid/' "$src/cru_ckpt_ring.sv"
  cmp -s rtl/cru_shadow_map.sv "$src/cru_shadow_map.sv" && fail "found no map enable to break"
  cmp -s rtl/cru_ckpt_ring.sv "$src/cru_ckpt_ring.sv" && fail "found no pending enable to break"
  echo "module_equiv_proof: dropping entry_write from the map enable and recover from the pending enable on purpose"
fi

# Build a miter with the clock gates as latches and keep it as RTLIL. The flops on step
# must become global-clock flops, or the clock never starts and every check passes
# without a reset.
regs=328
build() {
  local module=$1 flops=$2 dir=$work/$1
  local files="$src/cru_pkg.sv $src/cru_clock_gate.sv $src/clock_gate_cell.sv $src/${module}_gated_arrays.sv $src/$module.sv"
  mkdir -p "$dir"
  echo "module_equiv_proof: $module, building the miter"
  yosys -q -l "$dir/model.log" -p "
    read_slang -D CRU_PHYS_REGS=$regs $files $src/proof_clock.sv $src/${module#cru_}_miter.sv --top ${module#cru_}_miter;
    hierarchy -top ${module#cru_}_miter;
    proc;
    flatten;
    select -set step w:step w:harness.step %u;
    formalff -clk2ff @step %co:+[CLK] @step %d;
    select -assert-count $flops t:\$ff;
    delete @step;
    opt_clean;
    write_rtlil $dir/miter.il" > /dev/null 2>&1
}

# Prove the checks that KEEP selects by k-induction, print the verdict and leave it in RUN.status
prove() {
  local run=$1 label=$2 model=$3 top=$4 keep=$5 checks=$6 limit=$7 begin=$SECONDS status=FAIL
  sed -e "s|@MODEL@|$model|" -e "s|@TOP@|$top|" -e "s|@KEEP@|$keep|" -e "s|@CHECKS@|$checks|" \
    -e "s|@DEPTH@|4|" -e "s|@TIMEOUT@|$limit|" "$here/module_equiv.sby" > "$run.sby"
  if sby -f -d "$run" "$run.sby" > "$run.out" 2>&1 && grep -q 'DONE (PASS, rc=0)' "$run.out"; then
    status=PASS
  fi
  echo "$status" > "$run.status"
  echo "module_equiv_proof: $label: $status in $(( SECONDS - begin )) s"
  if [ $status != PASS ]; then
    grep -E 'summary: +(engine|failed|counterexample)|DONE|ERROR' "$run.out" | sed 's/^SBY [^]]*] /  /' | head -n 4
  fi
}

# keep two runs going at a time
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
}

# The whole map did not close in 5 minutes, though each entry closes in a second. An
# entry of either version depends only on itself and the inputs, so its check is
# inductive alone.
build cru_shadow_map 2 || fail "the map miter did not build (see $work/cru_shadow_map/model.log)"
dir=$work/cru_shadow_map
model=$(realpath "$dir/miter.il")
for entry in $(seq 0 31); do
  prove "$dir/entry$entry" "shadow map, entry $entry" "$model" shadow_map_miter "c:g_entry?$entry?.*" 1 120 &
  throttle
done
wait
passed=$(cat "$dir"/entry*.status 2> /dev/null | grep -c PASS)
echo "module_equiv_proof: shadow map, $passed of 32 entries proven"

# Prove the ring's own checks, then each ID's. Stop at the first group that fails.
build cru_ckpt_ring 4 || fail "the ring miter did not build (see $work/cru_ckpt_ring/model.log)"
dir=$work/cru_ckpt_ring
model=$(realpath "$dir/miter.il")
groups=("ring c:outputs_equal c:config_equal %u c:ring_equal %u c:held_equal %u c:total_equal %u 5")
for id in $(seq 0 31); do
  groups+=("id$id c:g_id?$id?.* 3")
done
for group in "${groups[@]}"; do
  read -r name keep <<< "$group"
  checks=${keep##* }
  keep=${keep% *}
  grep -qs FAIL "$dir"/*.status && break
  prove "$dir/$name" "checkpoint ring, group $name" "$model" ckpt_ring_miter "$keep" "$checks" 300 &
  throttle
done
wait
ring_passed=$(cat "$dir"/*.status 2> /dev/null | grep -c PASS)
echo "module_equiv_proof: checkpoint ring, $ring_passed of ${#groups[@]} groups proven"

echo "module_equiv_proof: took $(( $(date +%s) - start )) s, runs in $work"
[ "$passed" -eq 32 ] || fail "$passed of 32 map entries proven"
[ "$ring_passed" -eq ${#groups[@]} ] || fail "$ring_passed of ${#groups[@]} ring groups proven"
echo "module_equiv_proof: PASS"
