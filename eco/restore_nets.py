#!/usr/bin/env python3
"""Neighbours that the ECO's detailed route changed, with their 1.0 and their ECO'd wiring.

    restore_nets.py OLD_DEF NEW_DEF ECO_NAMES OUT_DIR      the nets to put back (eco/restore.tcl)
    restore_nets.py --subset DEF NAMES OUT_DEF             some nets of a DEF that this script wrote

OLD_DEF is the 1.0 final DEF and NEW_DEF the ECO'd layout's; ECO_NAMES lists the nets that the ECO
routed, one a line. A net outside that list whose routing statement differs between the two DEFs is
a neighbour that the router changed. OUT_DIR gets restore.def (their 1.0 wiring), undo.def (their
ECO'd wiring) and restore.txt (their names), each DEF holding only a NETS section with the routing
of each net, as read_def -floorplan_initialize reads it back into a loaded database.
"""
import re
import sys

HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Header lines and, for every net, its name as written and its routing statement."""
    header = []
    nets = {}
    with open(path) as file:
        text = file.read()
    for line in text.splitlines():
        if line.startswith(HEADER_KEYS):
            header.append(line)
        if line.startswith("NETS"):
            break
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"restore_nets: no NETS section in {path}")
    for entry in re.split(r"^\s*- ", text[start.end():end.start()], flags=re.M)[1:]:
        entry = entry.strip()
        if not entry.endswith(";"):
            sys.exit(f"restore_nets: a net entry without its end in {path}: {entry[:80]}")
        name = entry.split(None, 1)[0]
        routing = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) .*?;\s*$", entry, re.S)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry[:routing.start()] if routing else entry)
        nets[plain(name)] = (name, routing.group(0) if routing else None, rule.group(1) if rule else None)
    return header, nets


def write_def(path, header, entries):
    with open(path, "w") as file:
        file.write("\n".join(header) + "\n")
        file.write(f"NETS {len(entries)} ;\n")
        for name, routing, rule in entries:
            # A net's wires follow its non-default rule only where the statement names the rule;
            # read without it, every segment comes back at the default width (TAPER)
            file.write(f"- {name} + NONDEFAULTRULE {rule} {routing}\n" if rule else f"- {name} {routing}\n")
        file.write("END NETS\nEND DESIGN\n")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--subset":
        header, nets = read_def(sys.argv[2])
        with open(sys.argv[3]) as file:
            wanted = [plain(line.strip()) for line in file if line.strip()]
        missing = [name for name in wanted if name not in nets]
        if missing:
            sys.exit(f"restore_nets: {len(missing)} nets not in {sys.argv[2]}, {missing[0]} first")
        write_def(sys.argv[4], header, [nets[name] for name in wanted])
        print(f"restore_nets: {len(wanted)} nets written to {sys.argv[4]}")
        return
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    old_def, new_def, eco_names, out_dir = sys.argv[1:]
    header, old = read_def(old_def)
    _, new = read_def(new_def)
    with open(eco_names) as file:
        ours = {plain(line.strip()) for line in file if line.strip()}
    changed = []
    for key, (name, routing, _) in sorted(new.items()):
        if key in ours or key not in old:
            continue
        old_routing = old[key][1]
        if routing != old_routing and routing is not None and old_routing is not None:
            changed.append(key)
    write_def(f"{out_dir}/restore.def", header, [old[key] for key in changed])
    write_def(f"{out_dir}/undo.def", header, [new[key] for key in changed])
    with open(f"{out_dir}/restore.txt", "w") as file:
        file.write("".join(old[key][0] + "\n" for key in changed))
    print(f"restore_nets: {len(new)} nets in the ECO'd layout, {len(ours)} routed by the ECO, "
          f"{len(changed)} others changed by the router")


if __name__ == "__main__":
    main()
