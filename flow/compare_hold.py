"""Compares the flow's worst fast-corner hold paths with sign-off's slack at the same endpoints."""

import argparse
import pathlib
import sys


def flow_paths(path, count):
    found = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "hold" and fields[1] == "fast":
            found.append({"slack": float(fields[2]), "start": fields[3], "end": fields[4], "limit": fields[5]})
    return found[:count]


# sign-off's table holds one row per endpoint and check: slack, min or max, the check, port or not,
# slack in ns, endpoint pin, startpoint
def signoff_slacks(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 7 and fields[0] == "slack" and fields[1] == "min":
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if end not in found or slack < found[end][0]:
                found[end] = (slack, start)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", help="the flow's path report")
    parser.add_argument("signoff", help="sign-off's sta.tsv of the func mode at the fast corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.020, help="largest difference of slack, ns")
    args = parser.parse_args()

    paths = flow_paths(args.flow, args.count)
    slacks = signoff_slacks(args.signoff)
    failures = 0
    if len(paths) < args.count:
        print(f"only {len(paths)} fast-corner hold paths in {args.flow}, {args.count} wanted")
        failures += 1
    print(f"{'flow':>8} {'sign-off':>8} {'diff':>7}  endpoint (startpoint), limit")
    for path in paths:
        if path["end"] not in slacks:
            print(f"{path['slack']:8.4f} {'-':>8} {'-':>7}  {path['end']} ({path['start']}): not in sign-off's table")
            failures += 1
            continue
        slack, start = slacks[path["end"]]
        difference = path["slack"] - slack
        notes = []
        if abs(difference) > args.tolerance:
            notes.append("over the tolerance")
            failures += 1
        if start != path["start"]:
            notes.append(f"sign-off starts at {start}")
            failures += 1
        print(f"{path['slack']:8.4f} {slack:8.4f} {difference:+7.4f}  {path['end']} ({path['start']}), {path['limit']}"
              + "".join(f"; {note}" for note in notes))
    worst = max((abs(path["slack"] - slacks[path["end"]][0]) for path in paths if path["end"] in slacks), default=0.0)
    verdict = "FAIL" if failures else "PASS"
    print(f"hold comparison {verdict}: {len(paths)} paths, largest difference {worst * 1000:.1f} ps, "
          f"tolerance {args.tolerance * 1000:.0f} ps, {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
