#!/usr/bin/env bash
# Equivalence of a synthesized netlist with a release's RTL

set -u -o pipefail

release=${1:?release RTL folder or git revision}
synth_dir=${2:?synthesis folder}
threads=${EQUIV_THREADS:-4}
constants=${EQUIV_CONSTANTS:-scan_en: 0}
mode_keys=${EQUIV_MODE_KEYS:-mode: replace}
budget_s=${EQUIV_BUDGET_S:-1200}
started=$SECONDS

fail() {
  echo "equiv_release: $*"
  echo "equiv_release: FAIL"
  exit 1
}

# Check the inputs
for file in design.json flow/kit.tcl "$synth_dir/cru.v"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$synth_dir/stages" ] || fail "missing $synth_dir/stages, synthesis ran without stages"

# Resolve every path, because eqcheck refuses a path through a symbolic link
mkdir -p "${3:?work folder}" || fail "cannot make $3"
work=$(realpath -e "$3") || fail "cannot resolve $3"
stages=$(realpath -e "$synth_dir/stages") || fail "cannot resolve the stages"
netlist=$(realpath -e "$synth_dir/cru.v")

# Start clean, with the inputs one folder below the folder that eqcheck runs in
rm -rf "$work/inputs" "$work/release" "$work"/*.yaml "$work"/*.log "$work"/*.json "$work"/*.out
mkdir -p "$work/inputs" "$work/release/rtl"

# Take the release RTL from a folder or from a git revision
if [ -d "$release" ]; then
  cp "$release"/*.sv "$work/release/rtl/" || fail "cannot copy the RTL of $release"
  echo "equiv_release: release RTL from folder $release"
else
  git rev-parse --verify --quiet "$release^{commit}" > /dev/null || fail "$release is neither a folder nor a revision"
  git archive "$release" rtl | tar -x -C "$work/release" || fail "cannot read rtl/ at $release"
  echo "equiv_release: release RTL from revision $release ($(git rev-parse --short "$release^{commit}"))"
fi

# List the packages first, as the Makefile does
mapfile -t rtl_files < <(
  ls "$work"/release/rtl/*_pkg.sv 2> /dev/null | sort
  ls "$work"/release/rtl/*.sv | grep -v '_pkg\.sv$' | sort
)
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in $release"

# Read the top and the clocks from the design description
read -r top clocks < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["top"], ",".join(clock["port"] for clock in design["clocks"]))
') || fail "cannot read design.json"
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

# Write the reference from the release RTL, without the scan outputs
echo "equiv_release: reference of $top from ${#rtl_files[@]} RTL files"
gatesyn ref --top "$top" "${library_args[@]}" --remove-port scan_out \
    --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" "${rtl_files[@]}" \
    > "$work/reference.log" 2>&1 || { tail -n 20 "$work/reference.log"; fail "reference not written"; }

# Copy the netlist without the scan outputs
python3 - "$netlist" "$work/inputs/synth.v" <<'EOF' || fail "cannot copy the netlist"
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
open(target, "w").write(header + body)
print(f"equiv_release: {source}: scan_out taken off")
EOF

# Write the job. The stages come from the netlist's own RTL, so they leave the registers that the release
# clocks freely and the netlist gates to the search, which then proves them without help.
quote_list() {
  local item out=""
  for item in "$@"; do out+="${out:+, }'$item'"; done
  echo "[$out]"
}
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/synth.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list "${libraries[@]}")"
  echo "clock: $(quote_list "${clock_ports[@]}")"
  echo "constants: {$constants}"
  printf '%s\n' "$mode_keys"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "hints: ['$stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget_s"
  echo "report_json: release.json"
  echo "log_file: release.log"
} > "$work/release.yaml"

# Run the job in the work folder; only exit 0 is a proof
echo "equiv_release: release RTL against $netlist (budget ${budget_s} s, $threads threads)"
job_start=$SECONDS
(cd "$work" && eqcheck --config release.yaml) 2>&1 \
  | tee "$work/release.out" | grep --line-buffered "search is at work"
status=${PIPESTATUS[0]}
verdict=$(grep -h -o "Verdict: .*" "$work/release.out" | tail -n 1)
echo "equiv_release: ${verdict:-no verdict} (exit $status, $((SECONDS - job_start)) s)"

# Show what the stages left open
python3 -c '
import json
import sys
hints = json.load(open(sys.argv[1])).get("hints") or ""
if hints:
    print("equiv_release: stages:", hints[:300])
' "$work/release.json" 2> /dev/null
if [ "$status" -ne 0 ]; then
  grep -h -o "diagnosis: .*" "$work/release.out" | head -n 8 | cut -c1-300 | sed 's/^/equiv_release:   /'
  fail "eqcheck ended with exit $status, see $work/release.out"
fi

echo "equiv_release: $netlist equals the RTL of $release ($((SECONDS - started)) s)"
echo "equiv_release: PASS"
