import argparse
import fnmatch
import collections
import gzip
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
TIES = {"TIEHI": 1, "TIELO": 0}

# Product terms of the AND-OR cells that can hold a register's mux.
AND_OR_TERMS = {
    "AO21": [("A1", "A2"), ("B",)],
    "AO22": [("A1", "A2"), ("B1", "B2")],
    "AO32": [("A1", "A2", "A3"), ("B1", "B2")],
    "AO33": [("A1", "A2", "A3"), ("B1", "B2", "B3")],
}


# Random patterns, simulated in rounds to bound the memory. A clear decoded from 14 register bits is
# asserted in about 16 of them.
PATTERNS = 1 << 14
ROUNDS = 16


def read_functions(paths):
    """Output functions of every cell in the Liberty files, as Python expressions on integers."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = pin = None
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M))
        body = re.search(r"\);\s*(.*)endmodule", text, re.S).group(1)
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((\s*\..*?)\)\s*;", body, re.S | re.M):
            master, name, pins = match.groups()
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                if net:
                    connections[pin] = net.lstrip("\\")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def value(self, net, functions, source):
        """The net's value on every pattern, as bits of one integer, with registers and ports taken from source."""
        mask = (1 << PATTERNS) - 1
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            driver = self.driver.get(current)
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = mask
                continue
            if driver is None:
                self.values[current] = source(current)
                continue
            name, pin = driver
            master, connections = self.cells[name]
            if re.match(r"^(DFF|SDF)", master):
                state = source(register_name(name))
                self.values[current] = (~state & mask) if pin == "QN" else state
                continue
            if master.startswith("TIE"):
                self.values[current] = mask if master.startswith("TIEHI") else 0
                continue
            if SEQUENTIAL.match(master):
                self.values[current] = source(register_name(name) + "/" + pin)
                continue
            inputs = {p: n for p, n in connections.items() if p not in OUTPUT_PINS}
            if not expanded:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs.values() if n not in self.values)
                continue
            function = functions.get(master, {}).get(pin)
            if function is None:
                raise ValueError(f"no Liberty function for {master}/{pin}")
            result = eval(function, {}, {p: self.values[n] for p, n in inputs.items()})
            self.values[current] = result & mask
        return self.values[net]

    def kind(self, name):
        return self.cells[name][0].split("_ASAP7")[0]

    def registers(self):
        found = {}
        for name, (master, _) in self.cells.items():
            if re.match(r"^(DFF|SDF)", master):
                found[register_name(name)] = name
        return found

    def through(self, net):
        """The net behind buffers, and the number of inversions on the way."""
        inversions = 0
        for _ in range(16):
            source = self.driver.get(net)
            if source is None:
                break
            name, _ = source
            kind = self.kind(name)
            connections = self.cells[name][1]
            if PASS_CELLS.match(kind):
                net = connections["A"]
            elif INVERTERS.match(kind):
                net = connections["A"]
                inversions += 1
            else:
                break
        return net, inversions % 2

    def lane_inputs(self, net):
        """The level's input ports that reach the net through logic, stopping at registers and ties."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.inputs:
                found.add(current)
                continue
            driver = self.driver.get(current)
            if driver is None:
                continue
            master, connections = self.cells[driver[0]]
            if SEQUENTIAL.match(master) or master.startswith("TIE"):
                continue
            stack.extend(n for p, n in connections.items() if p not in OUTPUT_PINS)
        return found

    def registered_term(self, net):
        """The one product term of the net's AND-OR driver that no input port reaches, as its nets."""
        driver = self.driver.get(net)
        if driver is None:
            raise ValueError(f"{net} has no driving cell")
        name, _ = driver
        terms = AND_OR_TERMS.get(re.sub(r"x.*$", "", self.kind(name)))
        if terms is None:
            raise ValueError(f"{net} comes from {self.kind(name)} {name}, not an AND-OR cell")
        pins = self.cells[name][1]
        kept = [term for term in terms if not any(self.lane_inputs(pins[pin]) for pin in term)]
        if len(kept) != 1:
            raise ValueError(f"{net}: {len(kept)} of the product terms of {name} are free of input ports")
        return [pins[pin] for pin in kept[0]]

    def unbuffered(self, net):
        """The net ahead of any buffers that drive it."""
        for _ in range(16):
            source = self.driver.get(net)
            if source is None or not PASS_CELLS.match(self.kind(source[0])):
                break
            net = self.cells[source[0]][1]["A"]
        return net

    def complementary(self, first, second):
        root_first, odd_first = self.through(first)
        root_second, odd_second = self.through(second)
        return root_first == root_second and odd_first != odd_second


