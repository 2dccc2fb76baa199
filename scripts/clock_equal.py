#!/usr/bin/env python3
import argparse
import sys


def read(path):
    arrivals = {}
    for line in open(path):
        clock, pin, late, early = line.rstrip("\n").split("\t")
        arrivals[(clock, pin)] = (float(late), float(early))
    if not arrivals:
        sys.exit(f"FAIL clock_equal: no arrivals in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Every register's clock arrival in a changed layout against its base.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    arguments = parser.parse_args()

    base, changed = read(arguments.base), read(arguments.changed)
    missing = sorted(set(base) ^ set(changed))
    worst, where = 0.0, "-"
    for key in set(base) & set(changed):
        difference = max(abs(changed[key][index] - base[key][index]) for index in (0, 1))
        if difference > worst:
            worst, where = difference, f"{key[1]} ({key[0]})"
    ok = not missing and worst <= arguments.tolerance
    print(f"{'PASS' if ok else 'FAIL'} clock arrivals {arguments.label}: {len(base)} register clock pins, "
          f"{len(missing)} in one layout only, largest difference {worst:.3f} ps at {where} "
          f"(at most {arguments.tolerance} ps)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
