"""Write a copy of a Liberty view without its first timing group, for the arc comparison's failing case."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = re.search(r"^\s*timing\s*\(\s*\)\s*\{", text, re.M)
if start is None:
    sys.exit(f"{source} has no timing group")
depth, position = 0, start.end() - 1
while True:
    depth += {"{": 1, "}": -1}.get(text[position], 0)
    position += 1
    if depth == 0:
        break
open(target, "w").write(text[:start.start()] + text[position:])
print(f"dropped the timing group at offset {start.start()}")
