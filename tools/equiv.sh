#!/usr/bin/env bash
# Equivalence of the final netlist with eqcheck

set -u -o pipefail

synth_dir=${1:?synthesis folder}
final_netlist=${2:?final netlist}
design=${EQUIV_DESIGN:-design.json}
threads=${EQUIV_THREADS:-4}
budget_s=${EQUIV_BUDGET_S:-900}
started=$SECONDS

fail() {
  echo "equiv: $*"
  echo "equiv: FAIL"
  exit 1
}

# Check the inputs
for file in "$design" flow/kit.tcl "$synth_dir/cru.v" "$final_netlist"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$synth_dir/stages" ] || fail "missing $synth_dir/stages, synthesis ran without stages"

# Resolve every path, because eqcheck refuses a path through a symbolic link
mkdir -p "${3:?work folder}" || fail "cannot make $3"
work=$(realpath -e "$3") || fail "cannot resolve $3"
stages=$(realpath -e "$synth_dir/stages") || fail "cannot resolve the stages"
synth_netlist=$(realpath -e "$synth_dir/cru.v")
final_netlist=$(realpath -e "$final_netlist")

# Start clean. Inputs go one folder below the folder eqcheck runs in, which it requires.
rm -rf "$work/inputs" "$work"/*.yaml "$work"/*.log "$work"/*.json "$work"/*.out
mkdir -p "$work/inputs"

# Read the design description
read -r top files clocks < <(python3 -c '
import json
import sys
design = json.load(open(sys.argv[1]))
print(design["top"], ",".join(design["files"]), ",".join(clock["port"] for clock in design["clocks"]))
' "$design") || fail "cannot read $design"
IFS=, read -r -a rtl_files <<< "$files"
IFS=, read -r -a clock_ports <<< "$clocks"

# List the SS Liberty files, macros last, as synthesis reads them
mapfile -t libraries < <(printf 'source flow/kit.tcl\nputs [join [kit_liberty SS] \\n]\n' | tclsh) \
  || fail "cannot list the Liberty files"
[ ${#libraries[@]} -gt 0 ] || fail "no Liberty files"
library_args=()
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "missing $library"
  library_args+=(--lib "$library")
done

# Write the reference from the RTL at the package's own PHYS_REGS, without the scan outputs
echo "equiv: reference of $top from ${#rtl_files[@]} RTL files"
gatesyn ref --top "$top" "${library_args[@]}" --remove-port scan_out \
    --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" "${rtl_files[@]}" \
    > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; fail "reference not written"; }

# Copy a netlist without the scan outputs and without the pinless fill and tap cells, which no Liberty file has
strip_netlist() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = re.search(r"\bmodule\s+cru\s*\(", text)
end = text.index(");", start.end())
ports = [port.strip() for port in text[start.end():end].split(",")]
ports.remove("scan_out")
header = text[:start.end()] + ",\n    ".join(ports) + ");"
body, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
                      text[end + 2:], count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out declaration in " + source)
body, dropped = re.subn(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\n", "", body, flags=re.M)
open(target, "w").write(header + body)
print(f"equiv: {source}: scan_out taken off, {dropped} fill and tap cells left out")
EOF
}
strip_netlist "$synth_netlist" "$work/inputs/synth.v" || fail "cannot copy the synthesized netlist"
strip_netlist "$final_netlist" "$work/inputs/final.v" || fail "cannot copy the final netlist"

# Write a job file: name, golden, candidate, further keys
quote_list() {
  local item out=""
  for item in "$@"; do out+="${out:+, }'$item'"; done
  echo "[$out]"
}
write_job() {
  local name=$1 golden=$2 candidate=$3
  shift 3
  {
    echo "input_paths:"
    echo "  - $golden"
    echo "  - $candidate"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote_list "${libraries[@]}")"
    echo "clock: $(quote_list "${clock_ports[@]}")"
    echo "constants: {scan_en: 0}"
    printf '%s\n' "$@"
    echo "threads: $threads"
    echo "budget_wall_s: $budget_s"
    echo "report_json: $name.json"
    echo "log_file: $name.log"
  } > "$work/$name.yaml"
}

# Run one job in the work folder; only exit 0 is a proof
run_job() {
  local name=$1 title=$2 job_start=$SECONDS status verdict
  echo "equiv: $title (budget ${budget_s} s, $threads threads)"
  (cd "$work" && eqcheck --config "$name.yaml") 2>&1 \
    | tee "$work/$name.out" | grep --line-buffered "search is at work"
  status=${PIPESTATUS[0]}
  verdict=$(grep -h -o "Verdict: .*" "$work/$name.out" | tail -n 1)
  echo "equiv: $name: ${verdict:-no verdict} ($((SECONDS - job_start)) s)"
  if [ "$status" -ne 0 ]; then
    grep -h -o "diagnosis: .*" "$work/$name.out" | head -n 8 | cut -c1-300 | sed 's/^/equiv:   /'
    fail "$name ended with exit $status, see $work/$name.out"
  fi
}

# Prove in two jobs, because a direct job from the RTL to the final netlist found no relation between the
# registers in 25 minutes. The stages of synthesis guide the first, and the second pairs registers by name.

# RTL against the synthesized netlist. An x that the reference holds must not be taken by the netlist.
write_job rtl "['inputs/reference.v', 'inputs/reference.v.boxes']" "['inputs/synth.v', 'inputs/reference.v.boxes']" \
  "mode: replace" "golden_x: free" "coarse_cells: true" "hints: ['$stages']"
run_job rtl "RTL against the synthesized netlist"

# Synthesized against final netlist, register by register, with the clock gates that the clock tree cloned.
# The control rule is off because the scan chains link flops behind different clock gates, which it takes
# for new crossings. These links are read only while scan_en is high, and the job holds it low.
write_job layout "['inputs/synth.v']" "['inputs/final.v']" \
  "registers: paired" "cloned_gates: allow" "control_rule: off"
run_job layout "synthesized against final netlist"

echo "equiv: $final_netlist equals the RTL of $top ($((SECONDS - started)) s)"
echo "equiv: PASS"
