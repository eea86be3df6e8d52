#!/usr/bin/env python3
"""Helpers of the differential simulation (scripts/diff_sim.sh).

  prefix  SRC DST PREFIX       copy the RTL files of SRC into DST, every module and package name prefixed
  wrapper REF NEW OUT [SKIP]   write the wrapper module `cru` that runs the prefixed copies REF and NEW side by side;
                               SKIP is a comma-separated list of outputs left out of the comparison
  mutate  RTL CASE             apply the mutation described in CASE to the RTL folder RTL (a copy)

Any problem ends the step with a message on stderr and exit status 1.
"""

import re
import sys
from pathlib import Path

TOP = "cru"
CLOCK = "core_clk"
DECL_KEYWORDS = r"module|macromodule|interface|program|package|primitive|checker|config"


def fail(message):
    print(f"diff_sim.py: {message}", file=sys.stderr)
    sys.exit(1)


def strip_comments(text):
    """Blank out comments, keeping strings and the line structure."""
    out = []
    i = 0
    n = len(text)
    while i < n:
        c = text[i]
        if c == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            out.append(text[i:j + 1])
            i = j + 1
        elif text.startswith("//", i):
            j = text.find("\n", i)
            j = n if j < 0 else j
            out.append(" " * (j - i))
            i = j
        elif text.startswith("/*", i):
            j = text.find("*/", i + 2)
            j = n if j < 0 else j + 2
            out.append(re.sub(r"[^\n]", " ", text[i:j]))
            i = j
        else:
            out.append(c)
            i += 1
    return "".join(out)


def rtl_files(folder):
    files = sorted(p for p in Path(folder).iterdir() if p.suffix in (".sv", ".v", ".svh", ".vh"))
    if not files:
        fail(f"no RTL files in {folder}")
    return files


# ---------------------------------------------------------------------------------------------------------------------
# prefix

def declared_names(texts):
    names = []
    for text in texts:
        for match in re.finditer(rf"^\s*(?:{DECL_KEYWORDS})\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)",
                                 strip_comments(text), re.M):
            names.append(match.group(1))
    return names


def config_macros(texts):
    """Macros that the RTL lets the command line set (`ifndef X / `define X): the copies share them."""
    shared = {}
    for text in texts:
        code = strip_comments(text)
        for match in re.finditer(r"`ifndef\s+(\w+)\s*\n\s*`define\s+(\w+)([^\n]*)", code):
            if match.group(1) == match.group(2):
                shared[match.group(1)] = match.group(3).strip()
    return shared


def defined_macros(texts):
    names = set()
    for text in texts:
        names.update(re.findall(r"`define\s+(\w+)", strip_comments(text)))
    return names


def cmd_prefix(src, dst, prefix):
    src, dst = Path(src), Path(dst)
    files = rtl_files(src)
    texts = {f.name: f.read_text() for f in files}
    names = declared_names(texts.values())
    if TOP not in names:
        fail(f"{src} declares no module {TOP}")
    duplicates = sorted({n for n in names if names.count(n) > 1})
    if duplicates:
        fail(f"{src} declares {', '.join(duplicates)} more than once")
    shared = config_macros(texts.values())
    macros = sorted(defined_macros(texts.values()) - set(shared))
    name_re = re.compile(r"(?<![A-Za-z0-9_$`\\.])(" + "|".join(map(re.escape, sorted(names, key=len, reverse=True)))
                         + r")(?![A-Za-z0-9_$])")
    macro_re = re.compile(r"`(" + "|".join(map(re.escape, macros)) + r")(?![A-Za-z0-9_$])") if macros else None
    macro_def_re = re.compile(r"(`(?:define|undef|ifdef|ifndef|elsif)\s+)(" + "|".join(map(re.escape, macros))
                              + r")(?![A-Za-z0-9_$])") if macros else None
    dst.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        new = name_re.sub(lambda m: prefix + m.group(1), text)
        if macros:
            new = macro_def_re.sub(lambda m: m.group(1) + prefix.upper() + m.group(2), new)
            new = macro_re.sub(lambda m: "`" + prefix.upper() + m.group(1), new)
        # check: no declared name is left bare in the code, and every declaration carries the prefix
        code = strip_comments(new)
        for left in re.finditer(r"(?<![A-Za-z0-9_$`\\.])(" + "|".join(map(re.escape, names)) + r")(?![A-Za-z0-9_$])",
                                re.sub(r'"(?:\\.|[^"\\])*"', '""', code)):
            line = code.count("\n", 0, left.start()) + 1
            fail(f"{name}:{line}: {left.group(1)} is left without the prefix {prefix}")
        for decl in declared_names([new]):
            if not decl.startswith(prefix):
                fail(f"{name}: {decl} is declared without the prefix {prefix}")
        (dst / name).write_text(new)
    (dst / "names.txt").write_text("".join(f"{n}\n" for n in sorted(names)))
    (dst / "config_macros.txt").write_text("".join(f"{k} {v}\n" for k, v in sorted(shared.items())))
    print(f"diff_sim.py: {src} -> {dst}: {len(names)} modules and packages prefixed {prefix}"
          + (f", macros {', '.join(macros)} prefixed {prefix.upper()}" if macros else "")
          + (f", command-line macros {', '.join(sorted(shared))} shared" if shared else ""))


