#!/usr/bin/env python3
"""Find the nets of a flat gate-level netlist that carry given logic functions.

Every register output, macro output and input port gets random values, and the
combinational cells are evaluated from their Liberty functions, 4,096 patterns at
a time. A net matches a target when its values equal the target's on every
pattern. Targets are Python expressions over Q("register") and P("port"), with
~ & | ^ as operators. Exit status 1 when a target has no match or an expression
or a cell cannot be read.
"""
import argparse
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[start:index]
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment.split("pin (")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function and not sequential else None)
            functions[name] = pins
    return functions


def liberty_to_python(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    statements = body.split(";")
    instances = []
    assigns = []
    inputs = []
    outputs = []
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement or statement.startswith("wire") or statement == "endmodule":
            continue
        if statement.startswith("input") or statement.startswith("output"):
            kind, rest = statement.split(" ", 1)
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3).strip()
                names = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                names = [rest.strip()]
            (inputs if kind == "input" else outputs).extend(names)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise SystemExit(f"netlist_sim: cannot read statement: {statement[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+ ?)|[^()\s]*)\s*\)", pins):
            net = pin.group(2).strip()
            if net.startswith("{"):
                for index, member in enumerate(reversed(re.findall(r"\\\S+|[^,{}\s]+", net))):
                    connections[f"{pin.group(1)}[{index}]"] = member
            elif net:
                connections[pin.group(1)] = net
        instances.append((cell, name.lstrip("\\"), connections))
    return instances, assigns, inputs, outputs


def clean(net):
    return net.lstrip("\\").strip()


class Simulation:
    def __init__(self, netlist, liberty, seed):
        self.random = random.Random(seed)
        instances, assigns, inputs, self.outputs = read_netlist(netlist)
        self.functions = read_liberty(liberty)
        self.values = {}
        self.register_output = {}
        self.driver = {}
        self.loads = {}
        for port in inputs:
            self.values[port] = self.random.getrandbits(WIDTH)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK
        pending = []
        for cell, name, connections in instances:
            pins = self.functions.get(cell)
            if pins is None:
                if cell.startswith("fake") or cell.startswith("TAPCELL") or cell.startswith("FILLER") \
                        or cell.startswith("DECAP"):
                    pins = {}
                else:
                    raise SystemExit(f"netlist_sim: no Liberty cell {cell}")
            combinational = []
            for pin, net in connections.items():
                net = clean(net)
                direction, function = pins.get(pin, (None, None))
                if cell.startswith("fake"):
                    direction = "output" if "_out" in pin else "input"
                if direction == "output":
                    self.driver[net] = (name, pin, cell)
                    if function is None:
                        self.values[net] = self.random.getrandbits(WIDTH)
                        self.register_output[(name, pin)] = net
                    else:
                        combinational.append((net, liberty_to_python(function)))
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin, cell))
            if combinational:
                inputs_of = {pin: clean(net) for pin, net in connections.items()
                             if pins.get(pin, (None,))[0] == "input"}
                pending.append((name, inputs_of, combinational))
        for left, right in assigns:
            pending.append((f"assign {left}", {"A": clean(right)}, [(clean(left), "v['A']")]))
            self.loads.setdefault(clean(right), []).append((f"assign {left}", "A", "assign"))
        self.evaluate(pending)

    def evaluate(self, pending):
        compiled = [(name, inputs, [(net, compile(expression, name, "eval")) for net, expression in outputs])
                    for name, inputs, outputs in pending]
        while compiled:
            waiting = []
            for name, inputs, outputs in compiled:
                if all(net in self.values for net in inputs.values()):
                    v = {pin: self.values[net] for pin, net in inputs.items()}
                    for net, code in outputs:
                        self.values[net] = eval(code) & MASK
                else:
                    waiting.append((name, inputs, outputs))
            if len(waiting) == len(compiled):
                missing = sorted({net for _, inputs, _ in waiting for net in inputs.values()
                                  if net not in self.values and net not in self.driver})
                raise SystemExit(f"netlist_sim: {len(waiting)} cells never evaluate, e.g. {waiting[0][0]}; "
                                 f"undriven inputs: {missing[:10]}")
            compiled = waiting

    def register(self, name):
        for pin in ("QN", "Q"):
            net = self.register_output.get((name, pin))
            if net is not None:
                return self.values[net] if pin == "Q" else ~self.values[net] & MASK
        raise KeyError(f"no register {name}")

    def port(self, name):
        if name not in self.values:
            raise KeyError(f"no input port {name}")
        return self.values[name]

    def target(self, expression):
        # Bitwise over all patterns at once, or, with "per pattern:" in front, once for each pattern with
        # Q and P giving 0 or 1, so that arithmetic and comparisons can be used.
        if not expression.startswith("per pattern:"):
            return eval(expression, {"Q": self.register, "P": self.port}) & MASK
        code = compile(expression[len("per pattern:"):].strip(), "target", "eval")
        value = 0
        for bit in range(WIDTH):
            environment = {"Q": lambda name: self.register(name) >> bit & 1,
                           "P": lambda name: self.port(name) >> bit & 1}
            if eval(code, environment):
                value |= 1 << bit
        return value

    def matches(self, expression):
        target = self.target(expression)
        found = []
        for net, value in self.values.items():
            if net.startswith("1'b"):
                continue
            if value == target:
                found.append((net, False))
            elif value == ~target & MASK:
                found.append((net, True))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--target", nargs=2, action="append", metavar=("NAME", "EXPRESSION"), default=[])
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    simulation = Simulation(arguments.netlist, arguments.liberty, arguments.seed)
    failed = False
    for name, expression in arguments.target:
        try:
            found = simulation.matches(expression)
        except KeyError as error:
            print(f"target {name}: {error}")
            failed = True
            continue
        if not found:
            print(f"target {name}: no net")
            failed = True
        for net, inverted in found:
            driver = simulation.driver.get(net, ("port", "", ""))
            print(f"target {name}: net {net} {'inverted' if inverted else 'true'} "
                  f"driver {driver[0]}/{driver[1]} {driver[2]} loads {len(simulation.loads.get(net, []))}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
