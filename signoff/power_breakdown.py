#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import textwrap
from pathlib import Path

UNITS = [
    ("u_regif", "Register interface"),
    ("u_input_stage", "Input stage"),
    ("u_core_ctrl", "Core control"),
    ("u_classifier", "Pilot classifier"),
    ("u_derotator", "Derotator"),
    ("u_cpe_estimator", "CPE estimator"),
    ("u_phase_tracker", "Phase tracker"),
    ("u_kernel_estimator", "Kernel estimator"),
    ("u_kernel_solver", "Kernel solver"),
    ("u_coef_rotator", "Coefficient rotator"),
    ("u_symbol_buffer", "Symbol buffer"),
    ("u_deconv_filter", "Deconvolution filter"),
    ("u_core_reset", "Core reset synchronizer"),
    ("u_axi_reset", "AXI reset synchronizer"),
]
GROUPS = [
    ("internal_power_mw", "Internal"),
    ("switching_power_mw", "Switching"),
    ("leakage_power_mw", "Leakage"),
    ("clock_power_mw", "Clock"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macro"),
]
ROOTS = ["clk", "axi_aclk"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CELL_COLUMNS = ["instance", "master", "unit", "kind", "tree", "root", "gated", "clock_pin", "to_port",
                "internal_w", "switching_w", "leakage_w"]
MACRO_PINS = ("A_MEN", "A_WEN", "A_REN")
REGISTER_COLUMNS = ["instance", "master", "unit", "kind", "root", "gated", "clock_pin", "clock_pin_uw", "power_uw",
                    "change_share", "enable_duty", "gate_pin_duty"]
RATES = [(0.001, "rate_under_0.1", "under 0.1 %"), (0.01, "rate_0.1_to_1", "0.1 to 1 %"),
         (0.1, "rate_1_to_10", "1 to 10 %"), (math.inf, "rate_10_up", "10 % or more")]


class BreakdownError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: '{text}' is not finite")
    return value


def need_file(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise BreakdownError(f"missing or empty file {path}")
    return path


def close(first, second, relative, absolute=0.0):
    return abs(first - second) <= relative * max(abs(first), abs(second)) + absolute


# sign-off's figures
def read_report(folder):
    path = need_file(folder / "report.json")
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    wanted = ["power_mw", "workload_ns"] + [key for key, _ in GROUPS]
    values = {}
    for key in wanted:
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{path}: no figure {key}")
        values[key] = float(figures[key])
    values["pad_power_mw"] = float(figures.get("pad_power_mw", 0.0))
    parts = values["internal_power_mw"] + values["switching_power_mw"] + values["leakage_power_mw"]
    groups = sum(values[key] for key, _ in GROUPS[3:]) + values["pad_power_mw"]
    for name, total in (("internal, switching and leakage", parts), ("the cell groups", groups)):
        if not close(total, values["power_mw"], 1e-6):
            raise BreakdownError(f"{path}: {name} sum to {total:.6f} mW, not power_mw {values['power_mw']:.6f}")
    if values["workload_ns"] <= 0:
        raise BreakdownError(f"{path}: workload_ns is {values['workload_ns']}")
    return values


def read_instances(folder, power_mw):
    path = need_file(folder / "power" / "instances.tsv")
    instances = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise BreakdownError(f"{path}: header {header}, expected {INSTANCE_COLUMNS}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(INSTANCE_COLUMNS):
                raise BreakdownError(f"{where}: {len(fields)} fields, expected {len(INSTANCE_COLUMNS)}")
            name, cell = fields[:2]
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if not close(internal + switching + leakage, total, 1e-6, 1e-15):
                raise BreakdownError(f"{where}: the parts of {name} do not add up to its total")
            if name in instances:
                raise BreakdownError(f"{where}: {name} listed twice")
            instances[name] = {"cell": cell, "internal": internal, "switching": switching, "leakage": leakage,
                               "total": total}
    total_mw = 1e3 * sum(entry["total"] for entry in instances.values())
    if not close(total_mw, power_mw, 1e-4):
        raise BreakdownError(f"{path}: instances sum to {total_mw:.4f} mW, report.json gives {power_mw:.4f} mW")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need_file(folder / "activity" / "activity.tcl")
    activity = {}
    trailer = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY_LINE.match(line)
        if match and not trailer:
            where = f"{path}:{line_number}"
            name = match.group(1).replace("\\", "")
            density, duty = number(match.group(2), where), number(match.group(3), where)
            if density < 0 or not 0 <= duty <= 1:
                raise BreakdownError(f"{where}: activity {density} {duty} out of range")
            activity[name] = (density, duty)
        elif line.strip() or trailer:
            trailer.append((line_number, line))
    # the lines after the last pin must apply the activities and assign none
    applies = any("set_power_pin_activity" in line for _, line in trailer)
    strays = [(line_number, line) for line_number, line in trailer if "::so::activity(" in line
              and line.startswith("set ")]
    if not activity or not applies or strays:
        place = f"{path}:{strays[0][0]}" if strays else str(path)
        raise BreakdownError(f"{place}: unparsed activity line or no applying loop")
    for root in ROOTS:
        if root not in activity or activity[root][0] <= 0:
            raise BreakdownError(f"{path}: no activity on the clock port {root}")
    return activity


def read_cells(work, instances):
    path = need_file(work / "cells.tsv")
    cells = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != CELL_COLUMNS:
            raise BreakdownError(f"{path}: header {header}, expected {CELL_COLUMNS}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(CELL_COLUMNS):
                raise BreakdownError(f"{where}: {len(fields)} fields, expected {len(CELL_COLUMNS)}")
            entry = dict(zip(CELL_COLUMNS, fields))
            for key in ("internal_w", "switching_w", "leakage_w"):
                entry[key] = number(entry[key], where)
            cells[entry["instance"]] = entry
    if set(cells) != set(instances):
        missing = sorted(set(instances) ^ set(cells))
        raise BreakdownError(f"{path}: {len(missing)} cells differ from sign-off's instances, first {missing[0]}")
    # the trace is only the timer's if the rerun gives sign-off's figures
    for name, entry in cells.items():
        reference = instances[name]
        for key in ("internal", "switching", "leakage"):
            if not close(entry[key + "_w"], reference[key], 1e-6, 1e-15):
                raise BreakdownError(f"{path}: the rerun gives {name} {key} {entry[key + '_w']:.6g} W, "
                                     f"sign-off {reference[key]:.6g} W")
    return cells


TRACE_PATTERNS = [
    ("find", re.compile(r"^power: find power (.+)$")),
    ("pin", re.compile(r"^power: internal (input|output) (.+)/([^/ ]+) cap \S+$")),
    ("header", re.compile(r"^power:\s+when\s+act/ns\s")),
    ("output", re.compile(r"^power: (\S+) -> (\S+) .*?\s(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) (no pg_pin|\S+)$")),
    ("input", re.compile(r"^power:  (\S+) .*?\s(\S+)\s+(\S+)\s+(\S+)\s+(\S+) (no pg_pin|\S+)$")),
    ("other", re.compile(r"^power: (switching|leakage) ")),
]


# each pin's internal power from the timer's trace
def read_trace(work):
    path = need_file(work / "trace.txt")
    pins = {}
    instance = None
    pin = None
    with path.open() as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            where = f"{path}:{line_number}"
            for kind, pattern in TRACE_PATTERNS:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise BreakdownError(f"{where}: unparsed trace line '{line[:80]}'")
            if kind == "find":
                instance = match.group(1).replace("\\", "")
                pin = None
            elif kind == "pin":
                owner = match.group(2).replace("\\", "")
                if owner != instance:
                    raise BreakdownError(f"{where}: pin of {owner} inside the trace of {instance}")
                pin = (instance, match.group(3), match.group(1))
                pins.setdefault(pin, 0.0)
            elif kind in ("output", "input"):
                if pin is None or pin[2] != kind:
                    raise BreakdownError(f"{where}: {kind} power line outside a pin of that direction")
                pins[pin] += number(match.group(match.lastindex - 1), where)
    if not pins:
        raise BreakdownError(f"{path}: no pin power in the trace")
    return pins


def check_trace(pins, cells, path):
    traced = {}
    for (instance, _, _), power in pins.items():
        traced[instance] = traced.get(instance, 0.0) + power
    for name, entry in cells.items():
        if not close(traced.get(name, 0.0), entry["internal_w"], 0.01, 1e-12):
            raise BreakdownError(f"{path}: the trace's pins of {name} sum to {traced.get(name, 0.0):.4g} W "
                                 f"of internal power, the timer gives {entry['internal_w']:.4g} W")


ACCESS_LINE = re.compile(r"^ACCESSES (\S+) cycles (\d+) states" + r" (\d+)" * 8 + "$")


def read_accesses(work, macros):
    path = need_file(work / "accesses.log")
    lines = path.read_text().splitlines()
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise BreakdownError(f"{path}: the workload run did not pass")
    counts = {}
    for line_number, line in enumerate(lines, 1):
        if not line.startswith("ACCESSES"):
            continue
        match = ACCESS_LINE.match(line)
        if not match:
            raise BreakdownError(f"{path}:{line_number}: unparsed count line")
        scope = match.group(1).split(".")
        if len(scope) < 4 or scope[-1] != "u_accesses":
            raise BreakdownError(f"{path}:{line_number}: unexpected scope {match.group(1)}")
        name = ".".join(scope[2:-1])
        states = [int(text) for text in match.groups()[2:]]
        if sum(states) != int(match.group(2)):
            raise BreakdownError(f"{path}:{line_number}: the states of {name} do not sum to its cycles")
        counts[name] = {"cycles": int(match.group(2)), "states": states}
    if set(counts) != set(macros):
        raise BreakdownError(f"{path}: counts for {sorted(counts)}, macros in the layout {sorted(macros)}")
    return counts


def braced(text, opening, where):
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    raise BreakdownError(f"{where}: unbalanced braces")


# energy of one clock cycle of a macro in each state of its enables, in pJ
def read_macro_energy(liberty_dir, master):
    path = need_file(liberty_dir / f"{master}_typ_1p20V_25C.lib")
    text = path.read_text()
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    if not unit or unit.group(1).lower() != "pf":
        raise BreakdownError(f"{path}: capacitive load unit is not 1 pF, so energies are not in pJ")
    start = re.search(r"\bpin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not start:
        raise BreakdownError(f"{path}: no pin A_CLK")
    body = braced(text, start.end() - 1, path)
    energy = {}
    for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
        block = braced(body, group.end() - 1, path)
        when = re.search(r'when\s*:\s*"([^"]+)"', block)
        if not when:
            raise BreakdownError(f"{path}: an A_CLK internal power without a condition")
        terms = [term.strip() for term in when.group(1).split("&")]
        state = 0
        for pin in MACRO_PINS:
            if pin not in terms and "!" + pin not in terms:
                raise BreakdownError(f"{path}: A_CLK condition '{when.group(1)}' leaves {pin} open")
            state = 2 * state + (pin in terms)
        total = 0.0
        for edge in ("rise_power", "fall_power"):
            match = re.search(edge + r'\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)', block)
            if not match:
                raise BreakdownError(f"{path}: no scalar {edge} for A_CLK when '{when.group(1)}'")
            total += number(match.group(1), str(path))
        if state in energy:
            raise BreakdownError(f"{path}: two A_CLK energies for '{when.group(1)}'")
        energy[state] = total
    if sorted(energy) != list(range(8)):
        raise BreakdownError(f"{path}: A_CLK energies for states {sorted(energy)}, expected all eight")
    return energy


# every register and clock gate with its changes per cycle of its root clock, from sign-off's activity
def register_activity(cells, pins, activity, power):
    rows = []
    for name, entry in sorted(cells.items()):
        if entry["tree"] not in ("sink", "gate") or entry["kind"] == "macro":
            continue
        root, gated, clock_pin = entry["root"], entry["gated"], entry["clock_pin"]
        if root not in ROOTS:
            raise BreakdownError(f"{name} is in the clock network of an unknown root '{root}'")
        if gated not in ("0", "1"):
            raise BreakdownError(f"{name} has gated flag '{gated}', expected 0 or 1")
        if (name, clock_pin, "input") not in pins:
            raise BreakdownError(f"the trace has no internal power on {name}/{clock_pin}")
        root_density = activity[root][0]
        clock = activity.get(f"{name}.{clock_pin}")
        if clock is None:
            raise BreakdownError(f"sign-off's activity has no line for the clock pin {name}.{clock_pin}")
        if gated == "0" and not close(clock[0], root_density, 1e-3):
            raise BreakdownError(f"{name}.{clock_pin} toggles {clock[0]:.6g} times a second, its free-running "
                                 f"root {root} {root_density:.6g}")
        if clock[0] > root_density * 1.001:
            raise BreakdownError(f"{name}.{clock_pin} toggles faster than its root {root}")
        row = {"instance": name, "master": entry["master"], "unit": entry["unit"], "root": root,
               "gated": int(gated), "clock_pin": clock_pin, "clock_pin_uw": 1e6 * pins[(name, clock_pin, "input")],
               "power_uw": 1e3 * power[name], "change_share": None, "enable_duty": None, "gate_pin_duty": None}
        if entry["tree"] == "sink":
            row["kind"] = "register"
            output = activity.get(f"{name}.Q")
            if output is None:
                alone = " (it has Q_N only)" if f"{name}.Q_N" in activity else ""
                raise BreakdownError(f"sign-off's activity has no line for {name}.Q{alone}, so the changes of "
                                     f"this register cannot be counted")
            share = row["change_share"] = output[0] / (root_density / 2)
        else:
            row["kind"] = "gate"
            if not entry["master"].startswith("sg13g2_slgcp_") or clock_pin != "CLK":
                raise BreakdownError(f"the clock gate {name} is a {entry['master']} reached on {clock_pin}")
            for pin in ("GCLK", "GATE"):
                if f"{name}.{pin}" not in activity:
                    raise BreakdownError(f"sign-off's activity has no line for the clock gate pin {name}.{pin}")
            share = row["enable_duty"] = activity[f"{name}.GCLK"][0] / root_density
            row["gate_pin_duty"] = activity[f"{name}.GATE"][1]
        if not 0 <= share <= 1.01:
            raise BreakdownError(f"{name} changes in {share:.4f} of the cycles of {root}, outside 0 to 1.01")
        rows.append(row)
    if not any(row["kind"] == "register" for row in rows):
        raise BreakdownError("no register in the clock network")
    return rows


def rate_bin(share):
    return next((key, label) for limit, key, label in RATES if share < limit)


def release(signoff, work, liberty_dir):
    report = read_report(signoff)
    instances = read_instances(signoff, report["power_mw"])
    activity = read_activity(signoff)
    cells = read_cells(work, instances)
    pins = read_trace(work)
    check_trace(pins, cells, work / "trace.txt")
    macros = {name: entry["master"] for name, entry in cells.items() if entry["kind"] == "macro"}
    for name in macros:
        if cells[name]["tree"] != "sink" or cells[name]["clock_pin"] != "A_CLK":
            raise BreakdownError(f"the macro {name} has no A_CLK in the clock network")
    counts = read_accesses(work, macros)
    energies = {master: read_macro_energy(liberty_dir, master) for master in set(macros.values())}

    # the count must span sign-off's workload, at the clock that its activity gives
    period_ns = 2e9 / activity["clk"][0]
    cycles = {entry["cycles"] for entry in counts.values()}
    if len(cycles) != 1:
        raise BreakdownError(f"{work / 'accesses.log'}: the macros count different cycles {sorted(cycles)}")
    cycles = cycles.pop()
    if not close(cycles * period_ns, report["workload_ns"], 1e-3):
        raise BreakdownError(f"{cycles} counted cycles of {period_ns:.3f} ns do not span sign-off's workload "
                             f"of {report['workload_ns']:.1f} ns")

    power = {name: 1e3 * entry["total"] for name, entry in instances.items()}
    lines = {}

    def add(table, line, **metrics):
        entry = lines.setdefault((table, line), {})
        for key, value in metrics.items():
            entry[key] = entry.get(key, 0) + value

    # sign-off's groups
    for key, label in GROUPS[:3]:
        add("groups", label, mw=report[key])
    add("groups", "Total", mw=report["power_mw"])
    for key, label in GROUPS[3:]:
        add("groups", label, mw=report[key])
    if report["pad_power_mw"]:
        add("groups", "Pad", mw=report["pad_power_mw"])

    # units, by the spare placement's walk; fill cells stay out unless they draw power
    labels = dict(UNITS)
    for _, label in UNITS + [(None, "Spares"), (None, "Unattributed"), (None, "of which clock tree buffers")]:
        add("units", label, cells=0, mw=0.0)
    for name, entry in cells.items():
        if entry["kind"] == "physical":
            if power[name] > 0:
                add("units", "Physical cells", cells=1, mw=power[name])
                add("units", "Total", cells=1, mw=power[name])
            continue
        if name.startswith("spare_"):
            line = "Spares"
        elif entry["unit"]:
            if entry["unit"] not in labels:
                raise BreakdownError(f"the unit walk gives {name} to {entry['unit']}, which is not a unit")
            line = labels[entry["unit"]]
        else:
            line = "Unattributed"
            if entry["tree"] == "buffer":
                add("units", "of which clock tree buffers", cells=1, mw=power[name])
        add("units", line, cells=1, mw=power[name])
        add("units", "Total", cells=1, mw=power[name])

    # clock network: tree buffers carry their output wire in their switching power, gates their gated net
    add("clock", "Clock network", cells=0, mw=0.0)
    for name, entry in cells.items():
        if entry["tree"] == "buffer":
            where = "behind gates" if entry["gated"] == "1" else "ahead of gates"
            if name.startswith("clkbuf_sram_"):
                where = "SRAM branches"
            line = f"Tree buffers with their wire, {entry['root']}, {where}"
        elif entry["tree"] == "gate":
            line = f"Clock gates, {entry['root']}" + (", behind other gates" if entry["gated"] == "1" else "")
        else:
            continue
        add("clock", line, cells=1, mw=power[name])
        add("clock", "Clock network", cells=1, mw=power[name])
    add("clock", "Sign-off's clock group", mw=report["clock_power_mw"])
    network = lines[("clock", "Clock network")]["mw"]
    if not close(network, report["clock_power_mw"], 0.01, 0.005):
        raise BreakdownError(f"the clock network's cells sum to {network:.3f} mW, sign-off's clock group is "
                             f"{report['clock_power_mw']:.3f} mW")
    add("clock", "Register clock pins", cells=0, mw=0.0)
    for name, entry in cells.items():
        if entry["tree"] != "sink" or entry["kind"] == "macro":
            continue
        key = (name, entry["clock_pin"], "input")
        if key not in pins:
            raise BreakdownError(f"the trace has no internal power on {name}/{entry['clock_pin']}")
        where = "behind gates" if entry["gated"] == "1" else "ahead of gates"
        add("clock", f"Register clock pins, {entry['root']}, {where}", cells=1, mw=1e3 * pins[key])
        add("clock", "Register clock pins", cells=1, mw=1e3 * pins[key])

    # SRAM macros: every cycle's clock energy in the state of its enables, over sign-off's workload time
    for name in sorted(macros):
        energy = energies[macros[name]]
        states = counts[name]["states"]
        figures = {"writes": states[6] + states[7], "reads": states[5] + states[7],
                   "counted_mw": sum(count * energy[state] for state, count in enumerate(states))
                   / report["workload_ns"],
                   "clock_pin_mw": 1e3 * pins[(name, "A_CLK", "input")], "instance_mw": power[name]}
        add("macros", name.rsplit(".u_macro", 1)[0], **figures)
        add("macros", "Total", **figures)

    # hold cells, named by the repair
    add("hold", "Total", cells=0, mw=0.0)
    add("hold", "of which leading to an output port", cells=0, mw=0.0)
    for name, entry in cells.items():
        if re.fullmatch(r"hold\d+", name):
            add("hold", entry["master"], cells=1, mw=power[name])
            add("hold", "Total", cells=1, mw=power[name])
            if entry["to_port"] == "1":
                add("hold", "of which leading to an output port", cells=1, mw=power[name])

    # registers by unit and change rate, clock gates by enable duty
    registers = register_activity(cells, pins, activity, power)
    for row in registers:
        clock_mw = 1e-3 * row["clock_pin_uw"]
        mw = 1e-3 * row["power_uw"]
        spare = row["instance"].startswith("spare_")
        if row["kind"] == "gate":
            group = row["root"] + (", behind other gates" if row["gated"] else "")
            key, label = rate_bin(row["enable_duty"])
            for line in [f"{group}, {label}", f"{group}, total"] + [f"{group}, of which spares"] * spare:
                add("enables", line, cells=1, clock_mw=clock_mw, mw=mw)
            continue
        table = "gated_units" if row["gated"] else "free_units"
        group = f"{row['root']}, " + ("behind gates" if row["gated"] else "free-running")
        key, label = rate_bin(row["change_share"])
        counts = {other: int(other == key) for _, other, _ in RATES}
        unit = "Spares" if spare else labels[row["unit"]] if row["unit"] else "Unattributed"
        for line in (unit, f"Total, {row['root']}"):
            add(table, line, cells=1, clock_mw=clock_mw, **counts)
        for line in [f"{group}, {label}", f"{group}, total"] + [f"{group}, of which spares"] * spare:
            add("rates", line, cells=1, clock_mw=clock_mw, mw=mw)

    add("workload", "Workload", ns=report["workload_ns"], cycles=cycles, period_ns=period_ns)
    for master, energy in sorted(energies.items()):
        add("energies", master, write_pj=energy[6], read_pj=energy[5])
    return lines, registers


UNIT_METRICS = [("cells", "Registers", 0), ("clock_mw", "Clock pins (mW)", 3)] + [
    (key, label[0].upper() + label[1:], 0) for _, key, label in RATES]
TABLES = [
    ("groups", "Power by sign-off's groups", "Group", [("mw", "Power (mW)", 3)], ["mw"]),
    ("units", "Power by unit", "Unit", [("cells", "Cells", 0), ("mw", "Power (mW)", 3)], ["mw"]),
    ("clock", "Clock network", "Part", [("cells", "Cells", 0), ("mw", "Power (mW)", 3)], ["mw"]),
    ("macros", "SRAM macros", "Macro", [("writes", "Writes", 0), ("reads", "Reads", 0),
                                         ("counted_mw", "Counted (mW)", 3),
                                         ("clock_pin_mw", "Sign-off's clock pin (mW)", 3),
                                         ("instance_mw", "Sign-off's macro (mW)", 3)],
     ["counted_mw", "instance_mw"]),
    ("hold", "Hold cells", "Cell", [("cells", "Cells", 0), ("mw", "Power (mW)", 3)], ["mw"]),
    ("free_units", "Registers on the free-running clocks by unit", "Unit", UNIT_METRICS, ["clock_mw"]),
    ("gated_units", "Registers behind clock gates by unit", "Unit", UNIT_METRICS, ["clock_mw"]),
    ("rates", "Registers by change rate", "Clock and change rate",
     [("cells", "Registers", 0), ("clock_mw", "Clock pins (mW)", 3), ("mw", "Register power (mW)", 3)],
     ["clock_mw", "mw"]),
    ("enables", "Clock gates by enable duty", "Clock and enable duty",
     [("cells", "Gates", 0), ("clock_mw", "Clock pins (mW)", 3), ("mw", "Gate power (mW)", 3)], ["mw"]),
]
# OpenSTA reports power by design and by instance only, so the pins' figures come from its trace
PIN_NOTE = ("OpenSTA has no per-pin power report: ``report_power`` gives the design and its instances. "
            "The register and macro clock pins are summed from the timer's power trace "
            "(``sta::set_debug power 2``) of sign-off's analysis run again on the same layout, parasitics and "
            "activity, which prints each pin's internal power to three significant digits.")
REGISTER_NOTE = ("A register's Q changes only at an active edge of its clock, so the transition density of Q in "
                 "sign-off's activity over the frequency of the register's root clock (half the density of the "
                 "port) is the share of that clock's cycles in which D differed from Q at the edge. The shares of "
                 "registers behind clock gates are taken over every cycle of the free-running root as well. Each "
                 "register is counted in one bin of its share, and a change made by an asynchronous reset counts "
                 "too.")
GATE_NOTE = ("A clock gate's enable duty is the transition density of its GCLK over that of its root port, the "
             "share of the root clock's cycles in which it passes a pulse, and includes the gates ahead of it. "
             "The CSV list of registers and gates gives each gate's GATE pin duty (the static probability of its "
             "enable) beside it.")
NOTES = {"clock": PIN_NOTE, "free_units": REGISTER_NOTE, "enables": GATE_NOTE}


def clock_order():
    order = []
    for root in ROOTS:
        order += [f"Tree buffers with their wire, {root}, ahead of gates",
                  f"Tree buffers with their wire, {root}, SRAM branches",
                  f"Tree buffers with their wire, {root}, behind gates",
                  f"Clock gates, {root}", f"Clock gates, {root}, behind other gates"]
    order += ["Clock network", "Sign-off's clock group"]
    for root in ROOTS:
        order += [f"Register clock pins, {root}, ahead of gates", f"Register clock pins, {root}, behind gates"]
    return order + ["Register clock pins"]


def rate_order(groups):
    return [f"{group}, {label}" for group in groups
            for label in [label for _, _, label in RATES] + ["total", "of which spares"]]


REGISTER_UNITS = [label for _, label in UNITS] + ["Spares", "Unattributed"] + [f"Total, {root}" for root in ROOTS]
ORDER = {
    "groups": ["Internal", "Switching", "Leakage", "Total", "Clock", "Sequential", "Combinational", "Macro", "Pad"],
    "units": [label for _, label in UNITS] + ["Spares", "Physical cells", "Unattributed",
                                              "of which clock tree buffers", "Total"],
    "clock": clock_order(),
    "free_units": REGISTER_UNITS,
    "gated_units": REGISTER_UNITS,
    "rates": rate_order(f"{root}, {where}" for where in ("free-running", "behind gates") for root in ROOTS),
    "enables": rate_order(root + where for where in ("", ", behind other gates") for root in ROOTS),
}
TAIL = ["Total", "of which leading to an output port"]


def ordered_lines(table, releases):
    present = {line for lines in releases for key, line in lines if key == table}
    if table in ORDER:
        unknown = present - set(ORDER[table])
        if unknown:
            raise BreakdownError(f"no place in the {table} table for {sorted(unknown)}")
        return [line for line in ORDER[table] if line in present]
    return sorted(present - set(TAIL)) + [line for line in TAIL if line in present]


def text(value, digits):
    if value is None:
        return ""
    return f"{value:,.{digits}f}" if digits else f"{int(round(value)):,}"


def write_outputs(releases, labels, csv_path, rst_path):
    pair = len(releases) == 2
    rows = []
    rst = []
    for table, caption, first, metrics, differences in TABLES:
        header = [first]
        for _, name, _ in metrics:
            header += [f"{name}, {label}" for label in labels] if pair else [name]
        if pair:
            header += [f"Difference, {name[0].lower() + name[1:]}" for key, name, _ in metrics if key in differences]
        body = []
        for line in ordered_lines(table, releases):
            entries = [lines.get((table, line), {}) for lines in releases]
            cells = [line]
            changes = []
            for key, _, digits in metrics:
                figures = [entry.get(key) for entry in entries]
                cells += [text(figure, digits) for figure in figures]
                change = None
                if pair and None not in figures:
                    change = figures[1] - figures[0]
                if pair and key in differences:
                    changes.append("" if change is None else f"{change:+,.{digits}f}")
                rows.append([table, line, key] + ["" if figure is None else figure for figure in figures]
                            + (["" if change is None else change] if pair else []))
            body.append(cells + changes)
        rst += [f".. list-table:: {caption}", "   :header-rows: 1", ""]
        for cells in [header] + body:
            rst.append(f"   * - {cells[0]}")
            rst += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
        rst.append("")
        if table in NOTES:
            rst += [textwrap.fill(NOTES[table], width=110), ""]
    for table in ("workload", "energies"):
        for line in ordered_lines(table, releases):
            entries = [lines.get((table, line), {}) for lines in releases]
            for key in sorted({key for entry in entries for key in entry}):
                figures = [entry.get(key) for entry in entries]
                change = figures[1] - figures[0] if pair and None not in figures else None
                rows.append([table, line, key] + ["" if figure is None else figure for figure in figures]
                            + (["" if change is None else change] if pair else []))
    with open(csv_path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["table", "line", "metric"] + labels + (["difference"] if pair else []))
        writer.writerows(rows)
    Path(rst_path).write_text("\n".join(rst))


def write_registers(registers, labels, path):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["release"] + REGISTER_COLUMNS)
        for label, rows in zip(labels, registers):
            for row in rows:
                writer.writerow([label] + ["" if row[key] is None else
                                           f"{row[key]:.6g}" if isinstance(row[key], float) else row[key]
                                           for key in REGISTER_COLUMNS])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs=2, required=True, metavar=("SIGNOFF_OUT", "WORK"), type=Path)
    parser.add_argument("--new", nargs=2, metavar=("SIGNOFF_OUT", "WORK"), type=Path)
    parser.add_argument("--labels", nargs="+", default=["Release 2.1", "Release 3.0"])
    parser.add_argument("--liberty-dir", required=True, type=Path, help="the SRAM macros' Liberty folder")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--registers", required=True, help="CSV of every register and clock gate")
    args = parser.parse_args()

    pairs = [args.base] + ([args.new] if args.new else [])
    labels = args.labels[:len(pairs)]
    if len(labels) != len(pairs):
        parser.error("one label for each release")
    try:
        results = [release(signoff, work, args.liberty_dir) for signoff, work in pairs]
        releases = [lines for lines, _ in results]
        write_outputs(releases, labels, args.csv, args.rst)
        write_registers([registers for _, registers in results], labels, args.registers)
    except BreakdownError as error:
        sys.exit(f"power breakdown: {error}")
    print(f"power breakdown: {PIN_NOTE}")
    for label, lines in zip(labels, releases):
        free = lines.get(("rates", "clk, free-running, total"), {"cells": 0, "clock_mw": 0.0})
        rare = lines.get(("rates", f"clk, free-running, {RATES[0][2]}"), {}).get("cells", 0)
        gates = sum(entry["cells"] for (table, line), entry in lines.items()
                    if table == "enables" and line.endswith(", total"))
        print(f"power breakdown: {label}, {free['cells']} registers on the free-running clk with "
              f"{free['clock_mw']:.3f} mW of clock pins, {rare} of them changing in {RATES[0][2]} of the cycles; "
              f"{gates} clock gates")
        print(f"power breakdown: {label}, {lines[('groups', 'Total')]['mw']:.3f} mW; units "
              f"{lines[('units', 'Total')]['mw']:.3f} mW, {lines[('units', 'Unattributed')]['mw']:.3f} of it "
              f"unattributed; register clock pins {lines[('clock', 'Register clock pins')]['mw']:.3f} mW; "
              f"macros counted {lines[('macros', 'Total')]['counted_mw']:.3f} mW, sign-off "
              f"{lines[('macros', 'Total')]['instance_mw']:.3f} mW")


if __name__ == "__main__":
    main()
