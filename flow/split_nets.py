import argparse
import re
import sys


def split_nets(spef):
    text = open(spef).read()
    names = {}
    start = text.find("*NAME_MAP")
    if start >= 0:
        end = text.find("\n*D_NET", start)
        for line in text[start:end].splitlines()[1:]:
            parts = line.split()
            if len(parts) == 2 and parts[0].startswith("*"):
                names[parts[0]] = parts[1]
    nets = text.split("\n*D_NET ")
    if len(nets) < 2:
        sys.exit(f"split nets: no nets in {spef}")
    found = []
    for block in nets[1:]:
        body = block.split("\n*END", 1)[0]
        head = body.split(None, 1)[0]
        pins = [line.split()[1] for line in body.split("*CAP")[0].splitlines() if line[:3] in ("*I ", "*P ")]
        if len(pins) < 2:
            continue
        parent = {}

        def root(node):
            while parent.setdefault(node, node) != node:
                node = parent[node]
            return node

        resistors = body.split("*RES", 1)[1] if "*RES" in body else ""
        for line in resistors.splitlines():
            parts = line.split()
            if len(parts) >= 4 and parts[0].isdigit():
                parent[root(parts[1])] = root(parts[2])
        if len({root(pin) for pin in pins}) > 1:
            found.append(names.get(head, head).replace("\\", ""))
    return found


# points of a net where a via above the pin layer meets the joint of two segments in one
# straight run; an obstruction at a via down to a pin would bar the pin's access
def junctions(def_file, wanted):
    junction_points = []
    text = open(def_file).read()
    nets = text[text.index("\nNETS "):]
    for name in wanted:
        match = re.search(r"\n    - " + re.escape(name) + r" .*?;\n", nets, re.S)
        if not match:
            sys.exit(f"split nets: no net {name} in {def_file}")
        ends = {}
        vias = set()
        for layer, body in re.findall(r"(?:ROUTED|NEW) (\S+) (.*?)(?=\n|NEW|;)", match.group(0)):
            points = re.findall(r"\( (\d+|\*) (\d+|\*)(?: \d+)? \)", body)
            rest = body.split(")")[-1].strip()
            if len(points) == 2 and "RECT" not in body:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                direction = "vertical" if x1 == x2 else "horizontal"
                for x, y in ((x1, y1), (x2, y2)):
                    ends.setdefault((layer, int(x), int(y)), []).append(direction)
            elif len(points) == 1 and rest and not rest.startswith("RECT") and layer != "Metal1":
                vias.add((int(points[0][0]), int(points[0][1])))
        for (layer, x, y), directions in ends.items():
            straight = directions.count("vertical") >= 2 or directions.count("horizontal") >= 2
            if straight and (x, y) in vias:
                junction_points.append((name, layer, x, y))
    return junction_points


def main():
    parser = argparse.ArgumentParser(description="nets whose extracted wire falls apart, and their junctions")
    parser.add_argument("spef")
    parser.add_argument("def_file")
    args = parser.parse_args()
    found = split_nets(args.spef)
    for name, layer, x, y in junctions(args.def_file, found):
        print(name, layer, x, y)
    print(f"split nets: {len(found)}", file=sys.stderr)


if __name__ == "__main__":
    main()
