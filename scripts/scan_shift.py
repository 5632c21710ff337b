#!/usr/bin/env python3
# Scan chain trace

import argparse
import glob
import os
import re
import sys

CHAINS = 18
PLANNED_CLOCKS = ["clk_samp"] * 16 + ["clk_reg", "clk_tune"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Clock-to-output delay of the flop copies, in ns. The PDK's models have zero
# delays, so without it a flop on a short clock branch can change its output
# before a flop on a deeper branch of the same tree has sampled it.
CLOCK_TO_OUTPUT = 0.1


def name_of(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_top(text, separator):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def nets_of(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        nets = []
        for part in split_top(expression[1:-1], ","):
            nets.extend(nets_of(part))
        return nets
    return [name_of(expression)]


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            self.add(" ".join(statement.split()))

    def add(self, statement):
        if not statement:
            return
        keyword = statement.split(" ", 1)[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
            ports = self.inputs if match.group(1) == "input" else self.outputs
            for port in match.group(5).split(","):
                port = name_of(port)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{port}[{bit}]")
                else:
                    ports.add(port)
            return
        if keyword == "wire":
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.assigns.append((name_of(left), name_of(right)))
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise SystemExit(f"scan trace: cannot read statement: {statement[:120]}")
        master, name, connections = match.group(1), name_of(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.match(r"\.(\w+)\s*\((.*)\)$", connection)
            pins[pin.group(1)] = nets_of(pin.group(2))
        self.instances[name] = (master, pins)


class Library:
    def __init__(self, models, macro_files):
        self.modules = {}
        self.primitives = {}
        self.outputs = {}
        files = sorted(glob.glob(os.path.join(models, "asap7sc7p5t_*.v")))
        files.append(os.path.join(models, "empty.v"))
        for path in files + macro_files:
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
                if match.group(1) in self.modules:
                    continue
                self.modules[match.group(1)] = (path, match.group(0))
                outputs = set()
                for declaration in re.findall(r"\boutput\b([^;]*?)(?:;|\n)", match.group(0)):
                    declaration = re.sub(r"\b(reg|wire)\b|\[[^\]]*\]", " ", declaration)
                    outputs.update(word for word in re.findall(r"\w+", declaration))
                self.outputs[match.group(1)] = outputs

    def source(self, master):
        plain = master if master in self.modules else VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if plain not in self.modules:
            return None, None
        path, text = self.modules[plain]
        text = text.replace(plain, master, 1)
        if "altos_dff" in text:
            text = re.sub(r"^(\s*)buf\s*\(", rf"\1buf #({CLOCK_TO_OUTPUT}) (", text, flags=re.M)
        return path, without_timing_checks(text)

    def output_pins(self, master):
        plain = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        return self.outputs.get(master) or self.outputs.get(plain) or set()


# Drop the timing-check gates of a sequential cell and tie its delayed inputs
# to the pins. Only the specify block reads them, and they cost about a third
# of the simulation time.
def without_timing_checks(text):
    if "delayed_" not in text or "// Timing" not in text:
        return text
    function = text.split("// Timing")[0]
    inputs = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", function, re.M):
        inputs.update(re.findall(r"\w+", declaration))
    delayed = sorted(pin for pin in set(re.findall(r"\bdelayed_(\w+)", function)) if pin in inputs)
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return function.rstrip() + "\n\n" + ties + "endmodule"


def write_cells(netlist, library, path, macro_files):
    masters = sorted({master for master, _ in netlist.instances.values()})
    missing = []
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for primitive in library.primitives.values():
            handle.write(primitive + "\n\n")
        for master in masters:
            origin, text = library.source(master)
            if text is None:
                missing.append(master)
            elif origin not in macro_files:
                handle.write(text + "\n\n")
    return masters, missing


# Index the loads and drivers of every net
def connectivity(netlist, library):
    loads = {}
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        outputs = library.output_pins(master)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs:
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append(("=", left))
        drivers.setdefault(left, []).append(("=", right))
    return loads, drivers


def pin_net(netlist, instance, pin):
    nets = netlist.instances[instance][1].get(pin, [])
    return nets[0] if nets else None


# Find the scan inputs and scan outputs that a net reaches through buffers and inverters
def successors(netlist, loads, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs and current.startswith("scan_out["):
            found.append(("port", current, inversions))
        for instance, pin in loads.get(current, []):
            if instance == "=":
                pending.append((pin, inversions))
                continue
            master = netlist.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif BUFFER.match(master) and pin == "A":
                output = pin_net(netlist, instance, "Y")
                if output:
                    pending.append((output, inversions))
            elif INVERTER.match(master) and pin == "A":
                output = pin_net(netlist, instance, "Y")
                if output:
                    pending.append((output, inversions + 1))
    return found


# Follow a clock pin back through buffers, inverters and root gates to its port
def clock_root(netlist, drivers, net, cache):
    path = []
    while net is not None and net not in netlist.inputs:
        if net in cache:
            break
        path.append(net)
        sources = drivers.get(net, [])
        if len(sources) != 1:
            net = None
            break
        instance, pin = sources[0]
        if instance == "=":
            net = pin
            continue
        master = netlist.instances[instance][0]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pin_net(netlist, instance, "A")
        elif CLOCK_GATE.match(master):
            net = pin_net(netlist, instance, "CLK")
        else:
            net = None
    root = cache.get(net, net)
    for step in path:
        cache[step] = root
    return root


def synchronizer_instances(rtl_folder):
    names = set()
    for path in glob.glob(os.path.join(rtl_folder, "*.v")):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        names.update(re.findall(r"\bsync_cell\b\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text))
    return names


def first_synchronizer_stage(flop, synchronizers):
    parts = flop.split("/")
    return len(parts) >= 2 and parts[-2] in synchronizers and parts[-1].startswith("stage[0]")


def trace(netlist, library, synchronizers):
    loads, drivers = connectivity(netlist, library)
    flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    owner = {}
    clock_cache = {}
    errors = []
    chains = []
    print(f"scan trace: {len(flops)} scan flops, {len(netlist.instances)} instances")

    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        members = []
        inversions = 0
        problem = None
        net = start if start in netlist.inputs else None
        if net is None:
            problem = f"no port {start}"
        while net is not None:
            found = successors(netlist, loads, net)
            if not found:
                where = f"after {members[-1]}" if members else f"at {start}"
                problem = f"broken {where}: it reaches no scan input or scan_out"
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                problem = f"forks after {members[-1] if members else start} into {names}"
                break
            kind, item, hops = found[0]
            inversions += hops
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    problem = f"ends at {item} instead of scan_out[{chain}]"
                break
            if item in owner:
                if owner[item] == chain:
                    problem = f"loops back to {item}"
                else:
                    problem = f"runs into chain {owner[item]} at {item}, so that flop is on two chains"
                break
            owner[item] = chain
            members.append(item)
            inversions += 1
            net = pin_net(netlist, item, "QN")

        # Check the clock and the last flop of a chain that traced whole
        traced = problem is None
        clocks = sorted({clock_root(netlist, drivers, pin_net(netlist, flop, "CLK"), clock_cache) or "none" for flop in members})
        clock = clocks[0] if len(clocks) == 1 else "+".join(clocks)
        last = members[-1] if members else "none"
        if traced and clock != PLANNED_CLOCKS[chain]:
            problem = f"clocked by {clock}, planned on {PLANNED_CLOCKS[chain]}"
        elif traced and first_synchronizer_stage(last, synchronizers):
            problem = f"ends on the first synchronizer stage {last}"
        if problem:
            errors.append(f"chain {chain}: {problem}")
            print(f"scan trace: chain {chain} FAIL, {problem}")
        chains.append({"index": chain, "length": len(members), "inversions": inversions,
                       "clock": clock, "last": last, "traced": traced})

    unowned = [flop for flop in flops if flop not in owner]
    if unowned:
        errors.append(f"{len(unowned)} scan flops are on no chain, such as {unowned[0]}")
        print(f"scan trace: FAIL, {len(unowned)} scan flops on no chain, such as {unowned[0]}")
    return chains, errors


def report(chains):
    print("scan trace: chain lengths and last flops")
    print(f"  {'chain':>5}  {'clock':<9} {'flops':>6}  {'inverting':<9}  {'trace':<5}  last flop")
    for chain in chains:
        inverting = "yes" if chain["inversions"] % 2 else "no"
        status = "ok" if chain["traced"] else "FAIL"
        print(f"  {chain['index']:>5}  {chain['clock']:<9} {chain['length']:>6}  {inverting:<9}  {status:<5}  {chain['last']}")
    samp = [chain["length"] for chain in chains[:16]]
    if samp and min(samp) > 0:
        print(f"scan trace: clk_samp chains {min(samp)} to {max(samp)} flops "
              f"(mean {sum(samp) / len(samp):.1f}, spread {100.0 * (max(samp) - min(samp)) / max(samp):.1f}%), "
              f"clk_reg {chains[16]['length']}, clk_tune {chains[17]['length']}")
    print(f"scan trace: {sum(chain['length'] for chain in chains)} flops on {len(chains)} chains")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist and write the cell models for its simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--macros", default="macros")
    parser.add_argument("--cells", required=True, help="cell models to write")
    parser.add_argument("--chains", required=True, help="chain table to write for the testbench")
    arguments = parser.parse_args()

    # Read the netlist and the cell models
    print(f"scan trace: reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    models = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/verilog/stdcell")
    macro_files = sorted(glob.glob(os.path.join(arguments.macros, "*.v")))
    if not os.path.isdir(models):
        raise SystemExit(f"scan trace: FAIL, no cell models in {models}")
    library = Library(models, macro_files)

    # Write the cell models that the netlist uses
    masters, missing = write_cells(netlist, library, arguments.cells, macro_files)
    print(f"scan trace: wrote {len(masters) - len(missing)} cell models to {arguments.cells}")
    if missing:
        raise SystemExit(f"scan trace: FAIL, no model for {', '.join(missing)}")

    # Trace the chains
    chains, errors = trace(netlist, library, synchronizer_instances(arguments.rtl))
    report(chains)

    # Write the chain table: index, traced length (0 when the trace failed), inversions
    with open(arguments.chains, "w") as handle:
        for chain in chains:
            length = chain["length"] if chain["traced"] else 0
            handle.write(f"{chain['index']} {length} {chain['inversions'] % 2}\n")

    if errors:
        print(f"scan trace: FAIL, {len(errors)} faults")
        return 1
    print("scan trace: every chain runs from its scan_in to its scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
