#!/usr/bin/env python3
"""Functional patch of a routed netlist"""

import argparse
import fnmatch
import glob
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
WIDTH = 2048
MASK = (1 << WIDTH) - 1


def read_library(patterns):
    cells = {}
    for pattern in patterns:
        paths = glob.glob(pattern)
        if not paths:
            sys.exit(f"eco patch: no Liberty matches {pattern}")
        for path in paths:
            cell = None
            pin = None
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        cells.setdefault(cell, {"directions": {}, "functions": {}})
                        pin = None
                        continue
                    match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match and cell:
                        pin = match.group(1)
                        continue
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                    if match and cell and pin:
                        cells[cell]["directions"][pin] = match.group(1)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and cell and pin:
                        cells[cell]["functions"][pin] = compile_function(match.group(1))
                        cells[cell].setdefault("smt", {})[pin] = smt_function(match.group(1))
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()^|&]", text)
    expression = []
    for token in tokens:
        if token == "1":
            expression.append("MASK")
        elif token == "0":
            expression.append("0")
        elif token == "!":
            expression.append("~")
        elif token == "*":
            expression.append("&")
        elif token == "+":
            expression.append("|")
        elif re.match(r"[A-Za-z_]", token):
            expression.append(f"pins['{token}']")
        else:
            expression.append(token)
    return eval("lambda pins: (" + " ".join(expression) + ") & MASK", {"MASK": MASK})


