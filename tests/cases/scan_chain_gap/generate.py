#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A lane of 16 chains with three flops each, whose netlist stitches chain 5
# past its middle flop while the chain table still lists it.
FLOPS = 3
BROKEN_CHAIN = 5
CHAIN_CLOCKS = ["rx_clk", "rx_clk", "tx_clk"] + ["core_clk"] * 13
FLOP = "SDFHx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
ROOT = Path(__file__).resolve().parents[3]


def lane_ports():
    text = (ROOT / "rtl" / "jam_lane.sv").read_text()
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[\d+:0\])?\s*(\w+),?\s*$", text, re.MULTILINE)
    if not ports:
        raise ValueError("no ports found in rtl/jam_lane.sv")
    return ports


def netlist(broken):
    ports = lane_ports()
    lines = [f"module jam_lane ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("")
    lines += [f"  assign {name} = 0;" for direction, _, name in ports if direction == "output" and name != "scan_out"]
    for chain, clock in enumerate(CHAIN_CLOCKS):
        previous = f"scan_in[{chain}]"
        for position in range(FLOPS):
            flop = f"chain{chain}_flop{position}"
            lines.append(f"  wire {flop}_qn;")
            lines.append(f"  {FLOP} {flop} (.QN({flop}_qn), .D(1'b0), .SE(scan_en), .SI({previous}), .CLK({clock}));")
            if not (broken and chain == BROKEN_CHAIN and position == 1):
                previous = f"{flop}_qn"
        lines.append(f"  {BUFFER} scan_out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def chain_table():
    rows = ["chain\tclock\tposition\tinstance"]
    for chain, clock in enumerate(CHAIN_CLOCKS):
        rows += [f"{chain}\t{clock}\t{position}\tchain{chain}_flop{position}" for position in range(FLOPS)]
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes the lane case whose chain 5 skips a flop.")
    parser.add_argument("--check", action="store_true", help="only compare the kept case with a new one")
    parser.add_argument("--good", metavar="NETLIST", help="also write the same lane with every chain whole")
    arguments = parser.parse_args()
    kept = {Path(__file__).with_name("placed.v"): netlist(True),
            Path(__file__).with_name("scan_chains.tsv"): chain_table()}
    if arguments.good:
        Path(arguments.good).write_text(netlist(False))
    for path, text in kept.items():
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path} differs from what {Path(__file__).name} writes")
                return 1
        else:
            path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
