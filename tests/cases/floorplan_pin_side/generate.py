#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))

from check_floorplan import read_lef, read_settings  # noqa: E402

# A lane at the fixed outline with every scan chain of three flops, one
# cluster of spares and one receive pin on the east edge.
UNITS = 1000
SITE = 54
ROW = 270
CHAIN_CLOCKS = ["rx_clk", "rx_clk", "tx_clk"] + ["core_clk"] * 13
FLOP = "SDFHx1_ASAP7_75t_R"
NETLIST_FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
SLOTS_PER_ROW = 6
SPARE_ROW = 20
MOVED_PIN = "rx_word[1]"
WIDER_SITES = 8  # one M5 pitch
GOOD_SHARE = 57.95  # percent of the core, netlist and spares, for the netlists written into the build folder
LARGE_SHARE = 58.05

SETTINGS = read_settings(ROOT / "flow/settings.tcl")
MARGIN_X = round(float(SETTINGS["lane_margin_x"]) * UNITS)
MARGIN_Y = round(float(SETTINGS["lane_margin_y"]) * UNITS)
SITES = round(float(SETTINGS["lane_core_width"]) * UNITS / SITE)
ROWS = round(float(SETTINGS["lane_core_height"]) * UNITS / ROW)
SPARES = [(f"spare_00_{kind}_{index}", cell)
          for kind, cell, count in zip(*[iter(SETTINGS["spare_cells"])] * 3) for index in range(1, int(count) + 1)]


