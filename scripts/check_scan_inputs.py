#!/usr/bin/env python3
"""Proof for the func-mode exception on the scan inputs.

The func mode of the sign-off constraints holds scan_en low by case analysis
and sets no setup check from the scan inputs (set_false_path -setup -from
scan_in). That is true only if no scan input reaches a register's next state
while scan_en is low. This script shows it on a gate-level netlist:

  1. From every scan input port, through buffers and inverters only, every
     load is the SI pin of a scan flip-flop. Any other load (a D pin, a
     logic gate, a latch, an output port) fails.
  2. The SE pin of each of those flip-flops is driven from the scan_en port
     through buffers and an even number of inverters only, so that it is low
     whenever scan_en is.
  3. The Liberty next_state of each of those flip-flop masters, with SE = 0,
     is the same for SI = 0 and SI = 1 under every value of its other pins.

Cell functions come from the kit's Liberty. Anything the parser does not
understand (a statement in the netlist, a cell without a Liberty view, a
function it cannot evaluate) fails the check; it is never skipped.

Prints SCAN INPUTS PASS or SCAN INPUTS FAIL and exits 0 or 1 (2 when the
inputs cannot be read).
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys


class CheckError(Exception):
    """An input that the check cannot read: the check fails."""


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths):
    """{cell: {"pins": {pin: (direction, function)}, "next_state": str|None}}"""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "next_state": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                # Only the pin's own attributes, not its timing groups
                own = re.sub(r"\{[^{}]*\}", "", strip_nested(pin_body))
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                cell["pins"][pin.group(1)] = (
                    direction.group(1) if direction else None,
                    function.group(1) if function else None)
            ff = re.search(r"\bff\s*\([^)]*\)\s*\{", body)
            if ff:
                ff_body = group_body(body, ff.end() - 1)
                state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", ff_body)
                if not state:
                    raise CheckError(f"{path}: cell {name} has an ff group without next_state")
                cell["next_state"] = state.group(1)
            latch = re.search(r"\blatch\s*\([^)]*\)\s*\{", body)
            cell["latch"] = bool(latch)
            cells[name] = cell
    return cells


def group_body(text, brace):
    """Text between the brace at index brace and its partner."""
    depth = 0
    for index in range(brace, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise CheckError("unbalanced braces in a Liberty file")


def strip_nested(body):
    """The body with every nested group removed, repeatedly."""
    previous = None
    while previous != body:
        previous = body
        body = re.sub(r"\w+\s*\([^)]*\)\s*\{[^{}]*\}", "", body)
    return body


def evaluate(expression, values):
    """A Liberty Boolean expression (!, ', *, &, +, |, ^, parentheses, 0, 1)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|[01]|\S", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        value = parse_xor()
        while peek() in ("+", "|"):
            take()
            value = parse_xor() or value
        return value

    def parse_xor():
        value = parse_and()
        while peek() == "^":
            take()
            value = value != parse_and()
        return value

    def parse_and():
        value = parse_not()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                value = parse_not() and value
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                value = parse_not() and value  # juxtaposition is AND
            else:
                return value

    def parse_not():
        if peek() == "!":
            take()
            return not parse_not()
        value = parse_atom()
        while peek() == "'":
            take()
            value = not value
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise CheckError(f"cannot evaluate '{expression}'")
            return value
        if token in ("0", "1"):
            return token == "1"
        if token is not None and re.match(r"[A-Za-z_]\w*$", token):
            if token not in values:
                raise CheckError(f"'{expression}' names {token}, which has no value")
            return values[token]
        raise CheckError(f"cannot evaluate '{expression}'")

    value = parse_or()
    if peek() is not None:
        raise CheckError(f"cannot evaluate '{expression}'")
    return value


def variables(expression):
    return sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))


def classify(cell):
    """'buffer', 'inverter' or None for a combinational one-input cell."""
    inputs = [p for p, (d, _) in cell["pins"].items() if d == "input"]
    outputs = [(p, f) for p, (d, f) in cell["pins"].items() if d == "output"]
    if cell["next_state"] or cell["latch"] or len(inputs) != 1 or len(outputs) != 1:
        return None, None, None
    pin, function = outputs[0]
    if function is None:
        return None, None, None
    source = inputs[0]
    if evaluate(function, {source: False}) is False and evaluate(function, {source: True}) is True:
        return "buffer", source, pin
    if evaluate(function, {source: False}) is True and evaluate(function, {source: True}) is False:
        return "inverter", source, pin
    return None, None, None


