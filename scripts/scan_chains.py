#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def fail(message):
    print(f"scan_chains: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def net_names(tokens):
    """Splits a port expression into bit names, with escapes removed."""
    names = []
    current = ""
    for token in tokens:
        if token in "{},":
            if current:
                names.append(current)
            current = ""
        elif token in "[]" or token.isdigit() and current.endswith("["):
            current += token
        else:
            current += token[1:] if token.startswith("\\") else token
    if current:
        names.append(current)
    return names


# PARSE
path = sys.argv[1]
text = open(path).read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"(^|\s)//[^\n]*", " ", text)

statements = []
statement = []
for token in TOKEN.findall(text):
    if token == ";":
        statements.append(statement)
        statement = []
    elif token == "endmodule":
        statement = []
    else:
        statement.append(token)

alias = {}


def root(name):
    while alias.get(name, name) != name:
        name = alias[name]
    return name


widths = {}
loads = {}
cells = {}
for statement in statements:
    if not statement:
        continue
    head = statement[0]
    if head in ("input", "output"):
        width = 1
        if statement[1] == "[":
            width = abs(int(statement[2]) - int(statement[4])) + 1
        widths[(head, statement[-1])] = width
    elif head == "assign":
        equal = statement.index("=")
        left, right = net_names(statement[1:equal]), net_names(statement[equal + 1:])
        if len(left) != 1 or len(right) != 1:
            fail(f"unexpected assignment in {path}: {' '.join(statement)}")
        alias[root(left[0])] = root(right[0])
    elif head not in KEYWORDS:
        cell, instance = head, net_names(statement[1:2])[0]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] != ".":
                position += 1
                continue
            pin = statement[position + 1]
            depth = 0
            start = position + 3
            end = start
            while depth > 0 or statement[end] != ")":
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            bits = net_names(statement[start:end])
            if len(bits) == 1:
                pins[pin] = bits[0]
            position = end + 1
        cells[instance] = (cell, pins)

for instance, (cell, pins) in cells.items():
    for pin, net in pins.items():
        loads.setdefault(root(net), []).append((instance, pin))

chains = widths.get(("input", "scan_in"), 0)
if chains == 0 or widths.get(("output", "scan_out")) != chains:
    fail(f"{path} has no scan_in and scan_out ports of equal width")


# TRACE
def next_stops(net):
    """The SI pins and scan_out ports that a net reaches through buffers and inverters."""
    stops = []
    pending = [(root(net), 0, 0)]
    seen = set()
    while pending:
        net, buffers, inverters = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for index in range(chains):
            if root(f"scan_out[{index}]") == net:
                stops.append(("port", index, buffers, inverters))
        for instance, pin in loads.get(net, []):
            cell, pins = cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", instance, buffers, inverters))
            elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((root(pins["Y"]), buffers + 1, inverters))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                pending.append((root(pins["Y"]), buffers, inverters + 1))
    return stops


owner = {}
results = []
for chain in range(chains):
    net = f"scan_in[{chain}]"
    flops = []
    buffers = 0
    inverters = 0
    while True:
        stops = next_stops(net)
        after = f"after flop {flops[-1]} (position {len(flops)})" if flops else f"from scan_in[{chain}]"
        if not stops:
            fail(f"chain {chain} cannot be traced {after}: "
                 f"neither an SI pin nor scan_out[{chain}] follows through buffers and inverters")
        if len(stops) > 1:
            names = ", ".join(str(stop[1]) for stop in stops[:4])
            fail(f"chain {chain} forks {after} into {len(stops)} scan inputs ({names})")
        kind, target, path_buffers, path_inverters = stops[0]
        buffers += path_buffers
        inverters += path_inverters
        if kind == "port":
            if target != chain:
                fail(f"chain {chain} ends on scan_out[{target}] {after}")
            break
        if target in owner:
            fail(f"chain {chain} reaches flop {target} {after}, which is already on chain {owner[target]}")
        owner[target] = chain
        flops.append(target)
        net = cells[target][1].get("QN")
        if net is None:
            fail(f"chain {chain} stops at flop {target}, whose QN is not connected")
    if not flops:
        fail(f"chain {chain} holds no flop")
    results.append((chain, flops, buffers, inverters))

# COVERAGE
unchained = sorted(name for name, (cell, pins) in cells.items() if SCAN_FLOP.match(cell) and name not in owner)
if unchained:
    fail(f"{len(unchained)} scan flops are on no chain, for example {', '.join(unchained[:3])}")

# REPORT
# Every scan flop has only QN, so it inverts. The testbench takes one line of plusargs, and the table goes to stderr.
arguments = [f"+chains={chains}"]
for chain, flops, buffers, inverters in results:
    polarity = (len(flops) + inverters) % 2
    print(f"scan chain {chain}: {len(flops)} flops, buffers {buffers}, inverters {inverters}, "
          f"{'inverting' if polarity else 'non-inverting'}, {flops[0]} to {flops[-1]}", file=sys.stderr)
    arguments += [f"+length{chain}={len(flops)}", f"+invert{chain}={polarity}"]
print(" ".join(arguments))
