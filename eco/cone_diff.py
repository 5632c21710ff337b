#!/usr/bin/env python3
"""Changed cones between the 1.0 and the patched synthesis"""

import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|fakeregfile)")
SIGNATURE_BITS = 2048
SOLVER_CANDIDATES = 40


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and not SEQUENTIAL.match(cell):
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    """Liberty function text as a nested tuple: ('not', x), ('and', a, b), ('or', ...), ('xor', ...), or a pin."""
    tokens = re.findall(r"\w+|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def alternatives():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def product():
        terms = [unary()]
        while peek() not in (None, "+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            inner = alternatives()
            take()
            return inner
        return token

    tree = alternatives()
    if position[0] != len(tokens):
        raise ValueError("cannot parse function " + text)
    return tree


def evaluate(tree, values, mask):
    if isinstance(tree, str):
        return {"0": 0, "1": mask}.get(tree, values.get(tree))
    operator, *arguments = tree
    results = [evaluate(argument, values, mask) for argument in arguments]
    if operator == "not":
        return ~results[0] & mask
    value = results[0]
    for other in results[1:]:
        value = value & other if operator == "and" else value | other if operator == "or" else value ^ other
    return value


def smt_text(tree, symbols):
    if isinstance(tree, str):
        return {"0": "false", "1": "true"}.get(tree, symbols.get(tree))
    operator, *arguments = tree
    return "(" + operator + " " + " ".join(smt_text(argument, symbols) for argument in arguments) + ")"


class Netlist:
    """A hierarchical Yosys JSON netlist, flattened with '/' between path elements."""

    def __init__(self, path, top, tag):
        with open(path) as handle:
            self.modules = json.load(handle)["modules"]
        self.tag = tag
        self.cells = {}
        self.directions = {}
        self.ports = {}
        self.port_directions = {}
        self.net_names = {}
        self.next_net = 0
        bits = {}
        for port, info in self.modules[top]["ports"].items():
            for index, bit in enumerate(info["bits"]):
                name = port if len(info["bits"]) == 1 else f"{port}[{index}]"
                net = self.net_for(bits, bit)
                self.ports[name] = net
                self.port_directions[name] = info["direction"]
                self.net_names.setdefault(net, name)
        self.walk(top, "", bits)
        self.drivers = {}
        self.loads = {}
        for name, net in self.ports.items():
            if self.port_directions[name] == "input":
                self.drivers[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(name, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_name(n): n for n, (t, _) in self.cells.items() if SEQUENTIAL.match(t)}

    def net_for(self, bits, bit):
        if isinstance(bit, str):
            return "const:" + bit
        if bit not in bits:
            bits[bit] = self.next_net
            self.next_net += 1
        return bits[bit]

    def walk(self, module_name, prefix, bits):
        module = self.modules[module_name]
        for net_name, info in module.get("netnames", {}).items():
            if info.get("hide_name"):
                continue
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    label = prefix + net_name + (f"[{index}]" if len(info["bits"]) > 1 else "")
                    self.net_names.setdefault(self.net_for(bits, bit), label)
        for cell_name, cell in module["cells"].items():
            cell_type = cell["type"]
            full = prefix + cell_name
            child = self.modules.get(cell_type)
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                child_bits = {}
                for port, connection in cell["connections"].items():
                    for index, bit in enumerate(connection):
                        child_bits[child["ports"][port]["bits"][index]] = self.net_for(bits, bit)
                self.walk(cell_type, full + "/", child_bits)
                continue
            pins = {}
            directions = {}
            for pin, connection in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                names = [pin] if len(connection) == 1 else [f"{pin}[{i}]" for i in range(len(connection))]
                for name, bit in zip(names, connection):
                    pins[name] = self.net_for(bits, bit)
                    directions[name] = direction
            self.cells[full] = (cell_type, pins)
            self.directions[full] = directions

    def is_output(self, cell, pin):
        return self.directions[cell].get(pin) == "output"

    def inputs(self, cell):
        return [(pin, net) for pin, net in self.cells[cell][1].items() if not self.is_output(cell, pin)]

    def boundary(self, net):
        """The name of a net that no combinational cell drives, or None."""
        if isinstance(net, str):
            return net
        driver = self.drivers.get(net)
        if driver is None:
            return "undriven:" + self.tag + ":" + self.net_names.get(net, str(net))
        if driver[0] == "port":
            return "port:" + driver[1]
        cell, pin = driver
        if SEQUENTIAL.match(self.cells[cell][0]):
            return "seq:" + register_name(cell) + "/" + pin
        return None

    def order(self, net, known=()):
        """Combinational nets of the cone of net that known lacks, each after its inputs."""
        result = []
        state = {}
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if isinstance(current, str) or current in known or self.boundary(current) is not None:
                continue
            if expanded:
                if state.get(current) != "done":
                    state[current] = "done"
                    result.append(current)
                continue
            if current in state:
                continue
            state[current] = "open"
            stack.append((current, True))
            cell = self.drivers[current][0]
            for _, in_net in self.inputs(cell):
                if in_net not in state:
                    stack.append((in_net, False))
        return result


class Compare:
    """Vectors, structural keys and solver proofs over the old and the new netlist."""

    def __init__(self, old, new, functions):
        self.old = old
        self.new = new
        self.functions = functions
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.random = random.Random(1)
        self.boundary_vectors = {}
        self.vectors = {"old": {}, "new": {}}
        self.keys = {"old": {}, "new": {}}
        self.solver = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.declared = set()
        self.defined = set()
        self.defined_nets = {"old": set(), "new": set()}
        self.queries = 0

    def netlist(self, side):
        return self.old if side == "old" else self.new

    def boundary_vector(self, key):
        if key == "const:0":
            return 0
        if key == "const:1":
            return self.mask
        if key not in self.boundary_vectors:
            self.boundary_vectors[key] = self.random.getrandbits(SIGNATURE_BITS)
        return self.boundary_vectors[key]

    def vector(self, side, net):
        netlist = self.netlist(side)
        memo = self.vectors[side]
        key = netlist.boundary(net)
        if key is not None:
            return self.boundary_vector(key)
        if net in memo:
            return memo[net]
        for current in netlist.order(net, memo):
            cell, pin = netlist.drivers[current]
            cell_type = netlist.cells[cell][0]
            values = {}
            for in_pin, in_net in netlist.inputs(cell):
                in_key = netlist.boundary(in_net)
                values[in_pin] = self.boundary_vector(in_key) if in_key is not None else memo[in_net]
            memo[current] = evaluate(self.functions[cell_type][pin], values, self.mask)
        return memo[net]

    def key(self, side, net):
        netlist = self.netlist(side)
        memo = self.keys[side]
        boundary = netlist.boundary(net)
        if boundary is not None:
            return boundary
        if net in memo:
            return memo[net]
        for current in netlist.order(net, memo):
            cell, pin = netlist.drivers[current]
            parts = [netlist.cells[cell][0].rsplit("_ASAP7", 1)[0], pin]
            for in_pin, in_net in sorted(netlist.inputs(cell)):
                in_key = netlist.boundary(in_net)
                parts.append(in_pin + "=" + (in_key if in_key is not None else memo[in_net]))
            memo[current] = "comb:" + hashlib.sha1("|".join(parts).encode()).hexdigest()
        return memo[net]

    def symbol(self, side, net):
        netlist = self.netlist(side)
        key = netlist.boundary(net)
        if key == "const:0":
            return "false"
        if key == "const:1":
            return "true"
        if key is not None:
            name = "|b:" + key.replace("|", "_") + "|"
            if name not in self.declared:
                self.declared.add(name)
                self.send(f"(declare-const {name} Bool)")
            return name
        return f"{side}{net}"

    def define(self, side, net):
        netlist = self.netlist(side)
        if netlist.boundary(net) is not None:
            return self.symbol(side, net)
        for current in netlist.order(net, self.defined_nets[side]):
            name = f"{side}{current}"
            if name in self.defined:
                continue
            cell, pin = netlist.drivers[current]
            symbols = {in_pin: self.symbol(side, in_net) for in_pin, in_net in netlist.inputs(cell)}
            body = smt_text(self.functions[netlist.cells[cell][0]][pin], symbols)
            self.send(f"(define-fun {name} () Bool {body})")
            self.defined.add(name)
            self.defined_nets[side].add(current)
        return self.symbol(side, net)

    def send(self, line):
        self.solver.stdin.write(line + "\n")

    def equal(self, old_net, new_net):
        """Proof that an old and a new net compute the same function of the registers and ports."""
        if self.key("old", old_net) == self.key("new", new_net):
            return True
        if self.vector("old", old_net) != self.vector("new", new_net):
            return False
        left = self.define("old", old_net)
        right = self.define("new", new_net)
        self.send(f"(push)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop)")
        self.solver.stdin.flush()
        answer = self.solver.stdout.readline().strip()
        self.queries += 1
        if answer not in ("sat", "unsat"):
            raise RuntimeError("solver answered " + repr(answer))
        return answer == "unsat"


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(v) for v in value) + "}"
    text = str(value)
    if re.search(r'[\s{}\[\]\\$"]', text) or text == "":
        return "{" + text + "}"
    return text


def main():
    old_path, new_path, out_dir = sys.argv[1:4]
    functions = liberty_functions(sys.argv[4:])
    old = Netlist(old_path, "doppler_tracker", "old")
    new = Netlist(new_path, "doppler_tracker", "new")
    compare = Compare(old, new, functions)
    for netlist in (old, new):
        missing = {t for t, _ in netlist.cells.values() if not SEQUENTIAL.match(t) and t not in functions}
        if missing:
            sys.exit("cone_diff: no Liberty function for " + ", ".join(sorted(missing)))
    print(f"cone_diff: old {len(old.cells)} cells, new {len(new.cells)} cells", flush=True)

    # Match nets by function, since synthesis restructures a changed module as a whole.
    # A random vector on every register, macro and port gives each net a signature;
    # equal signatures are only candidates, and z3 proves each match before it is used.
    old_by_vector = {}
    old_by_key = {}
    for net, driver in old.drivers.items():
        if not isinstance(net, str):
            old_by_vector.setdefault(compare.vector("old", net), []).append(net)
            old_by_key.setdefault(compare.key("old", net), net)

    added = {}
    anchors = {}
    problems = []

    def new_net_name(net):
        return "eco_" + re.sub(r"[^\w\[\]]", "_", new.net_names.get(net, f"net{net}"))

    def reference(old_net):
        # Look through synthesized buffers, which the flow's repair may have taken out
        driver = old.drivers[old_net]
        while driver[0] != "port" and old.cells[driver[0]][0].startswith("BUF"):
            driver = old.drivers[old.cells[driver[0]][1]["A"]]
        if driver[0] == "port":
            return ("port", driver[1])
        return ("old", driver[0], driver[1])

    def anchor(net):
        """The old net that computes what this new net computes, or None."""
        boundary = new.boundary(net)
        if boundary is not None:
            if boundary.startswith("seq:"):
                base, pin = boundary[4:].rsplit("/", 1)
                if base in old.registers:
                    return ("old", old.registers[base], pin)
                return None
            if boundary.startswith("port:"):
                return ("port", boundary[5:])
            if boundary.startswith("const:"):
                return ("const", boundary[6:])
            return None
        key = compare.key("new", net)
        if key in old_by_key:
            return reference(old_by_key[key])
        prefix = new.drivers[net][0].rsplit("/", 1)[0]
        candidates = sorted(old_by_vector.get(compare.vector("new", net), []),
                            key=lambda n: not old.drivers[n][0].startswith(prefix))
        for old_net in candidates[:SOLVER_CANDIDATES]:
            if compare.equal(old_net, net):
                return reference(old_net)
        return None

    def reach(net):
        if net in anchors:
            return anchors[net]
        found = anchor(net)
        if found is not None:
            anchors[net] = found
            return found
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port":
            problems.append("no driver for " + new.net_names.get(net, str(net)))
            anchors[net] = ("undriven", str(net))
            return anchors[net]
        anchors[net] = ("new", new_net_name(net))
        add_cell(driver[0])
        return anchors[net]

    def add_cell(cell):
        if cell in added:
            return
        cell_type, pins = new.cells[cell]
        added[cell] = (cell_type, pins)
        for pin, net in pins.items():
            if new.is_output(cell, pin):
                anchors.setdefault(net, ("new", new_net_name(net)))
            elif not (SEQUENTIAL.match(cell_type) and pin == "CLK"):
                reach(net)

    # Find the changed sinks: register and macro inputs, and output ports
    reconnect = []
    changed_sinks = []
    for base, new_cell in sorted(new.registers.items()):
        if base not in old.registers:
            add_cell(new_cell)
            changed_sinks.append(new_cell + " (new register)")
            continue
        old_cell = old.registers[base]
        old_pins = old.cells[old_cell][1]
        for pin, net in sorted(new.inputs(new_cell)):
            if pin == "CLK" and SEQUENTIAL.match(new.cells[new_cell][0]):
                continue
            if pin not in old_pins or not compare.equal(old_pins[pin], net):
                reconnect.append((old_cell, pin, net))
                changed_sinks.append(old_cell + "/" + pin)
    port_changes = []
    for name, net in sorted(new.ports.items()):
        if new.port_directions[name] == "output":
            if name not in old.ports or not compare.equal(old.ports[name], net):
                port_changes.append((name, net))
                changed_sinks.append("port " + name)
    print(f"cone_diff: {len(changed_sinks)} changed sinks, {compare.queries} solver proofs", flush=True)
    for _, _, net in reconnect:
        reach(net)
    for _, net in port_changes:
        reach(net)
    removed_registers = sorted(old.registers[b] for b in old.registers if b not in new.registers)

    # Collect the old cells of the changed cones, down to registers and ports
    candidates = set(removed_registers)
    work = [old.cells[cell][1][pin] for cell, pin, _ in reconnect]
    work += [old.ports[name] for name, _ in port_changes if name in old.ports]
    for cell in removed_registers:
        work += [net for _, net in old.inputs(cell)]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or old.boundary(net) is not None:
            continue
        seen.add(net)
        cell = old.drivers[net][0]
        candidates.add(cell)
        work += [in_net for _, in_net in old.inputs(cell)]
    candidates = sorted(candidates)

    # Take the clock of each new register from old registers on its clock net
    clocks = {}
    for cell, (cell_type, pins) in added.items():
        if SEQUENTIAL.match(cell_type) and "CLK" in pins:
            siblings = [old.registers[register_name(c)] for c, p in new.loads.get(pins["CLK"], [])
                        if p == "CLK" and register_name(c) in old.registers]
            prefix = cell.rsplit("/", 1)[0] + "/"
            siblings.sort(key=lambda s: (not s.startswith(prefix), s))
            if not siblings:
                problems.append(f"new register {cell} has no old register on its clock net")
            clocks[cell] = siblings[:16]

    # Write the patch for eco/apply.tcl
    lines = ["# Written by eco/cone_diff.py from the 1.0 and the patched synthesis", ""]
    lines.append("# New cells: name master {pin direction net-reference} ...")
    lines.append("set eco_cells {")
    for cell in sorted(added):
        cell_type, pins = added[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.is_output(cell, pin):
                connections.append([pin, "out", list(anchors[net])])
            elif SEQUENTIAL.match(cell_type) and pin == "CLK":
                connections.append([pin, "clock", []])
            else:
                connections.append([pin, "in", list(anchors[net])])
        lines.append("  " + tcl([cell, cell_type, connections]))
    lines.append("}")
    lines.append("")
    lines.append("# Old register and macro pins that take a new net: cell pin net-reference")
    lines.append("set eco_reconnect {")
    lines += ["  " + tcl([cell, pin, list(anchors[net])]) for cell, pin, net in reconnect]
    lines.append("}")
    lines.append("")
    lines.append("# Output ports whose driver changed: port net-reference")
    lines.append("set eco_ports {")
    lines += ["  " + tcl([name, list(anchors[net])]) for name, net in port_changes]
    lines.append("}")
    lines.append("")
    lines.append("# Old registers on the clock net of each new register, same unit first")
    lines.append("set eco_clocks {")
    lines += ["  " + tcl([cell, siblings]) for cell, siblings in sorted(clocks.items())]
    lines.append("}")
    lines.append("")
    lines.append("# Old cells of the changed cones, removed once they drive nothing")
    lines.append("set eco_candidates {")
    lines += ["  " + tcl(cell) for cell in candidates]
    lines.append("}")
    lines.append("")
    lines.append("set eco_removed_registers " + tcl(removed_registers))
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "patch.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Write the same for people
    report = [f"old netlist: {len(old.cells)} cells, {len(old.registers)} sequential",
              f"new netlist: {len(new.cells)} cells, {len(new.registers)} sequential",
              f"signature: {SIGNATURE_BITS} random bits; solver proofs: {compare.queries}",
              f"changed sinks: {len(changed_sinks)}"]
    report += [f"  sink {sink}" for sink in changed_sinks]
    registers_added = [c for c in added if SEQUENTIAL.match(added[c][0])]
    report.append(f"cells to add: {len(added)} ({len(registers_added)} registers)")
    report += [f"  add {cell} {added[cell][0]}" for cell in sorted(added)]
    report.append(f"register pins to reconnect: {len(reconnect)}")
    report += [f"  reconnect {cell}/{pin} -> {' '.join(map(str, anchors[net]))}" for cell, pin, net in reconnect]
    report.append(f"output ports to reconnect: {len(port_changes)}")
    report.append(f"old registers removed: {len(removed_registers)}")
    report.append(f"old cells of the changed cones: {len(candidates)}")
    report += [f"  candidate {cell} {old.cells[cell][0]}" for cell in candidates]
    report += ["PROBLEM " + problem for problem in problems]
    with open(os.path.join(out_dir, "diff.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))
    compare.solver.stdin.close()
    compare.solver.wait()
    if problems:
        sys.exit(f"cone_diff: {len(problems)} problems, see diff.txt")


if __name__ == "__main__":
    main()
