#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# Four small lanes and a top with the design's Gray buses, two bits each, and
# their synchronizers under the design's names. The top sends bit 1 of lane 2's
# receive count through a detour of buffers on its way to the deskew
# controller, which breaks its bound, its bit skew and the lanes' match.
BITS = 2
DETOUR_LANE = 2
DETOUR_BIT = 1
DETOUR_BUFFERS = 60
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
POINTERS = [("u_elastic_buffer", "write", "rx_clk", "core_clk"),
            ("u_elastic_buffer", "read", "core_clk", "rx_clk"),
            ("u_tx_buffer", "write", "core_clk", "tx_clk"),
            ("u_tx_buffer", "read", "tx_clk", "core_clk")]


def escaped(name):
    return f"\\{name} "


def flop(lines, name, clock, data=None):
    output = f"{name}_qn"
    lines.append(f"  wire {escaped(output)};")
    lines.append(f"  {FLOP} {escaped(name + '$_DFF_P_')}(.QN({escaped(output)}), "
                 f".D({escaped(data) if data else escaped(output)}), .CLK({clock}));")
    return output


def synchronizer(lines, name, clock, sources):
    for bit, source in enumerate(sources):
        first = flop(lines, f"{name}.stage[{bit}]", clock, source)
        flop(lines, f"{name}.stage[{bit + BITS}]", clock, first)


def lane_netlist():
    lines = ["module jam_lane (core_clk, tx_clk, rx_clk, rx_count_gray);",
             "  input core_clk;", "  input tx_clk;", "  input rx_clk;", f"  output [{BITS - 1}:0] rx_count_gray;", ""]
    for unit, pointer, source_clock, sync_clock in POINTERS:
        sources = [flop(lines, f"{unit}.{pointer}_pointer_gray[{bit}]", source_clock) for bit in range(BITS)]
        synchronizer(lines, f"{unit}.u_{pointer}_pointer_sync", sync_clock, sources)
    for bit in range(BITS):
        count = flop(lines, f"u_rx_gearbox.word_count_gray[{bit}]", "rx_clk")
        lines.append(f"  {BUFFER} count_buffer_{bit} (.A({escaped(count)}), .Y(rx_count_gray[{bit}]));")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def top_netlist():
    lines = ["module zaratite_jam (core_clk, tx_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3);",
             "  input core_clk;", "  input tx_clk;"] + [f"  input rx_clk{lane};" for lane in range(4)] + [""]
    for lane in range(4):
        lines.append(f"  wire [{BITS - 1}:0] rx_count_gray{lane};")
        lines.append(f"  jam_lane u_lane{lane} (.core_clk(core_clk), .tx_clk(tx_clk), .rx_clk(rx_clk{lane}), "
                     f".rx_count_gray(rx_count_gray{lane}));")
    counts = [flop(lines, f"u_tx_word_counter.count_gray[{bit}]", "tx_clk") for bit in range(BITS)]
    synchronizer(lines, "u_deskew_controller.u_tx_tracker.u_sync", "core_clk", counts)
    for lane in range(4):
        sources = []
        for bit in range(BITS):
            net = f"rx_count_gray{lane}[{bit}]"
            if lane == DETOUR_LANE and bit == DETOUR_BIT:
                for index in range(DETOUR_BUFFERS):
                    lines.append(f"  wire detour_{index};")
                    lines.append(f"  {BUFFER} detour_buffer_{index} (.A({net}), .Y(detour_{index}));")
                    net = f"detour_{index}"
            sources.append(net)
        for bit, source in enumerate(sources):
            name = f"u_deskew_controller.g_rx[{lane}].u_tracker.u_sync.stage"
            first = f"{name}[{bit}]_qn"
            lines.append(f"  wire {escaped(first)};")
            lines.append(f"  {FLOP} {escaped(name + f'[{bit}]$_DFF_P_')}(.QN({escaped(first)}), .D({source}), "
                         f".CLK(core_clk));")
            flop(lines, f"{name}[{bit + BITS}]", "core_clk", first)
    lines += ["endmodule", ""]
    return "\n".join(lines)


# Each count bit leaves the lane on a wire of 40 ohm and 3 fF.
def lane_parasitics():
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "jam_lane"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"rx_count_gray[{bit}] O" for bit in range(BITS)]
    for bit in range(BITS):
        net = f"rx_count_gray[{bit}]"
        lines += ["", f"*D_NET {net} 0.003", "*CONN", f"*I count_buffer_{bit}:Y O *D {BUFFER}", f"*P {net} O",
                  "*CAP", f"1 {net}:1 0.003", "*RES", f"1 count_buffer_{bit}:Y {net}:1 20", f"2 {net}:1 {net} 20",
                  "*END"]
    return "\n".join(lines) + "\n"


def lane_constraints():
    lines = []
    for unit, pointer, _, _ in POINTERS:
        source = f"{unit}.{pointer}_pointer_gray[*]*"
        sync = f"{unit}.u_{pointer}_pointer_sync.stage[*]*"
        lines.append(f"set_max_delay 250 -ignore_clock_latency -from [get_cells {{{source}}}] -to [get_cells {{{sync}}}]")
        lines.append(f"set_false_path -hold -from [get_cells {{{source}}}] -to [get_cells {{{sync}}}]")
    return "\n".join(lines) + "\n"


def top_constraints():
    return "\n".join([
        "create_clock -name core_clk -period 1000 [get_ports core_clk]",
        "create_clock -name tx_clk -period 2482 [get_ports tx_clk]",
        "foreach lane {0 1 2 3} {",
        "    create_clock -name rx_clk$lane -period 2482 [get_ports rx_clk$lane]",
        "}",
        "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]",
        "set_max_delay 800 -ignore_clock_latency -through [get_pins {u_lane*/rx_count_gray[*]}] \\",
        "    -to [get_cells {u_deskew_controller.g_rx[*].u_tracker.u_sync.stage[*]*}]",
        "set_false_path -hold -through [get_pins {u_lane*/rx_count_gray[*]}] \\",
        "    -to [get_cells {u_deskew_controller.g_rx[*].u_tracker.u_sync.stage[*]*}]",
        "set_max_delay 250 -ignore_clock_latency -from [get_cells {u_tx_word_counter.count_gray[*]*}] \\",
        "    -to [get_cells {u_deskew_controller.u_tx_tracker.u_sync.stage[*]*}]",
        "set_false_path -hold -from [get_cells {u_tx_word_counter.count_gray[*]*}] \\",
        "    -to [get_cells {u_deskew_controller.u_tx_tracker.u_sync.stage[*]*}]",
        ""])


def main():
    parser = argparse.ArgumentParser(description="Writes the small two-level case with a detour on one count bit.")
    parser.add_argument("--check", action="store_true", help="only compare the kept case with a new one")
    arguments = parser.parse_args()
    kept = {"jam_lane.v": lane_netlist(), "zaratite_jam.v": top_netlist(), "jam_lane.spef": lane_parasitics(),
            "jam_lane.sdc": lane_constraints(), "zaratite_jam.sdc": top_constraints()}
    for name, text in kept.items():
        path = Path(__file__).with_name(name)
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path} differs from what {Path(__file__).name} writes")
                return 1
        else:
            path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