def smt_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+()^|&']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def product():
        factors = [xor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            factors.append(xor())
        return factors[0] if len(factors) == 1 else "(and " + " ".join(factors) + ")"

    def xor():
        left = unary()
        while peek() == "^":
            take()
            left = f"(xor {left} {unary()})"
        return left

    def unary():
        if peek() == "!":
            take()
            return f"(not {unary()})"
        token = take()
        if token == "(":
            inner = expression()
            take()
            result = inner
        elif token == "1":
            result = "true"
        elif token == "0":
            result = "false"
        else:
            result = "{" + token + "}"
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    return expression()


def pin_direction(cells, master, pin):
    return cells.get(master, {}).get("directions", {}).get(re.sub(r"\[\d+\]$", "", pin))


def name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def expand(expression, ports):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.split(r",(?![^\[]*\])", expression.strip("{} ")):
            if part.strip():
                bits.extend(expand(part, ports))
        return bits
    match = re.match(r"^(\\?\S+?)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        base, high, low = name(match.group(1)), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    match = re.match(r"^(\d+)'b([01]+)$", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    base = name(expression)
    bits = sorted((int(key[len(base) + 1:-1]) for key in ports if key.startswith(base + "[")), reverse=True)
    if bits:
        return [f"{base}[{bit}]" for bit in bits]
    return [base]


def leaf_value(leaf):
    # Quarter the patterns at an even chance and the rest leaning to 0 or 1, to reach deep AND and OR terms
    generator = random.Random(leaf)
    value = 0
    quarter = WIDTH // 4
    for index, bias in enumerate((0.5, 0.15, 0.85, 0.03)):
        bits = 0
        for bit in range(quarter):
            if generator.random() < (bias if index < 3 else (bias if generator.random() < 0.5 else 1 - bias)):
                bits |= 1 << bit
        value |= bits << (index * quarter)
    return value


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
        self.cells = cells
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for port in names.split(","):
                port = name(port)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{port}[{bit}]"] = direction
                else:
                    self.ports[port] = direction
        self.instances = {}
        for master, instance, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "assign", "module", "inout"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                if net.strip().startswith("{"):
                    bits = expand(net, self.ports)
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net.strip():
                    connections[pin] = name(net)
            if master not in cells:
                if any(pin_direction(cells, master, p) for p in connections) or connections and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                    sys.exit(f"eco patch: {path}: no Liberty for {master}")
                continue
            self.instances[name(instance)] = (master, connections)
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M | re.S):
            lefts = expand(left, self.ports)
            rights = expand(right, self.ports)
            if len(lefts) != len(rights):
                sys.exit(f"eco patch: {path}: assign widths differ")
            self.aliases.update(zip(lefts, rights))
        self.driver = {}
        for instance, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (instance, pin)
        self.values = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def leaf(self, net):
        if net.startswith("1'b"):
            return "constant " + net
        if self.ports.get(net) == "input":
            return "port " + net
        if net not in self.driver:
            return "undriven " + net
        instance, pin = self.driver[net]
        master = self.instances[instance][0]
        if SEQUENTIAL.match(master) or pin not in self.cells[master]["functions"] and \
                re.sub(r"\[\d+\]$", "", pin) not in self.cells[master]["functions"]:
            return f"cell {instance} {pin}"
        return None

    def value(self, net):
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf.startswith("undriven"):
                    sys.exit(f"eco patch: net {current} has no driver")
                if leaf.startswith("constant"):
                    self.values[current] = MASK if leaf.endswith("1") else 0
                else:
                    self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, connections = self.instances[instance]
            inputs = {p: self.resolve(n) for p, n in connections.items()
                      if pin_direction(self.cells, master, p) == "input"}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["functions"][pin]
            self.values[current] = function({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def cone(self, net, label):
        """Definitions of the net's logic back to its leaves, as SMT-LIB text, and the leaves it reads"""
        net = self.resolve(net)
        definitions = []
        leaves = set()
        names = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf.startswith("constant"):
                    names[current] = "true" if leaf.endswith("1") else "false"
                else:
                    names[current] = smt_name("leaf", leaf)
                    leaves.add(names[current])
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, connections = self.instances[instance]
            inputs = {p: self.resolve(n) for p, n in connections.items()
                      if pin_direction(self.cells, master, p) == "input"}
            missing = [n for n in inputs.values() if n not in names]
            if missing:
                stack.extend(missing)
                continue
            body = self.cells[master]["smt"][pin]
            for input_pin, input_net in inputs.items():
                body = body.replace("{" + input_pin + "}", names[input_net])
            names[current] = smt_name(label, current)
            definitions.append(f"(define-fun {names[current]} () Bool {body})")
            stack.pop()
        return names[net], definitions, leaves

    def endpoints(self):
        found = {}
        for instance, (master, connections) in self.instances.items():
            if SEQUENTIAL.match(master):
                for pin, net in connections.items():
                    if pin_direction(self.cells, master, pin) == "input":
                        found[f"{instance}/{pin}"] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[port] = port
        return found


def smt_name(kind, text):
    return "|" + kind + ":" + text.replace("|", "_").replace("\\", "_") + "|"


def proved_equal(first, first_net, second, second_net, inverted=False):
    """Whether z3 proves two nets equal (or each the other's inverse) for every value of the leaves that they read"""
    first_name, first_definitions, first_leaves = first.cone(first_net, "a")
    if second is None:
        second_name, second_definitions, second_leaves = second_net, [], set()
    else:
        second_name, second_definitions, second_leaves = second.cone(second_net, "b")
    if inverted:
        second_name = f"(not {second_name})"
    script = [f"(declare-const {leaf} Bool)" for leaf in sorted(first_leaves | second_leaves)]
    script += first_definitions + second_definitions
    script += [f"(assert (not (= {first_name} {second_name})))", "(check-sat)"]
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script), capture_output=True, text=True)
    verdict = result.stdout.strip()
    if verdict not in ("sat", "unsat"):
        sys.exit(f"eco patch: z3 gave no verdict ({verdict} {result.stderr.strip()[:200]})")
    return verdict == "unsat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that layout added or rewired, left out")
    arguments = parser.parse_args()

    cells = read_library(arguments.liberty)
    routed = Netlist(arguments.routed, cells)
    new = Netlist(arguments.new, cells)
    print(f"eco patch: {len(routed.instances)} cells in {arguments.routed}, {len(new.instances)} in {arguments.new}")

    # Check that the registers, clock gates and macros stay
    def held(netlist):
        return {i for i, (m, _) in netlist.instances.items() if SEQUENTIAL.match(m)}
    missing = sorted(held(new) - held(routed))
    if missing:
        sys.exit(f"eco patch: {len(missing)} registers of the new netlist are not in the routed one: {missing[:5]}")
    print(f"eco patch: {len(held(new))} registers, clock gates and macros of the new netlist in the routed one")

    # Find the endpoints whose function changed, simulating both netlists from the same random register states
    routed_endpoints = routed.endpoints()
    new_endpoints = new.endpoints()
    changed = []
    for endpoint, net in sorted(new_endpoints.items()):
        if any(fnmatch.fnmatchcase(endpoint, pattern) for pattern in arguments.inserted):
            continue
        if endpoint not in routed_endpoints:
            sys.exit(f"eco patch: endpoint {endpoint} is not in the routed netlist")
        if new.value(net) != routed.value(routed_endpoints[endpoint]):
            changed.append(endpoint)
    print(f"eco patch: {len(changed)} of {len(new_endpoints)} endpoints changed: {changed[:20]}")

    # Index the routed netlist's nets by their simulated values, logic gates ahead of buffers
    existing = {}
    for net in sorted(routed.driver, key=lambda n: (routed.instances[routed.driver[n][0]][0].startswith(("BUF", "HB")), n)):
        if routed.leaf(net) is None:
            existing.setdefault(routed.value(net), []).append(net)

    # Build the changed cones, reusing a net of the routed netlist only where z3 proves it equal
    # Equal simulated values only propose a net: a deep, rarely true term can match an unrelated one.
    reference = {}
    gates = []
    proofs = {"reused": 0, "inverted": 0, "constant": 0, "refuted": 0}

    def routed_reference(net):
        instance, pin = routed.driver[net]
        return f"cell {instance} {pin}"

    def proven(net, value, inverted):
        for candidate in existing.get(value, [])[:4]:
            if proved_equal(new, net, routed, candidate, inverted):
                return candidate
            proofs["refuted"] += 1
        return None

    def place(net):
        net = new.resolve(net)
        if net in reference:
            return reference[net]
        leaf = new.leaf(net)
        value = new.value(net)
        if leaf is not None:
            reference[net] = leaf
            return reference[net]
        if value in (0, MASK) and proved_equal(new, net, None, "true" if value else "false"):
            proofs["constant"] += 1
            reference[net] = "constant 1'b" + ("1" if value else "0")
            return reference[net]
        match = proven(net, value, False)
        if match is not None:
            proofs["reused"] += 1
            reference[net] = routed_reference(match)
            return reference[net]
        match = proven(net, ~value & MASK, True)
        if match is not None:
            proofs["inverted"] += 1
            output = f"{arguments.prefix}net{len(gates)}"
            gates.append((f"{arguments.prefix}{len(gates)}", "INVx1_ASAP7_75t_L", "Y", output,
                          {"A": routed_reference(match)}))
            reference[net] = f"new {output}"
            return reference[net]
        instance, pin = new.driver[net]
        master, connections = new.instances[instance]
        inputs = {}
        for input_pin, input_net in connections.items():
            if pin_direction(cells, master, input_pin) == "input":
                inputs[input_pin] = place(input_net)
        output = f"{arguments.prefix}net{len(gates)}"
        gates.append((f"{arguments.prefix}{len(gates)}", master, pin, output, inputs))
        reference[net] = f"new {output}"
        return reference[net]

    rewires = [(endpoint, place(new_endpoints[endpoint])) for endpoint in changed]
    print(f"eco patch: {len(gates)} new cells for {len(rewires)} endpoints; z3 proved {proofs['reused']} nets reused,"
          f" {proofs['inverted']} inverted and {proofs['constant']} constant, and refuted {proofs['refuted']} candidates")
    for instance, master, pin, net, inputs in gates:
        print(f"eco patch:   {instance} {master} {' '.join(f'{p}={r}' for p, r in sorted(inputs.items()))}")

    # Prove each changed endpoint of the patched routed netlist equal to the new netlist
    drivers = {(instance, pin): net for net, (instance, pin) in routed.driver.items()}
    def routed_net(target):
        kind, rest = target.split(" ", 1)
        if kind == "cell":
            return drivers[tuple(rest.split(" "))]
        if kind == "constant":
            return rest
        return rest
    for instance, master, pin, net, inputs in gates:
        routed.instances[instance] = (master, {**{p: routed_net(r) for p, r in inputs.items()}, pin: net})
        routed.driver[net] = (instance, pin)
    for endpoint, target in rewires:
        if "/" in endpoint:
            instance, pin = endpoint.rsplit("/", 1)
            routed.instances[instance][1][pin] = routed_net(target)
            patched = routed_net(target)
        else:
            patched = routed_net(target)
        if not proved_equal(new, new_endpoints[endpoint], routed, patched):
            sys.exit(f"eco patch: FAIL: the patched {endpoint} differs from the new netlist")
        print(f"eco patch: z3 proves the patched {endpoint} equal to the new netlist")

    # Write the plan as Tcl lists
    with open(arguments.out, "w") as handle:
        handle.write(f"# Functional patch of {arguments.routed} to {arguments.new}, written by scripts/eco_patch.py\n")
        handle.write("set eco_gates {\n")
        for instance, master, pin, net, inputs in gates:
            pins = " ".join("{%s {%s}}" % (p, r) for p, r in sorted(inputs.items()))
            handle.write(f"  {{{instance} {master} {pin} {net} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for endpoint, target in rewires:
            handle.write(f"  {{{{{endpoint}}} {{{target}}}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    main()