# ---------------------------------------------------------------------------------------------------------------------
# wrapper

def find_top(folder, prefix):
    """Header text of the prefixed top (from `module` to the `;` after the port list) and its parsed parts."""
    for path in rtl_files(folder):
        text = path.read_text()
        code = strip_comments(text)
        match = re.search(rf"^\s*module\s+{prefix}{TOP}\b", code, re.M)
        if match:
            break
    else:
        fail(f"{folder} has no module {prefix}{TOP}")
    start = code.index("module", match.start())
    i = match.end()
    # optional imports, then optional #( parameters ), then ( ports ) ;
    params_text = ""
    j = i
    while True:
        while j < len(code) and code[j].isspace():
            j += 1
        if code.startswith("import", j):
            j = code.index(";", j) + 1
            continue
        break
    if code[j] == "#":
        k = code.index("(", j)
        end = matching_paren(code, k)
        params_text = code[k + 1:end]
        j = end + 1
        while code[j].isspace():
            j += 1
    if code[j] != "(":
        fail(f"{path}: module {prefix}{TOP} has no ANSI port list")
    end = matching_paren(code, j)
    ports_text = code[j + 1:end]
    semi = code.index(";", end)
    header = text[start:semi + 1]
    return header, parse_params(params_text, path), parse_ports(ports_text, path)


