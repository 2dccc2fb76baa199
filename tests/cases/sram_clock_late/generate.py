#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A copy of the routed top's netlist with one buffer put in ahead of the
# clock pin of u_dup_buffer0's SRAM, so that its clock arrives late against
# lane 0's registers and only that SRAM's offset moves. The SRAMs count in the
# core_clk skew, so the buffer must leave the pin inside the registers' range:
# three took it past the latest register. The new nets have no parasitics,
# which leaves them ideal wires.
SRAM = r"\u_dup_buffer0.u_ram "
BUFFER = "BUFx2_ASAP7_75t_R"
STAGES = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the routed top's netlist")
    parser.add_argument("out", help="the netlist with the detour")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    start = text.find(f"fakeram_256x64 {SRAM}")
    if start < 0:
        sys.exit(f"generate: no instance {SRAM.strip()} in {arguments.netlist}")
    end = text.index(";", start)
    instance = text[start:end]
    match = re.search(r"\.clk\(([^)]+)\)", instance)
    if not match:
        sys.exit("generate: the SRAM's clock pin is not connected")
    source = match.group(1).strip()
    lines = []
    previous = source
    for stage in range(STAGES):
        net = f"sram_clock_late_{stage}"
        lines.append(f"  wire {net};")
        lines.append(f"  {BUFFER} sram_clock_late_buffer_{stage} (.A({previous}), .Y({net}));")
        previous = net
    instance = instance.replace(match.group(0), f".clk({previous})")
    text = text[:start] + "\n".join(lines).lstrip() + "\n  " + instance + text[end:]
    Path(arguments.out).write_text(text)
    print(f"generate: {STAGES} buffers ahead of {SRAM.strip()}/clk, behind {source}")


if __name__ == "__main__":
    main()
