import argparse
import hashlib
import json
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# kit layer names by mask, the rest of the kit's layers are base layers
METAL = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
HELD = {"Via3", "Metal4", "Via4", "Metal5", "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv"}
GROUPS = ("base", "metal", "held")


class Unreadable(Exception):
    pass


def default_properties():
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        return None
    return os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


def read_names(path):
    if not path:
        raise Unreadable("no layer properties, PDK_ROOT is not set and --layer-properties is not given")
    if not os.path.isfile(path):
        raise Unreadable(f"no layer properties file {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Unreadable(f"no layers named in {path}")
    return names


def group_of(name):
    mask = name.split(".")[0]
    if mask in METAL:
        return "metal"
    if mask in HELD:
        return "held"
    return "base"


def file_sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    return digest.hexdigest()


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Unreadable(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None and len(tops) == 1:
        top_name = tops[0]
    if top_name not in tops:
        raise Unreadable(f"{path} has top cells {' '.join(tops) or 'none'}, not {top_name}")
    return layout, layout.cell(top_name)


def placement(instance):
    text = instance.cplx_trans.to_s()
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


def multiplicity(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


# a cell's digest on a layer covers its own shapes and the digest and
# placement of each child with shapes there. the flattened layer follows from
# these alone, so equal digests mean equal flattened layers. a rewritten
# hierarchy fails even where the flattened layers agree, which is the safe
# side. merging the flattened block takes half an hour, this under a minute.
def layer_digests(layout, top):
    layers = layout.layer_indexes()
    digests = {}
    shapes = {}
    texts = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        children = {}
        for instance in cell.each_inst():
            children.setdefault(instance.cell_index, []).append((placement(instance), multiplicity(instance)))
        for layer in layers:
            lines = []
            shape_count = 0
            text_count = 0
            for shape in cell.shapes(layer).each():
                if shape.is_text():
                    lines.append("text " + json.dumps(shape.text_string) + " " + shape.text_pos.to_s())
                    text_count += 1
                elif shape.polygon is not None:
                    lines.append(shape.polygon.to_s())
                    shape_count += 1
                else:
                    lines.append(shape.to_s())
                    shape_count += 1
            lines.sort()
            placed = []
            for child, places in children.items():
                key = (child, layer)
                if key not in digests:
                    continue
                placed.extend(digests[key] + " " + where for where, _ in places)
                count = sum(times for _, times in places)
                shape_count += shapes[key] * count
                text_count += texts[key] * count
            if not lines and not placed:
                continue
            placed.sort()
            digest = hashlib.sha256("\n".join(lines).encode())
            digest.update(b"\nchildren\n")
            digest.update("\n".join(placed).encode())
            digests[(index, layer)] = digest.hexdigest()
            shapes[(index, layer)] = shape_count
            texts[(index, layer)] = text_count
    result = {}
    for layer in layers:
        key = (top.cell_index(), layer)
        if key in digests:
            info = layout.get_info(layer)
            result[(info.layer, info.datatype)] = (shapes[key], texts[key], digests[key])
    return result, digests


# the cells are the top's instances of every structure with base-layer
# shapes (standard cells, fill and SRAMs), by name and placement
def cell_list(layout, top, digests, base_layers):
    base_indexes = {layout.find_layer(*pair) for pair in base_layers}
    with_base = {index for index, layer in digests if layer in base_indexes}
    lines = sorted(
        layout.cell(instance.cell_index).name + " " + placement(instance)
        for instance in top.each_inst()
        if instance.cell_index in with_base
    )
    return len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest()


def describe(def_path, gds_path, names, top_name=None):
    def_sha = file_sha256(def_path)
    layout, top = read_layout(gds_path, top_name)
    layers, digests = layer_digests(layout, top)
    named = {}
    for pair, figures in layers.items():
        name = names.get(pair, "unnamed")
        named[pair] = (name, group_of(name)) + figures
    base_layers = [pair for pair, entry in named.items() if entry[1] == "base"]
    cells = cell_list(layout, top, digests, base_layers)
    return {"def": def_sha, "top": top.name, "cells": cells, "layers": named}


def write(arguments):
    names = read_names(arguments.layer_properties)
    found = describe(arguments.def_file, arguments.gds, names, arguments.top)
    source = arguments.note or f"{os.path.basename(arguments.def_file)} and {os.path.basename(arguments.gds)}"
    lines = [
        f"# generated by flow/eco/base_digest.py from {source}",
        "# each layer's sha256 covers every cell's shapes and placed children, texts by string and position",
        "# a metal-only change keeps the base layers, the cells and the held layers, a rebuilt base matches every line",
        f"def sha256 {found['def']}",
        f"top {found['top']}",
        f"cells {found['cells'][0]} sha256 {found['cells'][1]}",
    ]
    order = sorted(found["layers"].items(), key=lambda item: (GROUPS.index(item[1][1]), item[0]))
    for (layer, datatype), (name, group, shapes, texts, digest) in order:
        lines.append(f"layer {group} {name} {layer}/{datatype} shapes {shapes} texts {texts} sha256 {digest}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"base digest: wrote {arguments.out}, {len(order)} layers, {found['cells'][0]} cells")
    return 0


def read_committed(path):
    committed = {"layers": {}}
    try:
        with open(path) as stream:
            text = stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    for number, line in enumerate(text, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[:2] == ["def", "sha256"] and len(fields) == 3:
            committed["def"] = fields[2]
        elif fields[0] == "top" and len(fields) == 2:
            committed["top"] = fields[1]
        elif fields[0] == "cells" and len(fields) == 4 and fields[1].isdigit() and fields[2] == "sha256":
            committed["cells"] = (int(fields[1]), fields[3])
        elif fields[0] == "layer" and len(fields) == 10 and fields[1] in GROUPS and fields[4:9:2] == ["shapes", "texts", "sha256"]:
            try:
                layer, datatype = (int(value) for value in fields[3].split("/"))
                figures = (int(fields[5]), int(fields[7]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            committed["layers"][(layer, datatype)] = (fields[2], fields[1]) + figures + (fields[9],)
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    for key in ("def", "top", "cells"):
        if key not in committed:
            raise Unreadable(f"{path} has no {key} line")
    if not committed["layers"]:
        raise Unreadable(f"{path} has no layer lines")
    return committed


def check(arguments):
    committed = read_committed(arguments.digest)
    names = read_names(arguments.layer_properties)
    found = describe(arguments.def_file, arguments.gds, names, committed["top"])
    faults = []

    if found["def"] != committed["def"]:
        faults.append(f"differs: DEF sha256 {found['def']}, committed {committed['def']}")
    if found["cells"] != committed["cells"]:
        faults.append(
            f"differs: cells, {found['cells'][0]} placed with sha256 {found['cells'][1][:16]},"
            f" committed {committed['cells'][0]} with {committed['cells'][1][:16]}"
        )

    for pair, (name, group, shapes, texts, digest) in sorted(committed["layers"].items()):
        label = f"{name} {pair[0]}/{pair[1]} ({group})"
        if pair not in found["layers"]:
            faults.append(f"missing: {label} is not in {arguments.gds}")
            continue
        _, _, new_shapes, new_texts, new_digest = found["layers"][pair]
        if new_digest != digest:
            faults.append(
                f"differs: {label}, {new_shapes} shapes and {new_texts} texts with sha256 {new_digest[:16]},"
                f" committed {shapes} and {texts} with {digest[:16]}"
            )
    for pair, (name, group, shapes, texts, _) in sorted(found["layers"].items()):
        if pair not in committed["layers"]:
            faults.append(f"extra: {name} {pair[0]}/{pair[1]} ({group}), {shapes} shapes and {texts} texts, not committed")

    for line in faults:
        print("base digest: " + line)
    if faults:
        plural = "" if len(faults) == 1 else "s"
        print(f"base digest: FAIL, {len(faults)} difference{plural} from {arguments.digest}")
        return 1
    print(f"base digest: DEF sha256 {found['def']} matches")
    print(f"base digest: PASS, {len(committed['layers'])} layers and {committed['cells'][0]} cells match {arguments.digest}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="digest the base layout of a metal-only change, or check a rebuilt base against it")
    parser.add_argument("mode", choices=("write", "check"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--digest", help="committed digest file (check)")
    parser.add_argument("--out", help="digest file to write (write)")
    parser.add_argument("--note", help="what the layout is, for the header line (write)")
    parser.add_argument("--top", help="top cell, by default the only one (write)")
    parser.add_argument("--layer-properties", default=default_properties(), help="the kit's KLayout layer properties")
    arguments = parser.parse_args()
    if arguments.mode == "write" and not arguments.out:
        parser.error("write needs --out")
    if arguments.mode == "check" and not arguments.digest:
        parser.error("check needs --digest")
    try:
        return write(arguments) if arguments.mode == "write" else check(arguments)
    except Unreadable as error:
        print(f"base digest: cannot check: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