def matching_paren(code, k):
    depth = 0
    for i in range(k, len(code)):
        if code[i] == "(":
            depth += 1
        elif code[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    fail("unbalanced parentheses in the top's header")


def split_top(text, sep=","):
    parts, depth, cur = [], 0, []
    for c in text:
        if c in "([{":
            depth += 1
        elif c in ")]}":
            depth -= 1
        if c == sep and depth == 0:
            parts.append("".join(cur))
            cur = []
        else:
            cur.append(c)
    parts.append("".join(cur))
    return [p.strip() for p in parts if p.strip()]


def parse_params(text, path):
    params = []
    for item in split_top(text):
        item = re.sub(r"^\s*(parameter|localparam)\s+", "", item)
        match = re.match(r"(.*?)([A-Za-z_]\w*)\s*=\s*(.+)$", item, re.S)
        if not match:
            fail(f"{path}: cannot read the top's parameter '{item}'")
        params.append(match.group(2))
    return params


def parse_ports(text, path):
    ports = []
    direction, dtype = None, ""
    for item in split_top(text):
        item = " ".join(item.split())
        match = re.match(r"^(?:(input|output|inout)\s+)?((?:(?:var|wire|logic|reg|bit|signed|unsigned)\s+)*)"
                         r"((?:\[[^\]]+\]\s*)*)([A-Za-z_]\w*)\s*(\[.*)?$", item)
        if not match:
            fail(f"{path}: cannot read the top's port '{item}'")
        if match.group(5):
            fail(f"{path}: port {match.group(4)} has unpacked dimensions, which the wrapper does not handle")
        if match.group(1):
            direction = match.group(1)
            dtype = match.group(2).strip()
            dims = match.group(3).strip()
        elif match.group(2) or match.group(3):
            dtype = match.group(2).strip()
            dims = match.group(3).strip()
        if direction is None:
            fail(f"{path}: port {match.group(4)} has no direction")
        if direction == "inout":
            fail(f"{path}: inout port {match.group(4)} is not handled")
        signed = "signed" if "signed" in dtype.split() else ""
        ports.append((direction, signed, dims, match.group(4)))
    return ports


def cmd_wrapper(ref_dir, new_dir, out, skip=""):
    ref_header, ref_params, ref_ports = find_top(ref_dir, "ref_")
    new_header, new_params, new_ports = find_top(new_dir, "new_")
    if ref_ports != new_ports:
        ref_set, new_set = set(ref_ports), set(new_ports)
        differ = [" ".join(filter(None, p)) + " (release 1.2 only)" for p in ref_ports if p not in new_set] + \
                 [" ".join(filter(None, p)) + " (current only)" for p in new_ports if p not in ref_set]
        fail("the top's ports differ between release 1.2 and the current RTL: " + "; ".join(differ or ["order"]))
    missing = [p for p in new_params if p not in ref_params]
    if missing:
        fail(f"release 1.2's top lacks the parameters {', '.join(missing)}")
    ports = new_ports
    if not any(p[3] == CLOCK and p[0] == "input" for p in ports):
        fail(f"the top has no input {CLOCK}")
    outputs = [p for p in ports if p[0] == "output"]
    skipped = [name for name in skip.split(",") if name]
    unknown = [name for name in skipped if name not in {p[3] for p in outputs}]
    if unknown:
        fail(f"outputs to leave out are not outputs of the top: {', '.join(unknown)}")
    compared = [p for p in outputs if p[3] not in skipped]
    header = re.sub(r"\bmodule\s+new_" + TOP + r"\b", "module " + TOP, new_header, count=1)

    lines = [
        "// Generated by scripts/diff_sim.py: do not edit. The differential simulation's top `cru`: release 1.2's RTL",
        "// (ref_cru) and the current RTL (new_cru) on the same inputs; the current copy drives the outputs, and each",
        "// output of the two copies is compared just before every rising edge of " + CLOCK
        + (", except " + ", ".join(skipped) if skipped else "") + ".",
        "",
        "/* verilator lint_off DECLFILENAME */",
        header,
        "",
        "  // release 1.2's outputs",
    ]
    for _, signed, dims, name in outputs:
        lines.append(f"  logic {signed + ' ' if signed else ''}{dims + ' ' if dims else ''}ref__{name};")
    param_map = ", ".join(f".{p}({p})" for p in new_params)
    for copy, prefix in (("new", "new_"), ("ref", "ref_")):
        lines.append("")
        lines.append(f"  {prefix}{TOP}" + (f" #({param_map})" if param_map else "") + f" u_{copy} (")
        conns = []
        for direction, _, _, name in ports:
            target = f"ref__{name}" if copy == "ref" and direction == "output" else name
            conns.append(f"    .{name} ({target})")
        lines.append(",\n".join(conns))
        lines.append("  );")

    total_bits = " + ".join(f"$bits({p[3]})" for p in compared)
    lines += [
        "",
        "  // run name for the summary",
        "  string diff_run = \"\";",
        "  int diff_max = 1;",
        "  longint diff_from = 0;",
        "  longint diff_cycles = 0;",
        "  longint diff_bits = 0;",
        "  longint diff_mismatch_cycles = 0;",
        "  longint diff_mismatch_bits = 0;",
        "  bit diff_done = 0;",
        "",
        "  initial begin",
        "    string test;",
        "    int seed;",
        "    if (!$value$plusargs(\"test=%s\", test))",
        "      test = \"workload\";",
        "    diff_run = {\"+test=\", test};",
        "    if ($value$plusargs(\"seed=%d\", seed))",
        "      diff_run = {diff_run, $sformatf(\" +seed=%0d\", seed)};",
        "    void'($value$plusargs(\"diff_max=%d\", diff_max));",
        "    void'($value$plusargs(\"diff_from=%d\", diff_from));",
        "    if (diff_from > 0)",
        "      diff_run = {diff_run, $sformatf(\" from cycle %0d\", diff_from)};",
        "  end",
        "",
        "  function automatic void diff_summary();",
        "    if (!diff_done) begin",
        "      diff_done = 1;",
        "      $display(\"diff_sim: %s: %0d cycles, %0d bits compared, %0d mismatches%s\", diff_run, diff_cycles,",
        "               diff_bits, diff_mismatch_cycles,",
        "               diff_mismatch_cycles > 0 ? $sformatf(\" (%0d bits differ, DIFF FAIL)\", diff_mismatch_bits) : \"\");",
        "    end",
        "  endfunction",
        "",
        "  // Sample both copies just before each rising edge: the flops' new values land after this block reads.",
        "  // Cycle N is the testbench's cycle N: the outputs that it samples on the falling edge after rising edge N.",
        "  always @(posedge " + CLOCK + ") begin",
        "    int wrong;",
        "    wrong = 0;",
        "    if (diff_cycles >= diff_from) begin",
    ]
    for _, _, _, name in compared:
        lines += [
            f"      if (ref__{name} !== {name}) begin",
            "        wrong++;",
            f"        diff_mismatch_bits += $countones(ref__{name} ^ {name});",
            f"        $display(\"diff_sim: MISMATCH in cycle %0d (time %0t) at port {name}: release 1.2 'h%h, current 'h%h\",",
            f"                 diff_cycles, $time, ref__{name}, {name});",
            "      end",
        ]
    lines += [
        f"      diff_bits += {total_bits};",
        "    end",
        "    if (wrong > 0) begin",
        "      diff_mismatch_cycles++;",
        "      if (diff_mismatch_cycles >= diff_max) begin",
        "        diff_cycles++;",
        "        diff_summary();",
        "        $fatal(1, \"diff_sim: the current RTL differs from release 1.2\");",
        "      end",
        "    end",
        "    diff_cycles++;",
        "  end",
        "",
        "  final",
        "    diff_summary();",
        "",
        "endmodule",
        "/* verilator lint_on DECLFILENAME */",
        "",
    ]
    Path(out).write_text("\n".join(lines))
    print(f"diff_sim.py: wrapper {out}: {len(ports) - len(outputs)} inputs shared, {len(compared)} outputs compared, "
          f"{len(skipped)} left out ({', '.join(skipped) or 'none'}), parameters {', '.join(new_params) or 'none'}")


# ---------------------------------------------------------------------------------------------------------------------
# mutate

def read_case(path):
    """A mutation: `file:`, `find:` and `replace:` lines (text after the first ': ' taken as it is); `#` comments."""
    fields = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.match(r"^(file|find|replace): ?(.*)$", line)
        if not match:
            fail(f"{path}:{number}: expected 'file: ', 'find: ' or 'replace: '")
        if match.group(1) in fields:
            fail(f"{path}:{number}: {match.group(1)} given twice")
        fields[match.group(1)] = match.group(2)
    for key in ("file", "find", "replace"):
        if key not in fields:
            fail(f"{path}: no '{key}:' line")
    if fields["find"] == fields["replace"]:
        fail(f"{path}: the replacement equals the text it replaces")
    return fields


def cmd_mutate(rtl, case):
    fields = read_case(case)
    target = Path(rtl) / fields["file"]
    if not target.is_file():
        fail(f"mutation {case}: no file {fields['file']} in the RTL")
    text = target.read_text()
    count = text.count(fields["find"])
    if count != 1:
        fail(f"mutation {case}: the text '{fields['find']}' occurs {count} times in {fields['file']}, not once")
    target.write_text(text.replace(fields["find"], fields["replace"]))
    line = text[:text.index(fields["find"])].count("\n") + 1
    print(f"diff_sim.py: mutation {case}: {fields['file']}:{line}: '{fields['find'].strip()}' -> "
          f"'{fields['replace'].strip()}'")


def main(argv):
    if len(argv) == 4 and argv[0] == "prefix":
        cmd_prefix(*argv[1:])
    elif len(argv) in (4, 5) and argv[0] == "wrapper":
        cmd_wrapper(*argv[1:])
    elif len(argv) == 3 and argv[0] == "mutate":
        cmd_mutate(*argv[1:])
    else:
        print(__doc__, file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main(sys.argv[1:])
