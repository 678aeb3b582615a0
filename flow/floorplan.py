#!/usr/bin/env python3
import argparse
import csv
import math
import sys

TARGET_UTILIZATION = 0.53

# pin shape (x, y) on each edge, as release 1.1 has it
PIN_SIZES = {
    "bottom": (0.2, 0.72),
    "left": (0.8, 0.2),
    "notch": (0.8, 0.2),
}
PIN_LAYER_HORIZONTAL = "Metal3"

BANK = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PILOT_STORE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
POSITION_TABLE = "RM_IHPSG13_1P_256x16_c2_bm_bist"

MACRO_SIZES = {
    BANK: (784.48, 336.46),
    PILOT_STORE: (416.64, 118.78),
    POSITION_TABLE: (236.8, 118.78),
}

PIN_FACING = {
    "R0": "down",
    "MX": "up",
    "R90": "right",
    "R270": "left",
}

STREAM_IN = [("fft_valid", 1), ("fft_sym_start", 1), ("fft_index", 13), ("fft_i", 12), ("fft_q", 12)]
STREAM_OUT = [("ce_valid", 1), ("ce_sym_start", 1), ("ce_index", 13), ("ce_i", 12), ("ce_q", 12)]
BOTTOM = [
    ("clk", 1), ("rst_n", 1), ("axi_aclk", 1), ("axi_aresetn", 1),
    ("scan_en", 1), ("scan_mode", 1), ("scan_in", 8), ("scan_out", 8),
    ("s_axi_awvalid", 1), ("s_axi_awready", 1), ("s_axi_awaddr", 12),
    ("s_axi_wvalid", 1), ("s_axi_wready", 1), ("s_axi_wdata", 32), ("s_axi_wstrb", 4),
    ("s_axi_bvalid", 1), ("s_axi_bready", 1), ("s_axi_bresp", 2),
    ("s_axi_arvalid", 1), ("s_axi_arready", 1), ("s_axi_araddr", 12),
    ("s_axi_rvalid", 1), ("s_axi_rready", 1), ("s_axi_rdata", 32), ("s_axi_rresp", 2),
]


def bits(ports):
    names = []
    for name, width in ports:
        if width == 1:
            names.append(name)
        else:
            names.extend(f"{name}[{i}]" for i in range(width))
    return names


class Floorplan:
    def __init__(self, side, margin=20.0, halo=10.0):
        self.side = side
        self.half = side / 2
        self.margin = margin
        self.halo = halo
        m = margin
        half = self.half
        bank_width, bank_height = MACRO_SIZES[BANK]
        store_width, store_height = MACRO_SIZES[PILOT_STORE]
        table_width, table_height = MACRO_SIZES[POSITION_TABLE]

        # the banks sit in two columns at the ends of the lower arm
        # the estimator memories line the upper arm
        self.macros = [
            ("SB0", "u_sb0", BANK, "MX", m, m),
            ("SB2", "u_sb2", BANK, "R0", m, half - m - bank_height),
            ("SB1", "u_sb1", BANK, "MX", side - m - bank_width, m),
            ("SB3", "u_sb3", BANK, "R0", side - m - bank_width, half - m - bank_height),
            ("CS0", "u_cs0", BANK, "R0", half - m - bank_width, side - m - bank_height),
            ("CS1", "u_cs1", BANK, "R90", m, half),
            ("CPS", "u_cps", PILOT_STORE, "R270", half - m - store_height, half),
            ("CPT", "u_cpt", POSITION_TABLE, "R0", 2 * m, side - m - table_height),
        ]

        # pin fields: side, fixed coordinate, range along the edge
        self.pin_fields = [
            ("notch", STREAM_IN, half, half + 450, side - 400),
            ("left", STREAM_OUT, 0.0, 400, half - 400),
            ("bottom", BOTTOM, 0.0, half - 350, half + 350),
        ]

    def macro_box(self, orient, master, x, y):
        width, height = MACRO_SIZES[master]
        if orient in ("R90", "R270"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def notch(self):
        return (self.half, self.half, self.side, self.side)

    def core_boxes(self):
        m = self.margin
        return [
            (m, m, self.side - m, self.half - m),
            (m, self.half - m, self.half - m, self.side - m),
        ]

    def core_area(self):
        return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in self.core_boxes())


def side_for_area(area, utilization, m):
    # core of the L is (s/2 - 2m)(3s/2 - 2m) for a side s
    core = area / utilization
    a, b, c = 3.0, -8.0 * m, 4.0 * m * m - core
    half = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    return 2 * math.ceil(half)


def read_pins(path):
    with open(path, newline="") as rows:
        pins = list(csv.DictReader(rows))
    if not pins:
        raise ValueError(f"{path}: no pins")
    for pin in pins:
        if pin["edge"] not in PIN_SIZES:
            raise ValueError(f"{path}: pin {pin['port']} on the {pin['edge']} edge, which takes no pins")
    return pins


def write_tcl(plan, pins, out):
    print(f"set die_side {plan.side:.3f}", file=out)
    print(f"set notch_corner {plan.half:.3f}", file=out)
    print(f"set core_margin {plan.margin:.3f}", file=out)
    print(f"set macro_halo {plan.halo:.3f}", file=out)
    print(f"set notch_pin_layer {PIN_LAYER_HORIZONTAL}", file=out)
    print(file=out)

    print("# macros: name, instance, master, orientation, lower left", file=out)
    for name, key, master, orient, x, y in plan.macros:
        print(f"place_planned_macro {name} {key} {master} {orient} {x:.3f} {y:.3f}", file=out)
    print(file=out)

    print("# every pin at its centre in the pin order file", file=out)
    for pin in pins:
        width, height = PIN_SIZES[pin["edge"]]
        print(f"place_pin -pin_name {{{pin['port']}}} -layer {pin['layer']} "
              f"-location {{{pin['x_um']} {pin['y_um']}}} -pin_size {{{width} {height}}}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan of the L-shaped block as Tcl.")
    parser.add_argument("--side", type=float, help="die side in um (DIE_SIDE)")
    parser.add_argument("--margin", type=float, default=20.0, help="core inset from every edge of the L in um")
    parser.add_argument("--halo", type=float, default=10.0, help="placement keep-out around each macro in um")
    parser.add_argument("--pins", help="pin order file that places every pin (port, edge, x_um, y_um, layer)")
    parser.add_argument("--output", help="Tcl file to write")
    parser.add_argument("--area", type=float,
                        help="placed cell and macro area in um2: print the side that gives the target utilization")
    parser.add_argument("--utilization", type=float, default=TARGET_UTILIZATION)
    args = parser.parse_args()

    if args.area:
        print(side_for_area(args.area, args.utilization, args.margin))
        return 0

    if args.side is None or args.pins is None:
        parser.error("--side and --pins are needed to write a floorplan")
    plan = Floorplan(args.side, args.margin, args.halo)
    try:
        pins = read_pins(args.pins)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"floorplan: {error}")
    if args.output:
        with open(args.output, "w") as out:
            write_tcl(plan, pins, out)
    else:
        write_tcl(plan, pins, sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
