"""List what a metal-only change moved: cells, the connections of nets and the wiring of nets.

Prints one line a changed item and a summary, and writes the names of nets whose wiring changed although
their connections did not (moved) to --moved. Exits 1 if a cell was added, removed, moved or resized other
than those that --cells allows, or if a net that --held names moved.
"""

import argparse
import fnmatch
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def statements(section):
    """Each statement of a section, by its name."""
    items = {}
    for statement in re.split(r";\s*\n", section):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        items[name] = statement
    return items


def net_parts(statement):
    """The connections and the wiring of a net statement."""
    head, _, wiring = statement.partition("+ ROUTED")
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    use = re.search(r"\+ USE (\w+)", statement)
    wiring = re.sub(r"\+ USE \w+", "", wiring)
    return connections, " ".join(wiring.split()), use.group(1) if use else "SIGNAL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--cells", nargs="*", default=[], help="patterns of cells whose connections may change")
    parser.add_argument("--held", nargs="*", default=[], help="patterns of nets that must not move")
    parser.add_argument("--moved", help="file for the names of moved nets")
    parser.add_argument("--layers", help="file for the layers and vias that the changed nets' wiring uses")
    arguments = parser.parse_args()

    base = sections(arguments.base)
    changed = sections(arguments.changed)
    faults = 0

    # CELLS
    before = statements(base["COMPONENTS"])
    after = statements(changed["COMPONENTS"])
    for name in sorted(set(before) | set(after)):
        if name not in after:
            print(f"cell removed: {name}")
            faults += 1
        elif name not in before:
            print(f"cell added: {name}")
            faults += 1
        elif " ".join(before[name].split()) != " ".join(after[name].split()):
            print(f"cell changed: {name}: {' '.join(before[name].split())} -> {' '.join(after[name].split())}")
            faults += 1

    # NETS
    nets_before = statements(base["NETS"])
    nets_after = statements(changed["NETS"])
    rewired, rerouted, moved = [], [], []
    for name in sorted(set(nets_before) | set(nets_after)):
        if name not in nets_before or name not in nets_after:
            rewired.append(name)
            continue
        connections_before, wiring_before, use = net_parts(nets_before[name])
        connections_after, wiring_after, _ = net_parts(nets_after[name])
        if connections_before != connections_after:
            rewired.append(name)
            for instance, _ in set(connections_before) ^ set(connections_after):
                if instance != "PIN" and not any(fnmatch.fnmatchcase(instance, pattern) for pattern in arguments.cells):
                    print(f"net {name}: connection of cell {instance} changed, which --cells does not allow")
                    faults += 1
        elif wiring_before != wiring_after:
            moved.append(name)
            held = any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.held) or use == "CLOCK"
            print(f"net moved{' (held)' if held else ''}: {name} ({use.lower()})")
            if held:
                faults += 1
    for name in rewired:
        print(f"net rewired: {name}")

    special_before = statements(base["SPECIALNETS"])
    special_after = statements(changed["SPECIALNETS"])
    special_moved = [name for name in set(special_before) | set(special_after)
                     if " ".join(special_before.get(name, "").split()) != " ".join(special_after.get(name, "").split())]
    for name in sorted(special_moved):
        print(f"special net changed: {name}")
        faults += 1

    print(f"summary: {len(rewired)} nets rewired and rerouted, {len(moved)} nets moved, "
          f"{len(special_moved)} special nets changed, {faults} faults")
    if arguments.moved:
        with open(arguments.moved, "w") as out:
            out.writelines(name + "\n" for name in moved)

    # MASKS
    # A changed net's wiring before and after names each routing layer and via that it uses, and those are
    # the masks that the change touches.
    if arguments.layers:
        vias = {}
        for path in (arguments.base, arguments.changed):
            section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", open(path).read(), re.S | re.M)
            for statement in statements(section.group(1) if section else "").values():
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
                vias[statement.split()[1]] = {layers.group(2)} if layers else set(re.findall(r"RECT (V\d)", statement))
        used = set()
        for name in rewired + moved:
            for nets in (nets_before, nets_after):
                if name not in nets:
                    continue
                wiring = net_parts(nets[name])[1]
                used.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", "ROUTED " + wiring))
                for token in wiring.split():
                    if token in vias:
                        used |= vias[token]
                    elif re.match(r"^VIA(\d)\d", token):
                        used.add("V" + re.match(r"^VIA(\d)", token).group(1))
        with open(arguments.layers, "w") as out:
            out.writelines(name + "\n" for name in sorted(used))
        print(f"layers of the changed nets' wiring: {' '.join(sorted(used))}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
