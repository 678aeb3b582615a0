#!/usr/bin/env python3
import argparse
import itertools
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUN_TIMEOUT_S = 1800


def bench_runs(design, case_dir, only):
    runs = list(json.loads(Path(design).read_text())["bench"]["plusargs"])
    cases = sorted(path.stem for path in Path(case_dir).glob("*.case"))
    if not cases:
        sys.exit(f"no cases in {case_dir}")

    # a case that only follows +then in design.json also runs alone, from the bench's own start
    runs += [f"+test={case}" for case in cases if f"+test={case}" not in runs]
    named = [("-".join(re.findall(r"\+\w+=(\S+)", args)), args) for args in runs]
    if only:
        missing = set(only) - {name for name, _ in named}
        if missing:
            sys.exit(f"no such run: {' '.join(sorted(missing))}")
        named = [(name, args) for name, args in named if name in only]
    return named


def run_bench(binary, args, log, extra):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            code = subprocess.run([str(binary), *args.split(), *extra], stdout=out, stderr=subprocess.STDOUT,
                                  timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.monotonic() - start
    lines = [line.rstrip("\n") for line in open(log, errors="replace") if not line.startswith("- ")]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    end = verdicts[-1] if verdicts else lines[-1] if lines else "(no output)"
    cycles = None
    for line in lines:
        found = re.match(r"test \S+: (\d+) cycles", line)
        if found:
            cycles = int(found.group(1))
    return {"code": code, "seconds": seconds, "end": end, "cycles": cycles, "lines": lines}


def common_args(args):
    return [f"+case_dir={Path(args.cases).resolve()}", f"+period_ns={args.period_ns}"]


def first_difference(base, new):
    with open(base, errors="replace") as base_file, open(new, errors="replace") as new_file:
        for number, (base_line, new_line) in enumerate(itertools.zip_longest(base_file, new_file), 1):
            if base_line != new_line:
                return number, (base_line or "(end of trace)").rstrip("\n"), (new_line or "(end of trace)").rstrip("\n")
    return None


def trace_counts(path):
    clocks = reads = 0
    with open(path, errors="replace") as trace:
        for line in trace:
            if line.startswith("read "):
                reads += 1
            elif line[:1].isdigit():
                clocks += 1
    return clocks, reads


def compare(args):
    runs = bench_runs(args.design, args.cases, args.only)
    out = Path(args.out)
    for side in ("base", "new"):
        (out / side).mkdir(parents=True, exist_ok=True)
    binaries = {"base": Path(args.base), "new": Path(args.new)}
    for side, binary in binaries.items():
        if not binary.is_file():
            sys.exit(f"no {side} binary {binary}")

    started = time.monotonic()
    jobs = [(name, plusargs, side) for name, plusargs in runs for side in ("base", "new")]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(name, side): pool.submit(run_bench, binaries[side], plusargs, out / side / f"{name}.log",
                                             common_args(args) + [f"+trace={out / side / name}.trace"])
                   for name, plusargs, side in jobs}
        results = {key: future.result() for key, future in futures.items()}
    wall = time.monotonic() - started

    print(f"{'run':<20} {'bench cycles':>12} {'clk lines':>10} {'reads':>6} {'base s':>7} {'new s':>7}  end")
    passed = failed = 0
    for name, _ in runs:
        base, new = results[(name, "base")], results[(name, "new")]
        base_trace, new_trace = out / "base" / f"{name}.trace", out / "new" / f"{name}.trace"
        problems = []
        clocks = reads = 0
        if not (base_trace.is_file() and base_trace.stat().st_size > 0):
            problems.append("base trace empty or missing")
        if not (new_trace.is_file() and new_trace.stat().st_size > 0):
            problems.append("new trace empty or missing")
        if not problems:
            difference = first_difference(base_trace, new_trace)
            if difference:
                number, base_line, new_line = difference
                problems.append(f"first difference at trace line {number}\n    base: {base_line}\n    new:  {new_line}")
            clocks, reads = trace_counts(new_trace)
            if clocks == 0:
                problems.append("trace holds no clk line")
        if base["end"] != new["end"] or base["code"] != new["code"]:
            problems.append(f"ends differ: base '{base['end']}' (exit {base['code']}), "
                            f"new '{new['end']}' (exit {new['code']})")
        elif base["end"] != "BENCH PASS":
            print(f"note: {name} ends alike on '{base['end']}' (exit {base['code']})")
        cycles = new["cycles"] if new["cycles"] is not None else "-"
        print(f"{name:<20} {cycles:>12} {clocks:>10} {reads:>6} {base['seconds']:>7.1f} {new['seconds']:>7.1f}  "
              f"{new['end']}")
        for problem in problems:
            print(f"  DIFFER {name}: {problem}")
        if problems:
            failed += 1
        else:
            passed += 1
    print(f"wall time {wall:.1f} s for {len(jobs)} runs, {args.jobs} side by side")
    print(f"compare: {passed} passed, {failed} failed")
    return 1 if failed else 0


def assertion_failures(lines):
    # the bench's own $fatal is reported as a failed assertion too
    return [line for line in lines if "Assertion failed in" in line and "%Fatal" not in line]


def check_assertions(args):
    runs = bench_runs(args.design, args.cases, args.only)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    binary = Path(args.binary)
    if not binary.is_file():
        sys.exit(f"no binary {binary}")

    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_bench, binary, plusargs, out / f"{name}.log", common_args(args))
                   for name, plusargs in runs}
        results = {name: future.result() for name, future in futures.items()}
    wall = time.monotonic() - started

    passed = failed = 0
    fired = []
    for name, _ in runs:
        result = results[name]
        failures = assertion_failures(result["lines"])
        errors = [line for line in result["lines"] if "%Error" in line or "%Fatal" in line]
        cycles = result["cycles"] if result["cycles"] is not None else "-"
        if args.expect:
            hits = [line for line in failures if re.search(rf"\.{re.escape(args.expect)}: ", line)]
            fired += [(name, line) for line in hits]
            print(f"{name:<20} {cycles:>10} {result['seconds']:>6.1f} s  {hits[0] if hits else result['end']}")
            continue
        if result["code"] == 0 and result["end"] == "BENCH PASS" and not errors:
            passed += 1
            print(f"pass {name:<20} {cycles:>10} cycles {result['seconds']:>6.1f} s")
        else:
            failed += 1
            print(f"FAIL {name:<20} {cycles:>10} cycles {result['seconds']:>6.1f} s  {result['end']}")
            for line in (failures or errors)[:5]:
                print(f"  {line}")
    print(f"wall time {wall:.1f} s for {len(runs)} runs, {args.jobs} side by side")

    if args.expect:
        if fired:
            print(f"assertion {args.expect} fired in {len({name for name, _ in fired})} of {len(runs)} runs")
            return 0
        print(f"assertion {args.expect} never fired")
        return 1
    print(f"assertions: {passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("compare", "assert"):
        sub = commands.add_parser(command)
        sub.add_argument("--design", required=True)
        sub.add_argument("--cases", required=True)
        sub.add_argument("--period-ns", required=True)
        sub.add_argument("--out", required=True)
        sub.add_argument("--jobs", type=int, default=4)
        sub.add_argument("--only", nargs="*", default=[])
        if command == "compare":
            sub.add_argument("--base", required=True)
            sub.add_argument("--new", required=True)
        else:
            sub.add_argument("--binary", required=True)
            sub.add_argument("--expect", help="label of the assertion that must fire")
    args = parser.parse_args()
    return compare(args) if args.command == "compare" else check_assertions(args)


if __name__ == "__main__":
    sys.exit(main())
