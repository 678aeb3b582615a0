import argparse
import json
import os
import sys


def under(root, path):
    return os.path.join(root, path)


def all_under(root, paths):
    return None if paths is None else [under(root, path) for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Point the patched copy's design.json at the copy.")
    parser.add_argument("source", help="the patched copy, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)

    # sources that the copy holds are read there; the plan, the flow and the
    # constraints are not part of the ECO and stay where they are
    design["files"] = all_under(args.source, design["files"])
    design["inc"] = all_under(args.source, design["inc"])
    design["model"] = under(args.source, design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = all_under(args.source, bench.get(key))

    # the testbench reads its cases from +case_dir
    cases = under(args.source, "tests/cases")
    for index, plusargs in enumerate(bench["plusargs"]):
        if "+case_dir=" in plusargs:
            sys.exit(f"bench run '{plusargs}' already sets +case_dir")
        bench["plusargs"][index] = f"{plusargs} +case_dir={cases}"

    named = design["files"] + bench["files"] + (bench["data"] or []) + [design["model"]]
    missing = [path for path in named if not os.path.exists(path)]
    if missing:
        sys.exit(f"missing in the copy: {' '.join(missing)}")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