def register_name(name):
    return re.sub(r"\$.*$", "", name.lstrip("\\")).replace("\\", "")


def expand(pattern):
    """stage_count[0:15] stands for stage_count[0] to stage_count[15]."""
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
    if not match:
        return [pattern]
    prefix, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{prefix}[{index}]" for index in range(first, last + 1)]


def hold_mux(netlist, register):
    """The enable and enable-complement pins of the register's hold mux."""
    master, connections = netlist.cells[register]
    d_net = connections["D"]
    q_net = connections.get("QN") or connections.get("Q")
    driver = netlist.driver.get(d_net)
    if driver is None:
        raise ValueError(f"{register}: D is not driven by a cell")
    mux, _ = driver
    kind = netlist.kind(mux)
    terms = AND_OR_TERMS.get(re.sub(r"x.*$", "", kind))
    if terms is None:
        raise ValueError(f"{register}: D comes from {kind}, not a hold mux this script knows")
    pins = netlist.cells[mux][1]
    own = register_name(register)

    def is_own_state(net):
        root, odd = netlist.through(net)
        source = netlist.driver.get(root)
        return source is not None and register_name(source[0]) == own and odd == (source[1] == "QN")

    hold = [term for term in terms if any(is_own_state(pins[pin]) for pin in term)]
    if len(hold) != 1:
        raise ValueError(f"{register}: no single hold term in {kind} {mux}")
    hold_term = hold[0]
    load_term = [term for term in terms if term is not hold_term][0]
    hold_select = [pin for pin in hold_term if not is_own_state(pins[pin])]
    if len(hold_select) != 1:
        raise ValueError(f"{register}: hold term of {mux} has {len(hold_select)} select pins")
    enable_complement = pins[hold_select[0]]
    load_select = [pin for pin in load_term if netlist.complementary(pins[pin], enable_complement)]
    if not load_select:
        raise ValueError(f"{register}: load term of {mux} has no enable")
    return mux, load_select, hold_select[0], enable_complement, pins[load_select[0]]


