#!/usr/bin/env python3
# Hand-off view check

import argparse
import fnmatch
import os
import re
import sys

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M7"
SIDE_NAMES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}

GROUPS = [
    ("in_*", ["in_data*", "in_valid"], "input"),
    ("out_*", ["out_data*", "out_valid"], "output"),
    ("reg_* in", ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"], "input"),
    ("reg_* out", ["reg_rdata*", "reg_ack"], "output"),
    ("laser_*", ["laser_*"], "output"),
    ("scan_in", ["scan_in*"], "input"),
    ("scan_out", ["scan_out*"], "output"),
]

failures = []


def verdict(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}", flush=True)
    if not passed:
        failures.append(item)


def progress(text):
    print(f"views: {text}", flush=True)


# Netlist ports

def read_netlist_header(path):
    ports = {}
    declarations = []
    names = []
    declaration = re.compile(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("wire", "assign", "endmodule")):
                break
            match = declaration.match(line)
            if not match:
                continue
            declarations.append(" " + stripped)
            for name in match.group(5).split(","):
                name = name.strip()
                names.append(name)
                if match.group(2):
                    high = int(match.group(3))
                    low = int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
    return ports, declarations, names


# LEF abstract

class Macro:
    def __init__(self):
        self.name = None
        self.block_class = None
        self.width = None
        self.height = None
        self.pins = {}
        self.obstructions = {}


def read_lef(path):
    macros = []
    macro = None
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        text = handle.read()
    statements = [" ".join(part.split()) for part in re.split(r";|\n", text)]
    for statement in statements:
        if not statement or statement.startswith("#"):
            continue
        words = statement.split()
        keyword = words[0]
        if keyword == "MACRO":
            macro = Macro()
            macro.name = words[1]
            macros.append(macro)
        elif macro is None:
            continue
        elif keyword == "CLASS" and pin is None and not in_obstruction:
            macro.block_class = words[1]
        elif keyword == "SIZE":
            macro.width = float(words[1])
            macro.height = float(words[3])
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro.pins[words[1]] = pin
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            coordinates = [float(word) for word in words[1:] if word != "MASK"][-4:]
            box = (min(coordinates[0], coordinates[2]), min(coordinates[1], coordinates[3]),
                   max(coordinates[0], coordinates[2]), max(coordinates[1], coordinates[3]))
            if in_obstruction:
                macro.obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif keyword in ("POLYGON", "PATH"):
            raise ValueError(f"{keyword} shapes are not read by this check")
        elif keyword == "END" and len(words) > 1:
            if pin is not None and words[1] == pin["name"]:
                pin = None
            elif words[1] == macro.name:
                in_obstruction = False
                macro = None
        elif keyword == "END" and in_obstruction:
            in_obstruction = False
    return macros


# Pin plan from the floorplan script

def read_pin_plan(floorplan_path, settings_path):
    with open(settings_path) as handle:
        settings = handle.read()
    layers = {}
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        match = re.search(rf"^\s*set\s+{key}\s+(\S+)", settings, re.M)
        if not match:
            raise ValueError(f"{settings_path} sets no {key}")
        layers[key] = match.group(1)

    with open(floorplan_path) as handle:
        script = handle.read().replace("\\\n", " ")
    lists = {}
    aliases = {}
    for name, patterns in re.findall(r"set\s+(\w+)\s+\[port_names\s+\{([^}]*)\}\]", script):
        lists.setdefault(name, patterns.split())
    for name, source in re.findall(r"set\s+(\w+)\s+\[lrange\s+\$(\w+)", script):
        if name != source:
            aliases[name] = source

    def resolve(variable):
        seen = set()
        while variable not in lists and variable in aliases and variable not in seen:
            seen.add(variable)
            variable = aliases[variable]
        if variable not in lists:
            raise ValueError(f"cannot tell which ports ${variable} holds in {floorplan_path}")
        return lists[variable]

    plan = []
    constraint = re.compile(
        r"set_io_pin_constraint\s+-pin_names\s+(\[port_names\s+\{[^}]*\}\]|\$\w+|[\w\[\]]+)\s+-region\s+(left|right|top|bottom):")
    for names, side in constraint.findall(script):
        if names.startswith("[port_names"):
            patterns = re.search(r"\{([^}]*)\}", names).group(1).split()
        elif names.startswith("$"):
            patterns = resolve(names[1:])
        else:
            patterns = [names]
        layer = layers["pin_layer_horizontal"] if side in ("left", "right") else layers["pin_layer_vertical"]
        plan.append((patterns, SIDE_NAMES[side], layer))
    if not plan:
        raise ValueError(f"no set_io_pin_constraint found in {floorplan_path}")
    side_layers = {"west": layers["pin_layer_horizontal"], "east": layers["pin_layer_horizontal"],
                   "north": layers["pin_layer_vertical"], "south": layers["pin_layer_vertical"]}
    return plan, side_layers


def sides_touched(box, width, height, slack=0.0005):
    sides = set()
    if box[0] <= slack:
        sides.add("west")
    if box[2] >= width - slack:
        sides.add("east")
    if box[1] <= slack:
        sides.add("south")
    if box[3] >= height - slack:
        sides.add("north")
    return sides


def uncovered_area(outline, boxes):
    xs = sorted({outline[0], outline[2]} | {x for box in boxes for x in (box[0], box[2])
                                             if outline[0] <= x <= outline[2]})
    missing = 0.0
    for left, right in zip(xs, xs[1:]):
        if right - left <= 0:
            continue
        middle = (left + right) / 2
        spans = sorted((max(box[1], outline[1]), min(box[3], outline[3])) for box in boxes
                       if box[0] <= middle <= box[2] and box[3] > outline[1] and box[1] < outline[3])
        reach = outline[1]
        for bottom, top in spans:
            if bottom > reach:
                missing += (bottom - reach) * (right - left)
            reach = max(reach, top)
        if reach < outline[3]:
            missing += (outline[3] - reach) * (right - left)
    return missing


def check_abstract(arguments):
    work = arguments.work
    os.makedirs(work, exist_ok=True)

    # Read the netlist's ports
    netlist_path = os.path.join(arguments.views, "doppler_tracker.v")
    progress(f"reading the ports of {netlist_path}")
    ports, declarations, names = read_netlist_header(netlist_path)
    verdict(bool(ports), "netlist", f"{len(ports)} port bits in module doppler_tracker")
    if not ports:
        return

    # Read the abstract
    lef_path = os.path.join(arguments.views, "doppler_tracker.lef")
    progress(f"reading {lef_path}")
    macros = [macro for macro in read_lef(lef_path) if macro.name == "doppler_tracker"]
    verdict(len(macros) == 1, "lef macro", f"{len(macros)} MACRO doppler_tracker")
    if not macros:
        return
    macro = macros[0]
    verdict(macro.block_class == "BLOCK" and macro.width and macro.height, "lef outline",
            f"CLASS {macro.block_class}, SIZE {macro.width} by {macro.height} um")

    # Compare pins with ports, names and directions
    signal_pins = {name: pin for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    verdict(not missing and not extra, "lef pins",
            f"{len(signal_pins)} signal pins, {len(ports)} netlist ports"
            + (f"; missing from the LEF: {' '.join(missing[:8])}" if missing else "")
            + (f"; not in the netlist: {' '.join(extra[:8])}" if extra else ""))
    wrong_direction = sorted(name for name in set(ports) & set(signal_pins)
                             if signal_pins[name]["direction"] != ports[name])
    verdict(not wrong_direction, "lef directions",
            "every pin as in the netlist" if not wrong_direction else
            "differ on " + " ".join(f"{name} ({signal_pins[name]['direction']} against {ports[name]})"
                                    for name in wrong_direction[:8]))

    # Check each pin's side and layer against the plan
    plan, side_layers = read_pin_plan(arguments.floorplan, arguments.settings)
    progress(f"pin plan from {arguments.floorplan}: " + ", ".join(
        f"{' '.join(patterns)} {side} {layer}" for patterns, side, layer in plan))
    placement_faults = []
    unplanned = []
    checked = 0
    for name in sorted(signal_pins):
        expected = [(side, layer) for patterns, side, layer in plan
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        shapes = signal_pins[name]["shapes"]
        if not shapes:
            placement_faults.append(f"{name} has no shape")
            continue
        layers = {layer for layer, box in shapes}
        sides = set()
        for layer, box in shapes:
            sides |= sides_touched(box, macro.width, macro.height)

        # Hold a pin that the plan leaves to the placer to the layer of the side it landed on
        if not expected:
            unplanned.append(name)
            expected = [(side, side_layers[side]) for side in sides]
        checked += 1
        if not any(side in sides and layers == {layer} for side, layer in expected):
            wanted = " or ".join(f"{side} on {layer}" for side, layer in expected)
            found = f"{'/'.join(sorted(sides)) or 'inside'} on {'/'.join(sorted(layers))}"
            placement_faults.append(f"{name} is {found}, planned {wanted}")
    verdict(not placement_faults, "pin sides and layers",
            f"{checked} pins on their planned side and layer" if not placement_faults else
            f"{len(placement_faults)} pins off the plan: " + "; ".join(placement_faults[:6]))
    if unplanned:
        progress(f"no side planned for {' '.join(unplanned[:8])}, so only their layer was checked")

    # Check the supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro.pins.get(name)
        if pin is None:
            verdict(False, f"supply {name}", "no such pin in the LEF")
            continue
        layers = sorted({layer for layer, box in pin["shapes"]})
        straps = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER
                  and box[3] - box[1] >= 0.9 * macro.height]
        verdict(pin["use"] == use and layers == [SUPPLY_LAYER] and straps, f"supply {name}",
                f"USE {pin['use']}, shapes on {' '.join(layers) or 'no layer'}, {len(straps)} full-height straps on {SUPPLY_LAYER}")

    # Check the obstructions over each routing layer
    # Covered means that the OBS rectangles and the pin shapes of a layer together leave no
    # part of the outline open, so that no chip route can enter the block on that layer.
    outline = (0.0, 0.0, macro.width, macro.height)
    open_layers = []
    for layer in ROUTING_LAYERS:
        boxes = list(macro.obstructions.get(layer, []))
        boxes += [box for pin in macro.pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        gap = uncovered_area(outline, boxes)
        if gap > 1e-6:
            open_layers.append(f"{layer} ({gap:.3f} um2 open)")
    verdict(not open_layers, "lef obstructions",
            f"OBS with the pin shapes covers the outline on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}"
            if not open_layers else "outline open on " + ", ".join(open_layers))

    # Write the port list and the wrapper for the timing sessions
    with open(os.path.join(work, "ports.txt"), "w") as handle:
        for name, direction in ports.items():
            handle.write(f"{direction} {name}\n")
    write_wrapper(declarations, names, os.path.join(work, "wrapper.v"))
    progress(f"wrote {work}/ports.txt and {work}/wrapper.v")


def write_wrapper(declarations, names, wrapper_path):
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(wrapper_path, "w") as handle:
        handle.write("// Generated by scripts/check_views.py from the block's netlist\n")
        handle.write(f"module doppler_tracker_wrapper ({', '.join(names)});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write(f" doppler_tracker block (\n    {connections});\nendmodule\n")


# Boundary comparison

# Table interpolation between load points, in ps
INTERPOLATION_ALLOWANCE = 3.0

LABELS = {"setup_required": "input setup required", "hold_required": "input hold required",
          "max_arrival": "clock to output", "min_arrival": "early clock to output"}


def read_derate_spread(sdc_path):
    with open(sdc_path) as handle:
        text = handle.read()
    early = re.search(r"^\s*set_timing_derate\s+-early\s+([0-9.]+)\s*$", text, re.M)
    late = re.search(r"^\s*set_timing_derate\s+-late\s+([0-9.]+)\s*$", text, re.M)
    if not early or not late:
        raise ValueError(f"no block-wide early and late derates in {sdc_path}")
    return max(1.0 - float(early.group(1)), float(late.group(1)) - 1.0)


def read_figures(path):
    figures = {}
    inside = {}
    estimates = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "sram":
                estimates.add((words[1], words[2]))
            elif words[0] == "inside":
                inside[(words[1], words[2])] = float(words[3])
            else:
                figures[(words[0], words[1])] = float(words[2])
    return figures, inside, estimates


def worst(values, quantity):
    if quantity in ("setup_required", "min_arrival"):
        return min(values)
    return max(values)


def tolerance_of(quantity, inside, spread):
    # OpenSTA derates the model's delay arcs but not its setup and hold arcs, so at the inputs
    # the model misses the OCV that the flat block puts on its clock insertion and path.
    if quantity in ("setup_required", "hold_required"):
        return spread * inside + INTERPOLATION_ALLOWANCE
    if quantity == "max_arrival":
        return INTERPOLATION_ALLOWANCE
    return None


def compare(arguments):
    spread = read_derate_spread(os.path.join(arguments.views, "doppler_tracker_model.sdc"))
    progress(f"tolerance at the inputs: {100 * spread:.0f}% of the flat in-block delay (clock insertion plus path) "
             f"and {INTERPOLATION_ALLOWANCE:.0f} ps; clock to output: {INTERPOLATION_ALLOWANCE:.0f} ps")
    ports = {}
    with open(os.path.join(arguments.work, "ports.txt")) as handle:
        for line in handle:
            direction, name = line.split()
            ports[name] = direction
    for corner in arguments.corners:
        flat_path = os.path.join(arguments.work, f"flat_{corner}.txt")
        model_path = os.path.join(arguments.work, f"model_{corner}.txt")
        if not os.path.exists(flat_path) or not os.path.exists(model_path):
            verdict(False, f"boundary {corner}", "no figures from one of the timing sessions")
            continue
        flat, inside, estimates = read_figures(flat_path)
        model, _, _ = read_figures(model_path)
        print(f"\nBoundary at {corner} under the model SDC, ps. Flat: routed block with its SPEF. "
              f"Model: wrapper around doppler_tracker_{corner}.lib.")
        print(f"{'group':<10} {'figure':<22} {'ports':>5} {'flat':>8} {'model':>8} {'diff':>7}"
              f" {'port diff':>10} {'tol':>6}  port")
        early_offsets = []
        for group, patterns, direction in GROUPS:
            members = [name for name in ports if ports[name] == direction
                       and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            quantities = ["setup_required", "hold_required"] if direction == "input" else ["max_arrival", "min_arrival"]
            for quantity in quantities:
                paired = [name for name in members if (name, quantity) in flat and (name, quantity) in model]
                one_sided = [name for name in members if ((name, quantity) in flat) != ((name, quantity) in model)]
                if one_sided:
                    where = sorted({"flat only" if (name, quantity) in flat else "model only" for name in one_sided})
                    verdict(False, f"boundary {corner} {group}",
                            f"{LABELS[quantity]} of {len(one_sided)} ports in one view ({', '.join(where)}): {' '.join(one_sided[:4])}")
                if not paired:
                    if not one_sided:
                        print(f"{group:<10} {LABELS[quantity]:<22} {len(members):>5}   unconstrained in both views")
                    continue
                differences = {name: model[(name, quantity)] - flat[(name, quantity)] for name in paired}
                flat_worst = worst([flat[(name, quantity)] for name in paired], quantity)
                model_worst = worst([model[(name, quantity)] for name in paired], quantity)
                note = "  (estimate: through a typical-only SRAM view)" if any(
                    (name, quantity) in estimates for name in paired) else ""
                if quantity == "min_arrival":
                    largest = max(paired, key=lambda name: differences[name])
                    early_offsets.append((differences[largest], largest))
                    print(f"{group:<10} {LABELS[quantity]:<22} {len(paired):>5} {flat_worst:>8.1f} {model_worst:>8.1f}"
                          f" {model_worst - flat_worst:>+7.1f} {differences[largest]:>+10.1f} {'-':>6}  {largest}, not judged{note}",
                          flush=True)
                    continue
                margins = {name: tolerance_of(quantity, inside.get((name, quantity), 0.0), spread) - abs(differences[name])
                           for name in paired}
                closest = min(margins, key=lambda name: margins[name])
                tolerance = margins[closest] + abs(differences[closest])
                print(f"{group:<10} {LABELS[quantity]:<22} {len(paired):>5} {flat_worst:>8.1f} {model_worst:>8.1f}"
                      f" {model_worst - flat_worst:>+7.1f} {differences[closest]:>+10.1f} {tolerance:>6.1f}  {closest}{note}",
                      flush=True)
                if margins[closest] < 0:
                    verdict(False, f"boundary {corner} {group}",
                            f"{LABELS[quantity]} of {closest} differs by {differences[closest]:+.1f} ps, tolerance {tolerance:.1f} ps")
        if early_offsets:
            offset, port = max(early_offsets)
            progress(f"the model has one clock-to-output arc for each output, the late one, so its early figure is that arc "
                     f"with the early derate: up to {offset:+.1f} ps later than the flat block ({port}) at {corner}; "
                     f"take hold at a receiving block from the flat figures")
        if not estimates:
            progress(f"no boundary path at {corner} passes through an SRAM, so no figure rests on a typical-only view")
        print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["abstract", "compare"])
    parser.add_argument("--views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--floorplan", default="flow/floorplan.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    arguments = parser.parse_args()
    try:
        if arguments.step == "abstract":
            check_abstract(arguments)
        else:
            compare(arguments)
    except (OSError, ValueError, IndexError) as error:
        verdict(False, arguments.step, f"cannot finish: {error}")
    if failures:
        print(f"views: {len(failures)} failed in {arguments.step}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
