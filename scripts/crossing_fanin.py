#!/usr/bin/env python3
"""Check the fan-in of the registers that drive the other clock domain.

A register that drives the other domain, and each register of its own domain in its fan-in, must take its
inputs from no register that its domain's reset clears at once. Such a register can load a mix of old and
cleared bits at the assertion edge, and the mix would reach the other domain before the synchronized copy
of the reset clears the crossing register.

Usage: crossing_fanin.py NETLIST LIBERTY [LIBERTY ...]
Exit 0 when the rule holds, 1 on a violation, 2 when the netlist or a Liberty file can't be read.
"""

import re
import sys


class CheckError(Exception):
    pass


# Liberty

def liberty_groups(text):
    """Yield (kind, name, body) of each cell group, with the body's nested groups kept as text."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            char = text[position]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            position += 1
        if depth:
            raise CheckError(f"Liberty cell {match.group(1)} has no closing brace")
        yield match.group(1), text[match.end():position - 1]


def group_bodies(body, kind):
    """Return (name, body) of each group of one kind at any depth."""
    result = []
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\)\"]*)\"?\s*\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth and position < len(body):
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
            position += 1
        result.append((match.group(1).strip(), body[match.end():position - 1]))
    return result


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


def read_liberty(paths):
    """Map each cell to its pin directions and its sequential role."""
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"can't read Liberty {path}: {error}")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        count = 0
        for cell, body in liberty_groups(text):
            count += 1
            pins = {}
            clocks = set()
            for kind in ("pin", "bus"):
                for name, pin_body in group_bodies(body, kind):
                    direction = attribute(pin_body, "direction")
                    base = name.split("[")[0]
                    if direction and (kind == "bus" or base not in pins):
                        pins[base] = direction
                    if attribute(pin_body, "clock") == "true" or attribute(pin_body, "clock_gate_clock_pin") == "true":
                        clocks.add(base)
            role = "logic"
            asynchronous = set()
            enables = set()
            flops = group_bodies(body, "ff") + group_bodies(body, "latch")
            if flops:
                role = "register"
                for _, flop_body in flops:
                    clocks |= pin_names(attribute(flop_body, "clocked_on")) | pin_names(attribute(flop_body, "enable"))
                    asynchronous |= pin_names(attribute(flop_body, "clear")) | pin_names(attribute(flop_body, "preset"))
            elif attribute(body, "clock_gating_integrated_cell"):
                role = "clock_gate"
                for name, pin_body in group_bodies(body, "pin"):
                    if attribute(pin_body, "clock_gate_enable_pin") == "true" or attribute(pin_body, "clock_gate_test_pin") == "true":
                        enables.add(name)
            elif clocks:
                role = "register"
            elif re.search(r"\bfunction\s*:\s*\"\s*[01]\s*\"", body) and not any(d == "input" for d in pins.values()):
                role = "tie"
            cells[cell] = {"pins": pins, "role": role, "clocks": clocks, "asynchronous": asynchronous,
                           "enables": enables, "tie_value": None}
            if role == "tie":
                function = re.search(r"\bfunction\s*:\s*\"\s*([01])\s*\"", body).group(1)
                cells[cell]["tie_value"] = function
        if not count:
            raise CheckError(f"no cell found in Liberty {path}")
    return cells


# Netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def net_list(expression):
    """Split a connection into its bits, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed concatenation {expression[:60]}")
        bits = []
        for part in re.findall(r"\\\S+\s|[^,\s{}][^,{}]*", expression[1:-1] + " "):
            bits.extend(net_list(part))
        return bits
    constant = re.fullmatch(r"\d+'[bh]([0-9a-fA-F_]+)", expression)
    if constant:
        return ["1'b" + bit for bit in bin(int(constant.group(1).replace("_", ""), 2 if "'b" in expression else 16))[2:]]
    if expression.startswith("\\") and len(expression.split()) == 1:
        return [expression]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\s*\[\d+\])?", expression):
        return [re.sub(r"\s+", "", expression)]
    raise CheckError(f"unparsed connection {expression[:60]}")


