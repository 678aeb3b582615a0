#!/usr/bin/env python3
"""Compare two sets of case files line by line.

Lines that may differ between the sets: the output offset of an O line (checked
to be OLD_EDGE before and NEW_EDGE after), the count of an I (idle) line and the
T (watchdog) line. Every other line must be equal, apart from whole blocks of
new lines in the cases named by --new-segments. Exits 1 on any other difference
or on a file that is missing or can't be read.

With --only-address, every line must be equal apart from register accesses (R
and W lines) at the given addresses, and each of those differences is printed.
A case named by --new-segments must then hold the old case, apart from those
accesses and its T line, followed by new lines ahead of the final E.
"""
import argparse
import os
import subprocess
import sys
import tempfile


def normalize(lines, edge):
    """Mask the fields that may differ; return the masked lines and the fields' faults."""
    masked = []
    faults = []
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0] == "O" and len(fields) == 4:
            if fields[2] != str(edge):
                faults.append("line %d: output offset %s, expected %d" % (number, fields[2], edge))
            masked.append("O %s * %s" % (fields[1], fields[3]))
        elif fields and fields[0] in ("I", "T") and len(fields) == 2:
            masked.append(fields[0] + " *")
        else:
            masked.append(line)
    return masked, faults


def compare(old_path, new_path, old_edge, new_edge, allow_new):
    with open(old_path) as handle:
        old_lines = handle.read().splitlines()
    with open(new_path) as handle:
        new_lines = handle.read().splitlines()
    old_masked, faults = normalize(old_lines, old_edge)
    new_masked, new_faults = normalize(new_lines, new_edge)
    faults += new_faults
    with tempfile.TemporaryDirectory() as folder:
        old_file = os.path.join(folder, "old")
        new_file = os.path.join(folder, "new")
        with open(old_file, "w") as handle:
            handle.write("\n".join(old_masked) + "\n")
        with open(new_file, "w") as handle:
            handle.write("\n".join(new_masked) + "\n")
        result = subprocess.run(["diff", old_file, new_file], capture_output=True, text=True)
    if result.returncode not in (0, 1):
        raise RuntimeError("diff failed: " + result.stderr.strip())
    added = 0
    for line in result.stdout.splitlines():
        if line[:1] in ("<", ">", "-"):
            continue
        if "a" in line and allow_new:
            start, end = line.split("a")[1].partition(",")[::2]
            added += int(end or start) - int(start) + 1
        else:
            faults.append("difference beyond the allowed fields: " + line)
    idle = sum(1 for a, b in zip(old_lines, new_lines) if a.startswith("I ") and b.startswith("I ") and a != b)
    watchdog = sum(1 for a, b in zip(old_lines, new_lines) if a.startswith("T ") and b.startswith("T ") and a != b)
    outputs = sum(1 for line in old_lines if line.startswith("O "))
    return faults, {"outputs": outputs, "idle": idle, "watchdog": watchdog, "added": added}


def access_address(line):
    fields = line.split()
    if len(fields) >= 2 and fields[0] in ("R", "W"):
        return int(fields[1], 16)
    return None


def compare_addresses(old_path, new_path, addresses):
    """Differences of the raw files, split into those at the allowed addresses and all others."""
    result = subprocess.run(["diff", old_path, new_path], capture_output=True, text=True)
    if result.returncode not in (0, 1):
        raise RuntimeError("diff failed: " + result.stderr.strip())
    hunks = []
    for line in result.stdout.splitlines():
        if line[:1] in ("<", ">"):
            hunks[-1][1].append(line)
        elif line != "---":
            hunks.append((line, []))
    allowed = []
    faults = []
    for header, lines in hunks:
        if all(access_address(line[2:]) in addresses for line in lines):
            allowed.append((header, lines))
        else:
            faults.append((header, lines))
    return allowed, faults


def compare_appended(old_path, new_path, addresses):
    """The old case as a prefix of the new one, and the count of the lines appended after it."""
    with open(old_path) as handle:
        old_lines = handle.read().splitlines()
    with open(new_path) as handle:
        new_lines = handle.read().splitlines()
    if not old_lines or old_lines[-1] != "E" or not new_lines or new_lines[-1] != "E":
        raise RuntimeError("a case does not end with E")
    body = old_lines[:-1]
    if len(new_lines) - 1 < len(body):
        raise RuntimeError("the new case is shorter than the old one")
    allowed = []
    faults = []
    for number, (old, new) in enumerate(zip(body, new_lines), 1):
        if old == new or (old.startswith("T ") and new.startswith("T ")):
            continue
        pair = ["< " + old, "> " + new]
        if access_address(old) in addresses and access_address(new) in addresses:
            allowed.append(("%dc%d" % (number, number), pair))
        else:
            faults.append(("%dc%d" % (number, number), pair))
    return allowed, faults, len(new_lines) - 1 - len(body)


def main_addresses(args, names):
    addresses = {int(text, 16) for text in args.only_address}
    status = 0
    for name in names:
        case = name[:-len(".case")]
        try:
            if case in args.new_segments:
                allowed, faults, added = compare_appended(os.path.join(args.old_folder, name),
                                                          os.path.join(args.new_folder, name), addresses)
                print("%-10s %d lines appended after the release's case" % (case, added))
            else:
                allowed, faults = compare_addresses(os.path.join(args.old_folder, name),
                                                    os.path.join(args.new_folder, name), addresses)
        except (OSError, RuntimeError) as error:
            print("%-10s FAIL %s" % (case, error))
            status = 1
            continue
        if faults:
            print("%-10s FAIL %d differences beyond the allowed addresses" % (case, len(faults)))
            status = 1
        else:
            print("%-10s same apart from %d allowed differences" % (case, len(allowed)))
        for header, lines in allowed:
            print("    allowed %s" % header)
            for line in lines:
                print("        " + line)
        for header, lines in faults[:5]:
            print("    differs %s" % header)
            for line in lines[:6]:
                print("        " + line)
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old_folder")
    parser.add_argument("new_folder")
    parser.add_argument("--old-edge", type=int)
    parser.add_argument("--new-edge", type=int)
    parser.add_argument("--new-segments", nargs="*", default=[], help="cases that may gain new blocks of lines")
    parser.add_argument("--only-address", nargs="+", metavar="HEX",
                        help="register addresses whose accesses alone may differ")
    args = parser.parse_args()
    names = sorted(name for name in os.listdir(args.old_folder) if name.endswith(".case"))
    if not names:
        print("FAIL no case files in %s" % args.old_folder)
        return 1
    if args.only_address:
        return main_addresses(args, names)
    if args.old_edge is None or args.new_edge is None:
        parser.error("--old-edge and --new-edge are needed unless --only-address is given")
    status = 0
    print("%-10s %8s %8s %9s %9s  %s" % ("case", "outputs", "idle", "watchdog", "new lines", "verdict"))
    for name in names:
        case = name[:-len(".case")]
        try:
            faults, counts = compare(os.path.join(args.old_folder, name), os.path.join(args.new_folder, name),
                                     args.old_edge, args.new_edge, case in args.new_segments)
        except (OSError, RuntimeError, ValueError) as error:
            print("%-10s FAIL %s" % (case, error))
            status = 1
            continue
        verdict = "same apart from the allowed fields" if not faults else "FAIL"
        print("%-10s %8d %8d %9d %9d  %s" % (case, counts["outputs"], counts["idle"], counts["watchdog"],
                                            counts["added"], verdict))
        for fault in faults[:5]:
            print("    " + fault)
        if faults:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
