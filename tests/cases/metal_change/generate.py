"""Write a copy of a routed DEF with one clock net's wiring moved by a track and one cell moved by a site."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

clock = re.search(r"^    - (\S+) [^;]*?\+ USE CLOCK[^;]*?\+ ROUTED (\S+) \( (\d+) (\d+) \)", text, re.M | re.S)
if clock is None:
    sys.exit(f"{source} has no routed clock net")
start, end = clock.span(4)
text = text[:start] + str(int(clock.group(4)) + 36) + text[end:]

cell = re.search(r"^    - (\S+) \S+ \+ PLACED \( (\d+) (\d+) \)", text, re.M)
if cell is None:
    sys.exit(f"{source} has no placed cell")
start, end = cell.span(2)
text = text[:start] + str(int(cell.group(2)) + 54) + text[end:]

open(target, "w").write(text)
print(f"moved clock net {clock.group(1)} and cell {cell.group(1)}")
