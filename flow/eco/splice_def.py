import argparse
import csv
import re
import sys

HELD = re.compile(r"^(Metal4|Metal5|TopMetal1|TopMetal2) |Via3|Via4|TopVia1|TopVia2")


def sections(text):
    """Start and end offsets of each top-level section of a DEF."""
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n", text, re.M):
        name = match.group(1)
        end = text.index(f"\nEND {name}\n", match.end()) + len(f"\nEND {name}\n")
        found[name] = (match.start(), end)
    return found


def net_entries(text, span):
    body = text[span[0]:span[1]]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return entries, order


def statements(entry):
    parts = re.split(r"\+ ROUTED |\n\s+NEW ", entry)
    return [re.sub(r"\s+", " ", part.strip().rstrip(";").strip()) for part in parts[1:]]


def main():
    parser = argparse.ArgumentParser(description="Put the routed changed nets into the base layout's DEF.")
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("nets", help="the edit's net report; its first column names the changed nets")
    parser.add_argument("output")
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    with open(args.nets) as handle:
        changed = [row["net"] for row in csv.DictReader(handle)]

    base_sections = sections(base)
    routed_sections = sections(routed)
    base_nets, base_order = net_entries(base, base_sections["NETS"])
    routed_nets, _ = net_entries(routed, routed_sections["NETS"])

    # every section but the nets stays as it is, the cells and their places too
    failures = []
    for name in ("COMPONENTS", "PINS"):
        if base[slice(*base_sections[name])] != routed[slice(*routed_sections[name])]:
            failures.append(f"{name} differ from the base")

    replaced = {}
    for name in changed:
        entry = routed_nets.get(name)
        if entry is None:
            failures.append(f"{name} is not in the routed DEF")
            continue
        if "+ ROUTED" not in entry:
            failures.append(f"{name} has no route")
            continue
        held_before = {s for s in statements(base_nets.get(name, "")) if HELD.search(s)}
        held_after = {s for s in statements(entry) if HELD.search(s)}
        if held_before != held_after:
            failures.append(f"{name}: wire on the held layers changed "
                            f"({len(held_after - held_before)} added, {len(held_before - held_after)} removed)")
        replaced[name] = entry

    if failures:
        for failure in failures:
            print(f"splice: {failure}")
        return 1

    start, end = base_sections["NETS"]
    entries = [replaced.get(name, base_nets[name]) for name in base_order]
    entries += [replaced[name] for name in changed if name not in base_nets]
    nets = f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n"
    with open(args.output, "w") as handle:
        handle.write(base[:start] + nets + base[end:])
    added = len(entries) - len(base_order)
    print(f"splice: {len(replaced)} nets replaced or added ({added} new), {len(base_order) - len(replaced) + added} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
