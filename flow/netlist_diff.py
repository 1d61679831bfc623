#!/usr/bin/env python3
"""Compare a changed synthesized netlist with the released netlist.

Usage: netlist_diff.py PLAN REPORT RELEASED.v CHANGED.v LIBERTY...

Both netlists are simulated on the same random values of their registers,
inputs and macro outputs (registers are paired by name), with scan_en low.
Every register's next state, clear and preset, every output, every macro
input and every clock gate's enable is compared. For each register whose
next state differs, the changed netlist gives its support and truth table,
and the released netlist the nets that carry each support signal, true or
inverted, for the metal ECO to wire a spare gate to. PLAN lists them; the
script fails when a register, output or macro pin differs in a way that it
can't describe (more than SUPPORT_LIMIT inputs, a changed clear or preset,
an output or macro pin, or a register that only one netlist has).
"""
import random
import re
import sys
from collections import defaultdict

WIDTH = 256
MASK = (1 << WIDTH) - 1
SUPPORT_LIMIT = 4
HELD_LOW = {"scan_en"}
SCAN_OUTPUTS = {"scan_out"}


# Liberty

def parse_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w]+)\"?\s*\)", chunk).group(1)
            cell = {"inputs": [], "outputs": {}, "ff": None, "gate": False, "buses": {}}
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", chunk)
            if ff:
                body = ff.group(3)
                attrs = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", body))
                cell["ff"] = {"state": ff.group(1), "inverse": ff.group(2),
                              "next": attrs["next_state"], "clear": attrs.get("clear"),
                              "preset": attrs.get("preset")}
            if re.search(r"clock_gating_integrated_cell|statetable|\blatch\s*\(", chunk):
                cell["gate"] = True
            for kind, pin, body in re.findall(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{(.*?)(?=\b(?:pin|bus)\s*\(|\Z)",
                                              chunk, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                if kind == "bus":
                    cell["buses"][pin] = direction.group(1)
                elif direction.group(1) == "input":
                    cell["inputs"].append(pin)
                elif direction.group(1) == "output":
                    cell["outputs"][pin] = function.group(1) if function else None
            cells[name] = cell
    return cells


def compile_function(text):
    """A Liberty function (!, *, +, ^, parentheses, 0, 1) as a Python lambda."""
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    python = python.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", python)
    python = re.sub(r"(?<![\w'])0(?![\w'])", "0", python)
    return eval(f"lambda v: ({python}) & MASK", {"MASK": MASK})


# Netlists

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs, assigns, instances = [], [], [], []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith(("module", "wire")):
                continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            declared = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)", statement)
            name = net_name(declared.group(5))
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                step = -1 if high >= low else 1
                bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                bits = [name]
            (inputs if head == "input" else outputs).extend(bits)
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"netlist_diff: unparsed statement in {path}: {statement[:120]}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                tokens = [net_name(t) for t in expression[1:-1].split(",")]
                width = len(tokens)
                for index, token in enumerate(tokens):
                    pins[f"{pin}[{width - 1 - index}]"] = token
            else:
                pins[pin] = net_name(expression)
        instances.append((cell, name, pins))
    return inputs, outputs, assigns, instances


def constant(net):
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return MASK
    return None


class Netlist:
    def __init__(self, path, cells):
        self.inputs, self.outputs, assigns, instances = parse_netlist(path)
        self.cells = cells
        self.registers = {}     # name -> (cell, pins)
        self.gates = {}         # clock gate name -> (cell, pins)
        self.macros = {}        # macro name -> (cell, pins)
        self.logic = []         # (cell, name, pins)
        self.driver = {}        # net -> (kind, name, pin)
        for cell, name, pins in instances:
            library = cells.get(cell)
            if library is None:
                raise SystemExit(f"netlist_diff: no Liberty cell {cell} for {name} in {path}")
            if library["ff"]:
                self.registers[name] = (cell, pins)
                kind = "register"
            elif library["gate"]:
                self.gates[name] = (cell, pins)
                kind = "gate"
            elif library["buses"]:
                self.macros[name] = (cell, pins)
                kind = "macro"
            else:
                self.logic.append((cell, name, pins))
                kind = "logic"
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in library["outputs"] or library["buses"].get(base) == "output":
                    self.driver[net] = (kind, name, pin)
        self.alias = {}
        self.assigns = assigns
        for left, right in assigns:
            self.driver[left] = ("assign", right, None)
        self.order = self.levelize(path)

    def levelize(self, path):
        """Logic cells in an order where every input is computed first."""
        waiting = {}
        users = defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.logic):
            needed = set()
            for pin in self.cells[cell]["inputs"]:
                net = pins.get(pin)
                if net is not None and self.driver.get(net, ("",))[0] == "logic":
                    needed.add(net)
            waiting[index] = len(needed)
            for net in needed:
                users[net].append(index)
        ready = [index for index, count in waiting.items() if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            cell, name, pins = self.logic[index]
            for pin in self.cells[cell]["outputs"]:
                net = pins.get(pin)
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        if len(order) != len(self.logic):
            raise SystemExit(f"netlist_diff: combinational loop in {path}")
        return order

    def simulate(self, sources):
        """Net values from sources: input bits, register states, free outputs."""
        values = {}
        for bit in self.inputs:
            values[bit] = 0 if bit.split("[")[0] in HELD_LOW else sources(("input", bit))
        for name, (cell, pins) in self.registers.items():
            library = self.cells[cell]
            state = sources(("register", self.alias.get(name, name)))
            ff = library["ff"]
            stored = state if not ff["state"].endswith("N") else ~state & MASK
            env = {ff["state"]: stored, ff["inverse"]: ~stored & MASK}
            for pin, function in library["outputs"].items():
                if pin in pins and function:
                    values[pins[pin]] = compile_cached(function)(env)
        for kind, table in (("gate", self.gates), ("macro", self.macros)):
            for name, (cell, pins) in table.items():
                for pin, net in pins.items():
                    if self.driver.get(net) == (kind, name, pin):
                        values[net] = sources((kind, f"{name}/{pin}"))
        pending = list(self.assigns)

        def value(net):
            if net in values:
                return values[net]
            fixed = constant(net)
            if fixed is not None:
                return fixed
            return None

        for index in self.order:
            cell, name, pins = self.logic[index]
            library = self.cells[cell]
            env = {}
            for pin in library["inputs"]:
                net = pins.get(pin)
                known = value(net) if net is not None else None
                if known is None:
                    known = resolve_assign(net, values, pending, sources)
                env[pin] = known
            for pin, function in library["outputs"].items():
                if pin in pins and function is not None:
                    values[pins[pin]] = compile_cached(function)(env)
        for left, right in pending:
            if left not in values:
                values[left] = value(right) if value(right) is not None else sources(("net", right))
        return values

    def pin_value(self, values, net, sources):
        known = constant(net)
        if known is not None:
            return known
        if net in values:
            return values[net]
        return sources(("net", net))


def resolve_assign(net, values, pending, sources):
    for left, right in pending:
        if left == net:
            if right in values:
                return values[right]
            fixed = constant(right)
            if fixed is not None:
                return fixed
    return sources(("net", net)) if net is not None else 0


_compiled = {}


def compile_cached(function):
    if function not in _compiled:
        _compiled[function] = compile_function(function)
    return _compiled[function]


# Comparison

def register_outputs(netlist, values, sources, name):
    """Next state, clear and preset of a register, as the logical Q."""
    cell, pins = netlist.registers[name]
    library = netlist.cells[cell]
    ff = library["ff"]
    env = {pin: netlist.pin_value(values, pins[pin], sources) if pin in pins else 0
           for pin in library["inputs"]}
    following = compile_cached(ff["next"])(env)
    if ff["state"].endswith("N"):
        following = ~following & MASK
    result = {"next": following}
    for key in ("clear", "preset"):
        result[key] = compile_cached(ff[key])(env) if ff[key] else 0
    return result


def observed(netlist, values, sources):
    points = {}
    for name in netlist.registers:
        for key, value in register_outputs(netlist, values, sources, name).items():
            points[("register", netlist.alias.get(name, name), key)] = value
    for bit in netlist.outputs:
        if bit.split("[")[0] in SCAN_OUTPUTS:
            continue
        points[("output", bit, "")] = netlist.pin_value(values, bit, sources)
    for kind, table in (("macro", netlist.macros), ("gate", netlist.gates)):
        for name, (cell, pins) in table.items():
            library = netlist.cells[cell]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if base in library["inputs"] or library["buses"].get(base) == "input":
                    if base.upper() in ("CLK", "GCLK") or base == "clk":
                        continue
                    points[(kind, name, pin)] = netlist.pin_value(values, net, sources)
    return points


def cone_support(netlist, net):
    """Sources that a net depends on structurally."""
    support = set()
    stack = [net]
    seen = set()
    producers = {}
    for cell, name, pins in netlist.logic:
        for pin in netlist.cells[cell]["outputs"]:
            if pin in pins:
                producers[pins[pin]] = (cell, pins)
    while stack:
        current = stack.pop()
        if current in seen or constant(current) is not None:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None:
            support.add(("input", current) if current in netlist.inputs else ("net", current))
        elif driver[0] == "register":
            support.add(("register", netlist.alias.get(driver[1], driver[1])))
        elif driver[0] in ("gate", "macro"):
            support.add((driver[0], f"{driver[1]}/{driver[2]}"))
        elif driver[0] == "assign":
            stack.append(driver[1])
        else:
            cell, pins = producers[current]
            for pin in netlist.cells[cell]["inputs"]:
                if pin in pins:
                    stack.append(pins[pin])
    return support


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    plan_path, report_path, released_path, changed_path = sys.argv[1:5]
    cells = parse_liberty(sys.argv[5:])
    released = Netlist(released_path, cells)
    changed = Netlist(changed_path, cells)
    report = open(report_path, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    say(f"released netlist {released_path}: {len(released.registers)} registers, "
        f"{len(released.logic)} logic cells, {len(released.gates)} clock gates, {len(released.macros)} macros")
    say(f"changed netlist {changed_path}: {len(changed.registers)} registers, "
        f"{len(changed.logic)} logic cells, {len(changed.gates)} clock gates, {len(changed.macros)} macros")

    failures = []
    only_released = sorted(set(released.registers) - set(changed.registers))
    only_changed = sorted(set(changed.registers) - set(released.registers))

    # Registers that synthesis left unnamed are paired in the order of their
    # numbers; a wrong pairing shows as a difference below
    unnamed = re.compile(r"_(\d+)_$")
    released_unnamed = sorted((n for n in only_released if unnamed.match(n)), key=lambda n: int(n[1:-1]))
    changed_unnamed = sorted((n for n in only_changed if unnamed.match(n)), key=lambda n: int(n[1:-1]))
    if released_unnamed and len(released_unnamed) == len(changed_unnamed):
        for old, new in zip(released_unnamed, changed_unnamed):
            changed.alias[new] = old
        say(f"unnamed registers paired in order: " +
            ", ".join(f"{new} as {old}" for old, new in zip(released_unnamed, changed_unnamed)))
        only_released = [n for n in only_released if n not in released_unnamed]
        only_changed = [n for n in only_changed if n not in changed_unnamed]
    for name in only_released:
        failures.append(f"register {name} is in the released netlist only")
    for name in only_changed:
        failures.append(f"register {name} is in the changed netlist only")

    generator = random.Random(12)
    fixed = {}

    def sources(key):
        if key not in fixed:
            fixed[key] = generator.getrandbits(WIDTH)
        return fixed[key]

    released_points = observed(released, released.simulate(sources), sources)
    changed_values = changed.simulate(sources)
    changed_points = observed(changed, changed_values, sources)
    compared = 0
    differing = []
    for key, value in changed_points.items():
        if key not in released_points:
            continue
        compared += 1
        if released_points[key] != value:
            differing.append(key)
    say(f"{compared} points compared on {WIDTH} random vectors with scan_en low, {len(differing)} differ "
        f"(scan outputs, which the RTL ties low, left out)")
    gates_unpaired = sorted({key[1] for key in changed_points if key[0] == "gate" and key not in released_points})
    if gates_unpaired:
        say(f"{len(gates_unpaired)} clock gate pins of the changed netlist have no namesake and were not compared")

    plan = open(plan_path, "w")
    plan.write(f"# Metal ECO plan from flow/netlist_diff.py: {changed_path} against {released_path}\n")
    for key in sorted(differing):
        kind, name, part = key
        if kind != "register" or part != "next":
            where = f"{kind} {name} {part}".strip()
            failures.append(f"{where}: differs, and a spare gate on a register's data input can't make it")
            continue
        name = {old: new for new, old in changed.alias.items()}.get(name, name)
        cell, pins = changed.registers[name]
        data_pins = [pin for pin in changed.cells[cell]["inputs"] if pin == "D"]
        if not data_pins:
            failures.append(f"register {name}: no D pin in {cell}")
            continue
        support = sorted(cone_support(changed, pins["D"]))
        if len(support) > SUPPORT_LIMIT or any(item[0] != "register" for item in support):
            failures.append(f"register {name}: new next state depends on {len(support)} signals "
                            f"({', '.join(item[1] for item in support)}), more than a spare gate of registers takes")
            continue
        # Truth table of the new next state over its support
        table = []
        for pattern in range(1 << len(support)):
            forced = dict(fixed)
            for bit, item in enumerate(support):
                forced[item] = MASK if pattern >> bit & 1 else 0
            values = changed.simulate(lambda key: forced[key] if key in forced else sources(key))
            result = register_outputs(changed, values, lambda key: forced.get(key, sources(key)), name)["next"]
            if result not in (0, MASK):
                failures.append(f"register {name}: next state not decided by its support")
                break
            table.append("1" if result == MASK else "0")
        else:
            say(f"register {name}: next state changed, support {' '.join(item[1] for item in support)}, "
                f"truth table {''.join(table)} (input patterns from 0 up, the first support signal the low bit)")
            plan.write(f"register {name} table {''.join(table)} support {' '.join(item[1] for item in support)}\n")
            plan.write(f"load {name} D\n")
    # Nets of the released netlist that carry each support register
    released_values = released.simulate(sources)
    wanted = set()
    plan.flush()
    for line in open(plan_path):
        if line.startswith("register "):
            wanted.update(line.split(" support ", 1)[1].split())
    for name in sorted(wanted):
        if name not in released.registers:
            failures.append(f"support register {name} is not in the released netlist")
            continue
        state = sources(("register", name))
        true_nets, inverted_nets = [], []
        frontier = [net for pin, net in released.registers[name][1].items()
                    if released.driver.get(net) == ("register", name, pin)]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if released_values.get(net) == state:
                true_nets.append(net)
            elif released_values.get(net) == ~state & MASK:
                inverted_nets.append(net)
            else:
                continue
            for cell, instance, pins in released.logic:
                library = cells[cell]
                if len(library["inputs"]) == 1 and pins.get(library["inputs"][0]) == net:
                    frontier.extend(pins[pin] for pin in library["outputs"] if pin in pins)
        say(f"support {name}: true on {' '.join(sorted(true_nets)) or 'no net'}, "
            f"inverted on {' '.join(sorted(inverted_nets)) or 'no net'}")
        plan.write(f"source {name} true {' '.join(sorted(true_nets))} inverted {' '.join(sorted(inverted_nets))}\n")
    for line in failures:
        say(f"FAIL {line}")
    plan.close()
    report.close()
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
