#!/usr/bin/env python3
"""Hand-made mutants against the testbench.

Each mutant of the list replaces one text, which must occur exactly once, in a copy of the RTL. The testbench then
runs on the copy (scripts/bench.sh with BENCH_SRC), and the mutant is caught when any of its runs
fails. An unmutated control copy runs first and must pass. The check passes only when the control passes and every
mutant is caught; a list entry that does not apply, a build that fails or a bench line that cannot be read fails it.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

RUNS = ["+test=release", "+test=throttle", "+test=reset", "+test=recovery", "+test=capacity", "+test=workload",
        "+test=stress +seed=1"]


def say(text):
    print(f"hand_mutants: {text}", flush=True)


def read_list(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise SystemExit(f"hand_mutants: {path}:{number}: {len(fields)} columns, not 5")
        name, file, before, after, what = fields
        if not re.fullmatch(r"[a-z0-9_]+", name):
            raise SystemExit(f"hand_mutants: {path}:{number}: bad name '{name}'")
        mutants.append({"name": name, "file": file, "before": before, "after": after, "what": what})
    if not mutants:
        raise SystemExit(f"hand_mutants: {path} lists no mutant")
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        raise SystemExit(f"hand_mutants: {path} repeats a name")
    return mutants


def mutate(source, target, mutant):
    """Copy the sources and apply one mutant; None for the control."""
    if os.path.exists(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for folder in ("rtl", "model", "tb"):
        shutil.copytree(os.path.join(source, folder), os.path.join(target, folder))
    if mutant is None:
        return
    path = os.path.join(target, "rtl", mutant["file"])
    if not os.path.isfile(path):
        raise SystemExit(f"hand_mutants: {mutant['name']}: no file rtl/{mutant['file']}")
    text = open(path).read()
    count = text.count(mutant["before"])
    if count != 1:
        raise SystemExit(f"hand_mutants: {mutant['name']}: '{mutant['before']}' occurs {count} times in "
                         f"rtl/{mutant['file']}, not once")
    open(path, "w").write(text.replace(mutant["before"], mutant["after"]))


def run_bench(name, source, build, threads):
    """Build and run the bench on one copy; returns (passed, failed, failing runs)."""
    environment = dict(os.environ, BENCH_SRC=source, BENCH_BUILD=build, BENCH_THREADS=str(threads))
    result = subprocess.run(["scripts/bench.sh", "verilator", "default", *RUNS], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(os.path.dirname(build), "bench.log"), "w") as log:
        log.write(result.stdout)
    if "bench: build failed" in result.stdout:
        raise SystemExit(f"hand_mutants: {name}: the bench did not build, see {build}/build.log")
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)
    if not summary:
        raise SystemExit(f"hand_mutants: {name}: no pass count in the bench's output")
    passed, failed = (int(value) for value in summary[-1])
    if passed + failed != len(RUNS):
        raise SystemExit(f"hand_mutants: {name}: {passed + failed} runs counted, {len(RUNS)} given")
    failing = re.findall(r"^bench: (\S+)\s+FAIL ", result.stdout, re.M)
    return passed, failed, failing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", default="tests/mutants/stall_release.tsv")
    parser.add_argument("--src", default=".", help="folder with rtl, model and tb")
    parser.add_argument("--work", default="build/hand_mutants")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check-only", action="store_true", help="apply every mutant to a copy and stop")
    args = parser.parse_args()

    mutants = read_list(args.list)
    for folder in ("rtl", "model", "tb"):
        if not os.path.isdir(os.path.join(args.src, folder)):
            raise SystemExit(f"hand_mutants: no {folder}/ in {args.src}")
    os.makedirs(args.work, exist_ok=True)
    for mutant in mutants:
        mutate(args.src, os.path.join(args.work, mutant["name"], "src"), mutant)
    say(f"{len(mutants)} mutants apply once each to copies of {args.src}")
    if args.check_only:
        return 0

    mutate(args.src, os.path.join(args.work, "control", "src"), None)
    jobs = [("control", None)] + [(mutant["name"], mutant) for mutant in mutants]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_bench, name, os.path.join(args.work, name, "src"),
                               os.path.join(args.work, name, "bench"), args.threads): name for name, _ in jobs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            results[name] = future.result()
            passed, failed, failing = results[name]
            say(f"{name}: {passed} passed, {failed} failed {' '.join(failing)}".rstrip())

    print()
    print("| mutant | what it does | runs failed | verdict |")
    print("| --- | --- | --- | --- |")
    passed, failed, failing = results["control"]
    control_ok = failed == 0
    print(f"| control | none | {failed} of {len(RUNS)} | {'passes' if control_ok else 'FAILS'} |")
    survivors = []
    for mutant in mutants:
        passed, failed, failing = results[mutant["name"]]
        verdict = "caught" if failed else "survived"
        if not failed:
            survivors.append(mutant["name"])
        print(f"| {mutant['name']} | {mutant['what']} | {failed} of {len(RUNS)}: {' '.join(failing) or '-'} | "
              f"{verdict} |")
    print()
    say(f"runs: {' '.join(RUNS)}")
    say(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants caught")
    if not control_ok:
        say("the unmutated copy fails its runs")
    if survivors:
        say(f"survived: {' '.join(survivors)}")
    ok = control_ok and not survivors
    say("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
