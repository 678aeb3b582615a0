import argparse
import fnmatch
import sys

# first matching rule names the class, as flow/path_classes.tcl does
RULES = [
    ("sram_read", "start", "*/A_DOUT*"),
    ("sram_input", "end", "*u_macro/A_*"),
    ("ports", "start", "port"),
    ("ports", "end", "port"),
    ("solver", "end", "u_kernel_solver.*"),
    ("derotator", "end", "u_derotator.*"),
    ("sine_cosine", "end", "u_phase_tracker.*"),
    ("taps", "end", "u_deconv_filter.*"),
]
CLASSES = ["sram_read", "sram_input", "solver", "derotator", "sine_cosine", "taps", "ports", "other"]


def path_class(start, finish):
    for name, side, pattern in RULES:
        pin = start if side == "start" else finish
        if pattern == "port":
            if "/" not in pin and "." not in pin:
                return name
        elif fnmatch.fnmatchcase(pin, pattern):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description="sign-off's setup endpoints counted by path class")
    parser.add_argument("table", help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--check", default="setup")
    args = parser.parse_args()

    worst = {}
    failing = dict.fromkeys(CLASSES, 0)
    count = 0
    with open(args.table) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != args.check:
                continue
            if len(fields) != 7:
                sys.exit(f"{args.table}:{number}: unparsed slack line")
            slack, finish, start = float(fields[4]), fields[5], fields[6]
            name = path_class(start, finish)
            count += 1
            if slack < 0:
                failing[name] += 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, f"{start} -> {finish}")
    if count == 0:
        sys.exit(f"{args.table}: no {args.check} slack lines")

    print(f"{count} {args.check} endpoints")
    print(f"{'class':12} {'worst':>9} {'failing':>8}  worst path")
    for name in CLASSES:
        if name in worst:
            print(f"{name:12} {worst[name][0]:9.3f} {failing[name]:8d}  {worst[name][1]}")
        else:
            print(f"{name:12} {'-':>9} {0:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
