#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The timing tables of the release layouts at SS and FF (low and high, ps), and an alignment run of the
# bench whose lane 2 once took 99.9 ns, which no routed timing can bring back under 100 ns at the data pins.
TIMING = {
    "SS": {
        "rx_count_flight": [(361.7, 373.3), (317.9, 326.0), (320.7, 328.1), (358.9, 372.1)],
        "rx_count_sync_clock": [(359.7, 359.9), (358.6, 359.0), (354.2, 355.6), (340.3, 356.6)],
        "rx_count_offset": [(1.9, 13.5), (-40.8, -33.1), (-34.8, -26.5), (5.2, 31.8)],
        "rx_sampling": [(153.8, 157.6), (154.7, 158.5), (154.4, 158.2), (154.1, 157.9)],
        "tx_launch": [(467.1, 571.2), (463.6, 736.2), (464.5, 755.7), (466.9, 571.8)],
        "replica_flight": (411.4, 413.3),
        "replica_sync_clock": (341.6, 341.8),
        "replica_offset": (69.7, 71.5),
    },
    "FF": {
        "rx_count_flight": [(189.2, 196.8), (160.5, 164.0), (162.2, 165.3), (188.8, 196.5)],
        "rx_count_sync_clock": [(204.9, 205.2), (203.9, 204.3), (201.8, 202.9), (195.9, 204.3)],
        "rx_count_offset": [(-15.8, -8.4), (-43.4, -40.4), (-40.8, -36.9), (-14.5, 0.5)],
        "rx_sampling": [(79.6, 83.1), (80.0, 83.5), (79.8, 83.3), (79.8, 83.3)],
        "tx_launch": [(243.5, 292.3), (239.4, 373.6), (240.6, 380.5), (243.9, 293.3)],
        "replica_flight": (223.2, 223.6),
        "replica_sync_clock": (196.7, 196.9),
        "replica_offset": (26.3, 26.9),
    },
}
LATENCY = [(96.924, 98.361), (96.902, 98.321), (96.930, 99.900), (96.936, 98.262)]
MISMATCH = 1.360


def timing_table(corner):
    lines = ["corner\tterm\tname\tlow_ps\thigh_ps"]
    for term, figures in TIMING[corner].items():
        if isinstance(figures, list):
            lines += [f"{corner}\t{term}\tu_lane{lane}\t{low:.1f}\t{high:.1f}" for lane, (low, high) in enumerate(figures)]
        else:
            lines.append(f"{corner}\t{term}\ttop\t{figures[0]:.1f}\t{figures[1]:.1f}")
    return "\n".join(lines) + "\n"


def bench_log():
    lanes = ", ".join(f"{low:.3f} {high:.3f}" for low, high in LATENCY)
    return (f"FIGURE latency_ns {max(high for _, high in LATENCY):.3f}\n"
            f"FIGURE lane_mismatch_ns {MISMATCH:.3f}\n"
            f"latency by lane, lowest to highest (ns): {lanes}\n"
            "BENCH PASS\n")


def main():
    parser = argparse.ArgumentParser(description="Writes timing tables and a bench log with one lane at 99.9 ns.")
    parser.add_argument("--out", required=True, help="folder to write, in the build folder")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    (out / "bench").mkdir(parents=True, exist_ok=True)
    for corner in TIMING:
        (out / f"{corner}.tsv").write_text(timing_table(corner))
    (out / "bench" / "run.test=alignment.log").write_text(bench_log())
    return 0


if __name__ == "__main__":
    sys.exit(main())
