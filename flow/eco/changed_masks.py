import argparse
import csv
import sys
import time

import klayout.db as db

from base_digest import GROUPS, Unreadable, default_properties, group_of, read_layout, read_names


def present_layers(layout, top):
    found = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def polygon_count(region):
    flat = region.dup()
    flat.flatten()
    return flat.merged().count()


# a text becomes a small box that carries its string, so a moved or renamed
# label shows as one removed and one added
def label_boxes(top, index, store):
    return db.Texts(top.begin_shapes_rec(index), store).polygons(1, 1)


def label_count(region, other):
    return region.not_(other, db.Region.SamePropertiesConstraint).count()


def allowed_name(name, allowed):
    return name in allowed or name.split(".")[0] in allowed


def main():
    parser = argparse.ArgumentParser(description="list the masks that differ between two layouts of one block")
    parser.add_argument("--old", required=True, help="GDS of the base release")
    parser.add_argument("--new", required=True, help="GDS of the changed release")
    parser.add_argument("--out", required=True, help="changed-mask table to write")
    parser.add_argument("--top", help="top cell, by default the only one")
    parser.add_argument("--allowed", nargs="+", help="masks (Metal1) or layers (Metal1.pin) that may change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties", default=default_properties(), help="the kit's KLayout layer properties")
    arguments = parser.parse_args()
    start = time.time()

    try:
        names = read_names(arguments.layer_properties)
        old_layout, old_top = read_layout(arguments.old, arguments.top)
        new_layout, new_top = read_layout(arguments.new, arguments.top or old_top.name)
    except Unreadable as error:
        print(f"changed masks: cannot compare: {error}", file=sys.stderr)
        return 1
    if old_layout.dbu != new_layout.dbu:
        print(f"changed masks: database units differ, {old_layout.dbu} and {new_layout.dbu}", file=sys.stderr)
        return 1

    old_layers = present_layers(old_layout, old_top)
    new_layers = present_layers(new_layout, new_top)
    missing = []
    for pair in sorted(set(old_layers) ^ set(new_layers)):
        name = names.get(pair, "unnamed")
        where = arguments.new if pair in old_layers else arguments.old
        missing.append(f"changed masks: {name} {pair[0]}/{pair[1]} is missing in {where}")
    if missing:
        print("\n".join(missing), file=sys.stderr)
        return 1

    # hierarchical booleans compare the block in about 5 minutes, a flat xor of
    # Metal1 alone takes 10 because of the SRAM arrays
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for pair in sorted(old_layers, key=lambda pair: (GROUPS.index(group_of(names.get(pair, "unnamed"))), pair)):
        old_region = db.Region(old_top.begin_shapes_rec(old_layers[pair]), store)
        new_region = db.Region(new_top.begin_shapes_rec(new_layers[pair]), store)
        difference = old_region ^ new_region
        added = removed = 0
        if not difference.is_empty():
            added = polygon_count(difference & new_region)
            removed = polygon_count(difference & old_region)
        old_labels = label_boxes(old_top, old_layers[pair], store)
        new_labels = label_boxes(new_top, new_layers[pair], store)
        labels = (label_count(new_labels, old_labels), label_count(old_labels, new_labels))
        rows.append((names.get(pair, "unnamed"), pair, added, removed) + labels)

    changed = [row for row in rows if any(row[2:])]
    masks = []
    for row in changed:
        mask = row[0].split(".")[0]
        if mask not in masks:
            masks.append(mask)
    summary = "changed masks: " + (" ".join(masks) if masks else "none")
    with open(arguments.out, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(("layer", "gds", "group", "added", "removed", "labels added", "labels removed"))
        for name, pair, *counts in rows:
            table.writerow([name, f"{pair[0]}/{pair[1]}", group_of(name)] + counts)
        table.writerow([summary])

    for name, pair, added, removed, labels_added, labels_removed in changed:
        print(
            f"changed masks: {name} {pair[0]}/{pair[1]}, shapes added {added} and removed {removed},"
            f" labels added {labels_added} and removed {labels_removed}"
        )
    print(summary)
    outside = [row for row in changed if arguments.allowed and not allowed_name(row[0], arguments.allowed)]
    for name, pair, *_ in outside:
        print(f"changed masks: {name} {pair[0]}/{pair[1]} changed and is not among {' '.join(arguments.allowed)}")
    print(f"changed masks: {len(rows)} layers compared in {time.time() - start:.0f} s, table in {arguments.out}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
