#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mutant_bench  # noqa: E402

ROOT = mutant_bench.ROOT
PROBE = ROOT / "tb" / "word_age_probe.sv"
UNIT_NS = 1 / 16
BLOCK_NS = 2.482 * 66 / 64
AGE_LINE = re.compile(r"^WORD AGE \S*u_lane(\d)\.u_delay_line\S* writes (\d+) min (-?\d+) max (-?\d+) "
                      r"start_min (-?\d+) start_max (-?\d+) margin (-?\d+)$", re.M)
RISE_LINE = re.compile(r"^REFERENCE RISE \S*u_lane(\d)\.u_frame_decoder\S* rises (\d+) in_frame (\d+)$", re.M)


def fail(message):
    sys.exit(f"word_ages: {message}")


def parameter(path, name):
    found = re.search(rf"\b{name}\s*=\s*20'd(\d+)", path.read_text())
    if not found:
        fail(f"no {name} in {path}")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Word ages at the delay line and reference rises in a frame.")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "word_ages"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=float, default=120.0, help="wall seconds before a run counts as hung")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()

    files, plusargs = mutant_bench.read_level("jam_lane")
    listed = {entry.lstrip("+").split("=", 1)[1] for entry in plusargs if entry.startswith("+test=")}
    extra = sorted(path.stem for path in (ROOT / "tests" / "cases").glob("*.hex") if path.stem not in listed)
    runs = list(plusargs) + [f"+test={name}" for name in extra]
    fallback = parameter(ROOT / "rtl" / "delay_line.sv", "FALLBACK_AGE")

    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)
    for file in files:
        shutil.copy(ROOT / file, work / file)
    binary = mutant_bench.build(work, files, [PROBE])
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: mutant_bench.run(binary, work, entry, arguments.limit), runs))

    # A measurement, not a check: it fails only when it cannot measure.
    problems = []
    ages, starts, margins, rises = [], [], [], []
    print(f"{'run':22s} {'bench':6s} {'writes':>7s} {'min age':>8s} {'max age':>8s} {'start min':>9s} "
          f"{'start max':>9s} {'margin':>8s} {'rises':>6s} {'in frame':>9s}")

    def shown(value):
        return f"{value * UNIT_NS:6.2f}ns" if value is not None else f"{'-':>8s}"

    for name, verdict, _, _, first in results:
        text = (work / f"{name}.log").read_text()
        age_rows = AGE_LINE.findall(text)
        rise_rows = RISE_LINE.findall(text)
        if verdict != "pass":
            problems.append(f"FAIL word_ages {name}: bench {verdict} {first}".rstrip())
        for kind, rows in (("WORD AGE", age_rows), ("REFERENCE RISE", rise_rows)):
            if sorted(row[0] for row in rows) != ["0", "1", "2", "3"]:
                problems.append(f"FAIL word_ages {name}: {kind} lines for lanes "
                                f"{','.join(row[0] for row in rows) or 'none'}, not 0 to 3")
        counted = [[int(field) for field in row[1:]] for row in age_rows if int(row[1]) > 0]
        low = min((row[1] for row in counted), default=None)
        high = max((row[2] for row in counted), default=None)
        timed_starts = [row for row in counted if row[4] >= 0]
        start_low = min((row[3] for row in timed_starts), default=None)
        start_high = max((row[4] for row in timed_starts), default=None)
        margin = min((row[5] for row in counted if row[5] < 1 << 30), default=None)
        total_rises = sum(int(row[1]) for row in rise_rows)
        in_frame = sum(int(row[2]) for row in rise_rows)
        ages += [row[1] for row in counted] + [row[2] for row in counted]
        starts += [row[3] for row in timed_starts] + [row[4] for row in timed_starts]
        margins += [margin] if margin is not None else []
        rises.append(in_frame)
        print(f"{name:22s} {verdict:6s} {sum(int(row[1]) for row in age_rows):7d} {shown(low)} {shown(high)} "
              f"{shown(start_low):>9s} {shown(start_high):>9s} {shown(margin)} {total_rises:6d} {in_frame:9d}")

    if ages:
        print(f"ages {min(ages) * UNIT_NS:.2f} to {max(ages) * UNIT_NS:.2f} ns over {len(runs)} runs "
              f"({len(plusargs)} of the sign-off's list, {len(extra)} more: {', '.join(extra) or 'none'}); "
              f"the delay line's fallback age is {fallback * UNIT_NS:.2f} ns and a block takes {BLOCK_NS:.3f} ns")
    if starts:
        print(f"starts {min(starts) * UNIT_NS:.2f} to {max(starts) * UNIT_NS:.2f} ns; smallest hold-back margin "
              f"{min(margins) * UNIT_NS:.2f} ns (a timed start's time plus the fallback age, less the write of "
              f"the entry before it)")
    print(f"reference rises with a frame open: {sum(rises)}")
    for line in problems:
        print(line)
    if problems:
        print(f"FAIL word_ages: {len(problems)} FAIL lines")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
