"""Hold every wire but the changed nets' while the router routes those.

'special' writes a scratch DEF in which every routed net that the change did not touch is a special net
with its wiring as special wires of the same shapes, so that the router takes it as an obstacle and can't
move it. 'splice' copies the changed nets' wiring from the routed scratch DEF into the patched DEF.
"""

import argparse
import re
import sys

LAYER_WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}


def split_section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section")
    return match


def statements(body):
    """Statements of a section in order, each with its name."""
    items = []
    for statement in re.split(r"(?<=;)\s*\n", body):
        if statement.strip().startswith("-"):
            items.append((statement.split()[1], statement.rstrip()))
    return items


def special_wiring(wiring, widths):
    """Regular wiring as special wiring of the same shapes, and the patches as rectangles."""
    elements = []
    rectangles = []
    for segment in re.split(r"\bNEW\b", wiring):
        tokens = re.findall(r"\([^)]*\)|\S+", segment)
        if not tokens:
            continue
        layer = tokens[0]
        width = widths[layer]
        points = []
        via = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if token == "RECT":
                x, y = points[-1][:2]
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
                rectangles.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                index += 2
                continue
            if token.startswith("("):
                values = token.strip("()").split()
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
            else:
                via = token
            index += 1
        if len(points) >= 2:
            path = " ".join(f"( {x} {y} {extension} )" for x, y, extension in points)
            elements.append(f"{layer} {width} {path}")
        if via is not None:
            x, y, _ = points[-1]
            elements.append(f"{layer} 0 ( {x} {y} ) {via}")
    return elements, rectangles


def make_special(arguments):
    text = open(arguments.patched).read()
    touched = set(open(arguments.touched).read().split())
    nets = split_section(text, "NETS")
    specials = split_section(text, "SPECIALNETS")
    kept, held = [], []
    for name, statement in statements(nets.group(2)):
        head, routed, wiring = statement.partition("+ ROUTED")
        if name in touched or not routed:
            kept.append(statement)
            continue
        elements, rectangles = special_wiring(wiring.rstrip().rstrip(";"), LAYER_WIDTH)
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        wiring_text = "\n      NEW ".join(elements)
        held.append(f"{head}\n      + ROUTED {wiring_text}"
                    + "".join(f"\n      {rectangle}" for rectangle in rectangles) + " ;")
    special_body = specials.group(2) + "".join(statement + "\n" for statement in held)
    replacements = sorted([
        (nets, f"NETS {len(kept)} ;\n" + "".join(s + "\n" for s in kept) + "END NETS\n"),
        (specials, f"SPECIALNETS {int(specials.group(1)) + len(held)} ;\n" + special_body + "END SPECIALNETS\n"),
    ], key=lambda item: item[0].start())
    out, position = "", 0
    for match, replacement in replacements:
        out += text[position:match.start()] + replacement
        position = match.end()
    out += text[position:]
    open(arguments.out, "w").write(out)
    print(f"held {len(held)} nets as special, left {len(kept)} nets to the router")


def splice(arguments):
    text = open(arguments.patched).read()
    touched = set(open(arguments.touched).read().split())
    routed = {name: statement for name, statement in statements(split_section(open(arguments.routed).read(),
                                                                              "NETS").group(2))}
    nets = split_section(text, "NETS")
    out_statements = []
    spliced = 0
    for name, statement in statements(nets.group(2)):
        if name in touched:
            if name not in routed:
                sys.exit(f"net {name} is missing from {arguments.routed}")
            pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", routed[name].split("+")[0])
            if "+ ROUTED" not in routed[name] and len(pins) > 1:
                sys.exit(f"net {name} is not routed in {arguments.routed}")
            statement = routed[name]
            spliced += 1
        out_statements.append(statement)
    if spliced != len(touched):
        sys.exit(f"spliced {spliced} of {len(touched)} changed nets")
    out = (text[:nets.start()] + f"NETS {len(out_statements)} ;\n" + "".join(s + "\n" for s in out_statements)
           + "END NETS\n" + text[nets.end():])
    open(arguments.out, "w").write(out)
    print(f"spliced the wiring of {spliced} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["special", "splice"])
    parser.add_argument("--patched", required=True, help="DEF of the change with the changed nets unrouted")
    parser.add_argument("--touched", required=True, help="names of the changed nets")
    parser.add_argument("--routed", help="the scratch DEF after routing (splice)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.step == "special":
        make_special(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