def si_ignored(cell, si, se):
    """Whether next_state with se low is the same for both values of si."""
    state = cell["next_state"]
    names = variables(state)
    if si not in names or se not in names:
        raise CheckError(f"next_state '{state}' does not name {si} and {se}")
    others = [n for n in names if n not in (si, se)]
    for values in itertools.product([False, True], repeat=len(others)):
        assignment = dict(zip(others, values))
        assignment[se] = False
        low = evaluate(state, dict(assignment, **{si: False}))
        high = evaluate(state, dict(assignment, **{si: True}))
        if low != high:
            return False, assignment
    return True, None


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def normalise(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path, module_name=None):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = list(re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(.*?)\bendmodule\b", text, flags=re.S))
    if not modules:
        raise CheckError(f"{path}: no module")
    if module_name:
        modules = [m for m in modules if normalise(m.group(1)) == module_name]
        if not modules:
            raise CheckError(f"{path}: no module {module_name}")
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules; a flat netlist with one is needed (or give --top)")
    body = modules[0].group(2)
    # The port list ends at the first ');'
    head = body.index(";") + 1
    statements = split_statements(body[head:])
    ports = {"input": set(), "output": set()}
    instances = []
    aliases = []
    for statement in statements:
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            for name, width in declared(statement):
                if keyword == "inout":
                    raise CheckError(f"inout port {name} is not handled")
                for bit in width:
                    ports[keyword].add(bit)
        elif keyword in ("wire", "tri", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                raise CheckError(f"unparsed statement: {statement[:80]}")
            aliases.append((net_of(match.group(1)), net_of(match.group(2))))
        else:
            match = re.match(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                raise CheckError(f"unparsed statement: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(" + IDENTIFIER + r")\s*\(\s*([^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    # A bus pin joined to a concatenation, most significant first
                    if not net.endswith("}"):
                        raise CheckError(f"unparsed connection in {name}: {net[:80]}")
                    items = [i for i in re.split(r",", net[1:-1])]
                    for index, item in enumerate(reversed(items)):
                        pins[f"{normalise(pin)}[{index}]"] = net_of(item)
                elif net:
                    pins[normalise(pin)] = net_of(net)
            rest = re.sub(r"\.(" + IDENTIFIER + r")\s*\(\s*([^()]*?)\s*\)", "", connections)
            if rest.replace(",", "").strip():
                raise CheckError(f"unparsed connection in {name}: {rest.strip()[:80]}")
            instances.append((normalise(master), normalise(name), pins))
    return ports, instances, aliases


def split_statements(text):
    statements = []
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
            continue
        if char == ";":
            statement = "".join(current).strip()
            if statement:
                statements.append(statement)
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        raise CheckError("netlist ends inside a statement")
    return statements


def declared(statement):
    """(name, [bits]) for each name of an input, output or wire declaration."""
    match = re.match(r"\w+\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
    if not match:
        raise CheckError(f"unparsed declaration: {statement[:80]}")
    names = [normalise(n) for n in re.findall(IDENTIFIER, match.group(4))]
    result = []
    for name in names:
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            step = 1 if high >= low else -1
            result.append((name, [f"{name}[{i}]" for i in range(low, high + step, step)]))
        else:
            result.append((name, [name]))
    return result


def net_of(expression):
    expression = expression.strip()
    if re.match(r"^\d+'[bB][01]$", expression):
        return "const:" + expression[-1]
    match = re.match(r"^(" + IDENTIFIER + r")\s*(\[\s*\d+\s*\])?$", expression)
    if not match:
        raise CheckError(f"unparsed net expression: {expression[:80]}")
    name = normalise(match.group(1))
    if match.group(2):
        name += "[" + match.group(2).strip("[] ") + "]"
    return name


# The proof

def check(args):
    liberty_files = []
    for pattern in args.liberty:
        found = sorted(glob.glob(os.path.expandvars(pattern)))
        if not found:
            raise CheckError(f"no Liberty file matches {pattern}")
        liberty_files += found
    cells = read_liberty(liberty_files)
    ports, instances, aliases = read_netlist(args.netlist, args.top)

    # Union of nets joined by assign statements
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)

    loads = {}
    drivers = {}
    for master, name, pins in instances:
        if master not in cells:
            # Judged only if a traced net reaches it: then it fails
            for pin, net in pins.items():
                loads.setdefault(find(net), []).append((master, name, pin))
                drivers.setdefault(find(net), []).append((master, name, pin))
            continue
        for pin, net in pins.items():
            if pin not in cells[master]["pins"]:
                raise CheckError(f"{name}: {master} has no pin {pin}")
            direction = cells[master]["pins"][pin][0]
            net = find(net)
            if direction == "input":
                loads.setdefault(net, []).append((master, name, pin))
            elif direction == "output":
                drivers.setdefault(net, []).append((master, name, pin))
            else:
                raise CheckError(f"{name}/{pin}: direction {direction} is not handled")
    outputs = {find(p): p for p in ports["output"]}
    kinds = {m: classify(cells[m]) if m in cells else ("unknown", None, None) for m in {m for m, _, _ in instances}}
    by_name = {name: (master, pins) for master, name, pins in instances}

    scan_inputs = sorted(p for p in ports["input"] if re.fullmatch(args.scan_in, p))
    if not scan_inputs:
        raise CheckError(f"no input port matches {args.scan_in}")
    if args.scan_en not in ports["input"]:
        raise CheckError(f"no input port {args.scan_en}")
    enable = find(args.scan_en)

    failures = []
    flops = {}
    for port in scan_inputs:
        reached = 0
        cells_passed = 0
        seen = set()
        pending = [find(port)]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                failures.append(f"{port} reaches output port {outputs[net]}")
            for master, name, pin in loads.get(net, []):
                kind, source, out = kinds[master]
                if kind == "unknown":
                    failures.append(f"{port} reaches {name}/{pin} ({master}), which has no Liberty view")
                elif kind in ("buffer", "inverter"):
                    cells_passed += 1
                    out_net = by_name[name][1].get(out)
                    if out_net is not None:
                        pending.append(find(out_net))
                elif cells[master]["next_state"] and pin == args.si_pin:
                    reached += 1
                    flops[name] = master
                else:
                    failures.append(f"{port} reaches {name}/{pin} ({master}), which is not a scan input pin")
        print(f"{port}: {reached} SI pins through {cells_passed} buffers and inverters")
        if reached == 0:
            failures.append(f"{port} reaches no SI pin")

    # SE of each reached flop comes from scan_en, not inverted
    traced = {}
    for name, master in sorted(flops.items()):
        se_net = by_name[name][1].get(args.se_pin)
        if se_net is None:
            failures.append(f"{name} ({master}) has no {args.se_pin} connection")
            continue
        net = find(se_net)
        parity = 0
        path = []
        while True:
            if net == enable:
                break
            if net in traced:
                parity ^= traced[net]
                net = enable
                break
            driver = drivers.get(net, [])
            if len(driver) != 1:
                failures.append(f"{name}/{args.se_pin}: net {net} has {len(driver)} drivers and is not {args.scan_en}")
                net = None
                break
            d_master, d_name, _ = driver[0]
            kind, source, _ = kinds[d_master]
            if kind == "unknown":
                failures.append(f"{name}/{args.se_pin}: net {net} meets {d_name} ({d_master}), which has no Liberty view")
                net = None
                break
            if kind not in ("buffer", "inverter"):
                failures.append(f"{name}/{args.se_pin} is driven by {d_name} ({d_master}), not from {args.scan_en} through buffers")
                net = None
                break
            path.append((net, parity))
            parity ^= 1 if kind == "inverter" else 0
            net = find(by_name[d_name][1][source])
        if net is None:
            continue
        for step_net, step_parity in path:
            traced[step_net] = parity ^ step_parity
        if parity:
            failures.append(f"{name}/{args.se_pin} is {args.scan_en} inverted")

    # Each flop master ignores SI while SE is low
    for master in sorted(set(flops.values())):
        ignored, assignment = si_ignored(cells[master], args.si_pin, args.se_pin)
        if ignored:
            print(f"{master}: next_state '{cells[master]['next_state']}' ignores {args.si_pin} while {args.se_pin} = 0")
        else:
            failures.append(f"{master}: next_state depends on {args.si_pin} while {args.se_pin} = 0 (at {assignment})")

    masters = len(set(flops.values()))
    print(f"{len(scan_inputs)} scan inputs, {len(flops)} scan flip-flops reached, "
          f"{masters} master{'' if masters == 1 else 's'}, {len(liberty_files)} Liberty files, netlist {args.netlist}")
    for failure in failures[:50]:
        print("FAIL: " + failure)
    if len(failures) > 50:
        print(f"FAIL: and {len(failures) - 50} more")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="file or glob; repeat")
    parser.add_argument("--top")
    parser.add_argument("--scan-in", default=r"scan_in\[\d+\]", help="regular expression for the scan input ports")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--si-pin", default="SI")
    parser.add_argument("--se-pin", default="SE")
    args = parser.parse_args()
    try:
        passed = check(args)
    except (CheckError, OSError) as error:
        print(f"error: {error}")
        print("SCAN INPUTS FAIL")
        return 2
    print("SCAN INPUTS PASS" if passed else "SCAN INPUTS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