# Registers keep their names through synthesis and layout, so the two netlists are compared register by
# register, each next state simulated on random values with the cells' functions from Liberty. A changed
# register must be in the clear table, and gets a synchronous clear: both select terms of its hold mux are
# ANDed with the clear's complement. Sign-off's equivalence check, not this simulation, proves the result.
def main():
    parser = argparse.ArgumentParser(description="Metal-only functional patch from a base and a new netlist.")
    parser.add_argument("--base", required=True, help="netlist written from the routed base")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--clears", required=True,
                        help="table of registers, the base pin whose net clears them, and how the clear is taken")
    parser.add_argument("--out", required=True, help="patch table for the layout stage")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with every cell's function")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the base's spare cells")
    arguments = parser.parse_args()

    base = Netlist(arguments.base)
    new = Netlist(arguments.new)
    # Spare flops stand only in the base, clocked by their tie, and take no part in the function.
    base_registers = {name: value for name, value in base.registers().items()
                      if not fnmatch.fnmatchcase(name, arguments.spares)}
    new_registers = new.registers()
    failures = 0

    # REGISTERS ADDED, REMOVED OR CHANGED
    only_base = sorted(set(base_registers) - set(new_registers))
    only_new = sorted(set(new_registers) - set(base_registers))
    for name in only_base:
        print(f"FAIL register {name} is gone from the new netlist")
    for name in only_new:
        print(f"FAIL register {name} is new, which a metal-only patch can't give")
    failures += len(only_base) + len(only_new)

    # CLEAR NETS
    # A clear is the pin's net, or with "registered" the product term of its AND-OR driver that no input
    # port reaches. Every clear must lie outside the fan-out of the level's inputs, so that no port's arc
    # moves.
    clears = {}
    for line in open(arguments.clears):
        if line.startswith("#") or not line.strip() or line.startswith("registers\t"):
            continue
        pattern, pin, take = line.split()
        instance, pin_name = pin.rsplit("/", 1)
        if instance not in base.cells or pin_name not in base.cells[instance][1]:
            print(f"FAIL clear pin {pin}: no such pin in the base")
            failures += 1
            continue
        net = base.cells[instance][1][pin_name]
        try:
            terms = tuple(base.unbuffered(term) for term in base.registered_term(net)) if take == "registered" \
                else (net,)
        except ValueError as error:
            print(f"FAIL clear pin {pin}: {error}")
            failures += 1
            continue
        ports = sorted(set().union(*(base.lane_inputs(term) for term in terms)))
        if ports:
            print(f"FAIL clear pin {pin}: {' & '.join(terms)} lies in the fan-out of input {', '.join(ports)}")
            failures += 1
            continue
        for register in expand(pattern):
            clears[register] = terms

    # NEXT STATES
    functions = read_functions(arguments.liberty)
    common = sorted(set(base_registers) & set(new_registers))
    mask = (1 << PATTERNS) - 1
    changed = collections.Counter()
    asserted = collections.Counter()
    unexplained = collections.Counter()
    for round in range(ROUNDS):
        seeds = {}

        def source(name):
            if name not in seeds:
                seeds[name] = random.Random(f"{name}/{round}").getrandbits(PATTERNS)
            return seeds[name]

        base.values.clear()
        new.values.clear()
        for name in common:
            before = base.value(base.cells[base_registers[name]][1]["D"], functions, source)
            after = new.value(new.cells[new_registers[name]][1]["D"], functions, source)
            if before != after:
                changed[name] += bin(before ^ after).count("1")
            if name in clears:
                clear = mask
                for term in clears[name]:
                    clear &= base.value(term, functions, source)
                asserted[name] += bin(clear).count("1")
                unexplained[name] += bin(after ^ (before & ~clear & mask)).count("1")
    print(f"registers compared: {len(common)} on {ROUNDS * PATTERNS} random patterns, "
          f"next state changed: {len(changed)}")

    for name in sorted(set(changed) - set(clears)):
        print(f"FAIL register {name} changed but has no clear in the table")
        failures += 1
    for name in sorted(set(clears) - set(changed)):
        print(f"FAIL register {name} has a clear in the table but did not change")
        failures += 1
    for name in sorted(set(clears) & set(changed)):
        if unexplained[name]:
            print(f"FAIL register {name}: new next state is not the base's cleared by {' & '.join(clears[name])} "
                  f"in {unexplained[name]} patterns")
            failures += 1
        else:
            print(f"  {name}: the base's next state cleared by {' & '.join(clears[name])} "
                  f"(asserted in {asserted[name]} patterns, changed in {changed[name]})")

    # GATES
    groups = collections.OrderedDict()
    for name in sorted(clears, key=lambda item: [int(part) if part.isdigit() else part
                                                 for part in re.split(r"(\d+)", item)]):
        if name not in changed:
            continue
        register = base_registers[name]
        try:
            mux, load_pins, hold_pin, enable_complement, enable = hold_mux(base, register)
        except ValueError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        key = (base.through(enable_complement)[0], clears[name])
        group = groups.setdefault(key, {"enable": enable, "enable_complement": enable_complement,
                                        "clear": clears[name], "load": [], "hold": [], "registers": []})
        group["load"] += [f"{mux}/{pin}" for pin in load_pins]
        group["hold"].append(f"{mux}/{hold_pin}")
        group["registers"].append(name)

    # A clear of several terms is decoded first, two terms at a time: a NAND2 and an inverter each.
    rows = []
    decoded = {}

    def decode(terms):
        if len(terms) == 1:
            return terms[0]
        if terms not in decoded:
            first = decode(terms[:-1])
            index = len(decoded)
            rows.append((f"eco_clear_{index}_n", "NAND2", f"{first} {terms[-1]}", ""))
            rows.append((f"eco_clear_{index}", "INV", f"eco_clear_{index}_n", ""))
            decoded[terms] = f"eco_clear_{index}"
        return decoded[terms]

    for index, group in enumerate(groups.values()):
        clear = decode(group["clear"])
        rows.append((f"eco_load_{index}", "NOR2", f"{group['enable_complement']} {clear}", " ".join(group["load"])))
        rows.append((f"eco_hold_{index}", "NOR2", f"{group['enable']} {clear}", " ".join(group["hold"])))
        first, last = group["registers"][0], group["registers"][-1]
        print(f"  group {index}: {first} to {last} ({len(group['registers'])}), clear {' & '.join(group['clear'])}, "
              f"enable {group['enable']} and {group['enable_complement']}, "
              f"{len(group['load'])} load and {len(group['hold'])} hold pins")
    with open(arguments.out, "w") as out:
        out.write("gate\tfunction\tinputs\tloads\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    kinds = collections.Counter(row[1] for row in rows)
    print("gates: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    if failures:
        print(f"FAIL functional patch: {failures} problems")
        sys.exit(1)
    print("PASS functional patch")


if __name__ == "__main__":
    main()