def lane_def(moved, sites=SITES):
    core_width = sites * SITE
    core_height = ROWS * ROW
    die = (core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN jam_lane ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {MARGIN_X} {MARGIN_Y + row * ROW} {orient} "
                     f"DO {sites} BY 1 STEP {SITE} 0 ;")

    # Cells fill the rows from the south-west, six to a row, with an inverter
    # ahead of each chain.
    components = []
    nets = {}
    slot = 0

    def place(name, master):
        nonlocal slot
        row, column = divmod(slot, SLOTS_PER_ROW)
        slot += 1
        x = MARGIN_X + column * (sites // SLOTS_PER_ROW) * SITE
        y = MARGIN_Y + row * ROW
        components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {'N' if row % 2 == 0 else 'FS'} ;")

    def connect(net, *pins):
        nets.setdefault(net, []).extend(pins)

    # One cluster of spares, fixed in a row of its own
    x = MARGIN_X + sites // 2 * SITE
    for name, cell in SPARES:
        components.append(f"    - {name} {cell} + FIXED ( {x} {MARGIN_Y + SPARE_ROW * ROW} ) "
                          f"{'N' if SPARE_ROW % 2 == 0 else 'FS'} ;")
        x += SITE * 24

    for chain, clock in enumerate(CHAIN_CLOCKS):
        previous = f"scan_in[{chain}]"
        connect(previous, ("PIN", previous))
        place(f"chain{chain}_inverter", INVERTER)
        for position in range(3):
            flop = f"chain{chain}_flop{position}"
            place(flop, FLOP)
            connect(clock, (flop, "CLK"))
            connect("scan_en", (flop, "SE"))
            connect(previous, (flop, "SI"))
            previous = f"scan_out[{chain}]" if position == 2 else f"{flop}_QN"
            connect(previous, (flop, "QN"))
        connect(previous, ("PIN", previous))
    for clock in ("rx_clk", "tx_clk", "core_clk", "scan_en"):
        connect(clock, ("PIN", clock))

    # Pins: receive side west, transmit side east, everything else south.
    west = ["rx_clk", "rx_rst_n", "rx_word[0]", "rx_word[1]"]
    east = ["tx_word[0]", "tx_word[1]"]
    south = ["core_clk", "tx_clk", "scan_en"] + [f"scan_in[{chain}]" for chain in range(16)] \
        + [f"scan_out[{chain}]" for chain in range(16)]
    pins = []

    def pin(name, side, index):
        if side in ("west", "east"):
            x = 42 if side == "west" else die[0] - 42
            y = MARGIN_Y + 300 + index * 480
            pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER M4 ( -42 -12 ) ( 42 12 )\n        + PLACED ( {x} {y} ) N ;")
        else:
            x = MARGIN_X + 144 + index * 288
            pins.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + PLACED ( {x} 42 ) N ;")

    for index, name in enumerate(west):
        pin(name, "east" if name == moved else "west", index + (len(east) if name == moved else 0))
    for index, name in enumerate(east):
        pin(name, "east", index)
    for index, name in enumerate(south):
        pin(name, "south", index)
    for name in west + east:
        nets.setdefault(name, []).append(("PIN", name))

    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    lines += pins
    lines.append("END PINS")
    strap_x = MARGIN_X + core_width // 2
    lines += ["SPECIALNETS 2 ;",
              f"    - VDD ( * VDD ) + USE POWER\n      + ROUTED M5 120 + SHAPE STRIPE ( {strap_x} {MARGIN_Y} ) "
              f"( {strap_x} {MARGIN_Y + core_height} ) ;",
              f"    - VSS ( * VSS ) + USE GROUND\n      + ROUTED M1 18 + SHAPE FOLLOWPIN ( {MARGIN_X} {MARGIN_Y} ) "
              f"( {MARGIN_X + core_width} {MARGIN_Y} ) ;",
              "END SPECIALNETS"]
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in sorted(nets.items()):
        lines.append(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections)
                     + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def lane_netlist(fill=None):
    lines = ["// Written by generate.py beside it: the small lane's cells before the scan swap"
             + (f", and flops and inverters that fill the core to {fill[0]}% with the spares." if fill else "."),
             "module jam_lane ();"]
    for chain in range(len(CHAIN_CLOCKS)):
        lines.append(f"  {INVERTER} chain{chain}_inverter ();")
        for position in range(3):
            lines.append(f"  {NETLIST_FLOP} chain{chain}_flop{position} ();")
    if fill:
        _, flops, inverters = fill
        lines += [f"  {NETLIST_FLOP} fill{index}_flop ();" for index in range(flops)]
        lines += [f"  {INVERTER} fill{index}_inverter ();" for index in range(inverters)]
    lines += ["endmodule", ""]
    return "\n".join(lines)


# The netlist's flops count as the scan flops they become, as the check counts them.
def fill_to(share, platform):
    macros = {}
    for flavor in SETTINGS["vt_flavors"]:
        read_lef(Path(platform) / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef", macros, [])

    def area(master):
        width, height = macros[master]["size"]
        return width * height

    core = SITES * SITE * ROWS * ROW / UNITS / UNITS
    used = len(CHAIN_CLOCKS) * (area(INVERTER) + 3 * area(FLOP)) + sum(area(cell) for _, cell in SPARES)
    room = share / 100 * core - used
    flops = int(room // area(FLOP))
    inverters = math.ceil((room - flops * area(FLOP)) / area(INVERTER))
    return share, flops, inverters


def main():
    parser = argparse.ArgumentParser(description="Writes the lane case with one receive pin on the east edge.")
    parser.add_argument("--check", action="store_true", help="only compare the kept case with a new one")
    parser.add_argument("--good", metavar="DEF", help="also write the same lane with every pin on its side, "
                        f"and beside it a netlist that fills the core to {GOOD_SHARE}%% with the spares")
    parser.add_argument("--large", metavar="NETLIST", help=f"also write a netlist that fills it to {LARGE_SHARE}%%")
    parser.add_argument("--wide", metavar="DEF", help=f"also write the good lane {WIDER_SITES} sites wider than "
                        "the settings' core")
    parser.add_argument("--platform", help="the kit's platform folder, for the cells' sizes")
    arguments = parser.parse_args()
    if (arguments.good or arguments.large) and not arguments.platform:
        parser.error("--good and --large need --platform")
    kept = {Path(__file__).with_name("placed.def"): lane_def(MOVED_PIN),
            Path(__file__).with_name("synth.v"): lane_netlist()}
    if arguments.good:
        good = Path(arguments.good)
        good.write_text(lane_def(None))
        good.with_suffix(".v").write_text(lane_netlist(fill_to(GOOD_SHARE, arguments.platform)))
    if arguments.wide:
        Path(arguments.wide).write_text(lane_def(None, SITES + WIDER_SITES))
    if arguments.large:
        Path(arguments.large).write_text(lane_netlist(fill_to(LARGE_SHARE, arguments.platform)))
    if arguments.check:
        for path, text in kept.items():
            if not path.exists() or path.read_text() != text:
                print(f"{path} differs from what {Path(__file__).name} writes")
                return 1
        return 0
    for path, text in kept.items():
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