def read_netlist(path, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"can't read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        raise CheckError(f"the netlist holds {len(modules)} modules; the check reads one flat module")
    body = text[text.index("module"):]
    body = body[body.index(";") + 1:]
    if "endmodule" not in body:
        raise CheckError("the netlist has no endmodule")
    body = body[:body.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if declaration:
            kind = declaration.group(1)
            for name in [item.strip() for item in declaration.group(5).split(",") if item.strip()]:
                if kind == "wire":
                    continue
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = kind
                else:
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            raise CheckError(f"unparsed assign statement {statement[:60]}")
        instance = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise CheckError(f"unparsed statement {statement[:80]}")
        cell, name, connections = instance.group(1), instance.group(2), instance.group(3)
        if cell not in cells:
            raise CheckError(f"cell {cell} of {name} is in no Liberty file")
        pins = {}
        for pin, expression in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
            if pin not in cells[cell]["pins"]:
                raise CheckError(f"{name} connects pin {pin}, which cell {cell} does not have")
            pins[pin] = net_list(expression)
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise CheckError("the netlist holds no instance")
    return ports, instances


# Graph

def build(ports, instances, cells):
    driver = {}
    for name, kind in ports.items():
        if kind == "input":
            driver[name] = ("port", name)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin] == "output":
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if net in driver:
                        raise CheckError(f"net {net} has two drivers")
                    driver[net] = ("instance", name)
    return driver


def constant_value(net, driver, instances, cells):
    if net.startswith("1'b"):
        return net[-1]
    source = driver.get(net)
    if source and source[0] == "instance":
        cell = instances[source[1]][0]
        if cells[cell]["role"] == "tie":
            return cells[cell]["tie_value"]
    return None


def clock_domain(net, driver, instances, cells, seen=None):
    """Follow a clock net back through buffers and clock gates to its port."""
    seen = seen or set()
    if net in seen:
        raise CheckError(f"clock net {net} loops")
    seen.add(net)
    source = driver.get(net)
    if source is None:
        raise CheckError(f"clock net {net} has no driver")
    if source[0] == "port":
        return source[1]
    cell, pins = instances[source[1]]
    info = cells[cell]
    if info["role"] == "clock_gate":
        clock_pins = [pin for pin in pins if pin in info["clocks"]]
    else:
        clock_pins = [pin for pin in pins if info["pins"][pin] == "input" and constant_value(pins[pin][0], driver, instances, cells) is None]
    if info["role"] not in ("clock_gate", "logic") or len(clock_pins) != 1:
        raise CheckError(f"clock net {net} is driven by {cell} {source[1]}, which the check can't follow")
    return clock_domain(pins[clock_pins[0]][0], driver, instances, cells, seen)


def main(arguments):
    if len(arguments) < 2:
        raise CheckError("usage: crossing_fanin.py NETLIST LIBERTY [LIBERTY ...]")
    cells = read_liberty(arguments[1:])
    ports, instances = read_netlist(arguments[0], cells)
    driver = build(ports, instances, cells)

    # Sort the registers by domain and note those that the reset clears at once
    domain = {}
    cleared = {}
    for name, (cell, pins) in instances.items():
        info = cells[cell]
        if info["role"] != "register":
            continue
        clock_pins = [pin for pin in pins if pin in info["clocks"] and constant_value(pins[pin][0], driver, instances, cells) is None]
        if not clock_pins:
            raise CheckError(f"register {name} has no clock connected")
        domains = {clock_domain(pins[pin][0], driver, instances, cells) for pin in clock_pins}
        if len(domains) != 1:
            raise CheckError(f"register {name} is clocked from {sorted(domains)}")
        domain[name] = domains.pop()
        cleared[name] = False
        for pin in info["asynchronous"]:
            if pin not in pins:
                raise CheckError(f"register {name} leaves its asynchronous pin {pin} open")
            value = constant_value(pins[pin][0], driver, instances, cells)
            if value is None:
                cleared[name] = True
            elif value == "0":
                raise CheckError(f"register {name} holds {pin} at 0")
    if len(set(domain.values())) < 2:
        raise CheckError(f"the netlist has registers of {len(set(domain.values()))} clock domain, not two or more")

    # Trace the register inputs back to registers and ports
    fanin_cache = {}

    def startpoints(net):
        if net in fanin_cache:
            return fanin_cache[net]
        found = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited or current.startswith("1'b"):
                continue
            visited.add(current)
            source = driver.get(current)
            if source is None:
                raise CheckError(f"net {current} has no driver")
            if source[0] == "port":
                continue
            cell, pins = instances[source[1]]
            role = cells[cell]["role"]
            if role == "register":
                found.add(source[1])
            elif role == "logic":
                for pin, nets in pins.items():
                    if cells[cell]["pins"][pin] == "input":
                        stack.extend(nets)
            elif role == "clock_gate":
                raise CheckError(f"data net {current} comes from clock gate {source[1]}")
        fanin_cache[net] = found
        return found

    def instances_behind_gate(name):
        cell, pins = instances[name]
        for pin in cells[cell]["clocks"]:
            source = driver.get(pins[pin][0]) if pin in pins else None
            if source and source[0] == "instance" and cells[instances[source[1]][0]]["role"] != "logic":
                return True
        return False

    def register_fanin(name):
        cell, pins = instances[name]
        info = cells[cell]
        nets = []
        for pin, pin_nets in pins.items():
            if info["pins"][pin] == "input" and pin not in info["clocks"] and pin not in info["asynchronous"]:
                nets.extend(pin_nets)
        for pin in info["clocks"]:
            if pin in pins:
                source = driver.get(pins[pin][0])
                while source and source[0] == "instance" and cells[instances[source[1]][0]]["role"] in ("clock_gate", "logic"):
                    gate_cell, gate_pins = instances[source[1]]
                    gate_info = cells[gate_cell]
                    if gate_info["role"] == "clock_gate":
                        for enable in gate_info["enables"]:
                            nets.extend(gate_pins.get(enable, []))
                        clock_pin = [p for p in gate_pins if p in gate_info["clocks"]][0]
                    else:
                        inputs = [p for p in gate_pins if gate_info["pins"][p] == "input"]
                        clock_pin = inputs[0]
                    source = driver.get(gate_pins[clock_pin][0])
        result = set()
        for net in nets:
            result |= startpoints(net)
        return result

    # Gather the clock domains that reach each net
    net_domains = {}

    def domains_of(net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in net_domains or current.startswith("1'b"):
                continue
            source = driver.get(current)
            if source is None:
                raise CheckError(f"net {current} has no driver")
            if source[0] == "port":
                net_domains[current] = frozenset()
                continue
            cell, pins = instances[source[1]]
            role = cells[cell]["role"]
            if role == "register":
                net_domains[current] = frozenset([domain[source[1]]])
                continue
            if role != "logic":
                net_domains[current] = frozenset()
                continue
            inputs = [n for pin, nets in pins.items() if cells[cell]["pins"][pin] == "input" for n in nets if not n.startswith("1'b")]
            if expanded:
                net_domains[current] = frozenset().union(*[net_domains[n] for n in inputs])
                continue
            stack.append((current, True))
            for n in inputs:
                if n not in net_domains:
                    stack.append((n, False))
        return net_domains.get(net, frozenset())

    def register_input_nets(name):
        cell, pins = instances[name]
        info = cells[cell]
        return [n for pin, nets in pins.items()
                if info["pins"][pin] == "input" and pin not in info["clocks"] and pin not in info["asynchronous"] for n in nets]

    # Find the registers that drive the other domain
    crossing = {}
    for name in domain:
        reach = frozenset().union(*[domains_of(n) for n in register_input_nets(name)])
        if reach <= {domain[name]} and not instances_behind_gate(name):
            continue
        for source in register_fanin(name):
            if domain[source] != domain[name]:
                crossing.setdefault(source, set()).add(domain[name])
    if not crossing:
        raise CheckError("no register drives another clock domain")

    # Apply the rule
    faults = []
    for name in sorted(crossing):
        own = domain[name]
        if cleared[name]:
            faults.append(f"{name} ({own}) drives {', '.join(sorted(crossing[name]))} and its reset clears it at once")
        for first in sorted(register_fanin(name)):
            if domain[first] != own or first == name:
                continue
            if cleared[first]:
                faults.append(f"{name} ({own}) takes its input from {first}, which its reset clears at once")
                continue
            for second in sorted(register_fanin(first)):
                if domain[second] == own and cleared[second]:
                    faults.append(f"{name} ({own}) takes its input from {first}, which takes its input from {second}, which its reset clears at once")

    counts = {}
    for name in crossing:
        counts[domain[name]] = counts.get(domain[name], 0) + 1
    print("crossing-fanin: " + ", ".join(f"{count} registers on {clock} drive another domain" for clock, count in sorted(counts.items())))
    for fault in faults:
        print(f"crossing-fanin: FAIL {fault}")
    if faults:
        print(f"crossing-fanin: FAIL {len(faults)} inputs of crossing registers reach registers that their reset clears at once")
        return 1
    print("crossing-fanin: PASS no crossing register, and no register that feeds one, takes its input from a register that its reset clears at once")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print(f"crossing-fanin: ERROR {error}")
        sys.exit(2)
