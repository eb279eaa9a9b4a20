#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_gap.py   Sorts the nets of an ECO round by what its route did
# ------------------------------------------------------------------
#
# Usage: eco_gap.py BEFORE.spef AFTER.spef REPAIR.spef MERGED.spef
#        eco_gap.py --compare REPAIR.end HYBRID.end EXTRACTED.end
#
# BEFORE.spef is the extraction that an ECO round's repair read, and
# AFTER.spef the extraction of the round's route. Each net of AFTER is
# put in one class:
#
#   new         not in BEFORE: a net that the repair made
#   repaired    other connections or other cells on its pins: a net that
#               the repair changed, which it timed with the placement
#               estimate (flow/eco.tcl, load_parasitics)
#   rerouted    the same connections and cells, another resistor
#               network: wire that the route laid again
#   coupling    the same connections, cells and resistors, other
#               capacitance: its wire stayed, and its coupling changed
#               with rerouted neighbours
#   same        the same connections, resistors and capacitances
#
# Both outputs write every name out (no name map). REPAIR.spef holds the
# sections of BEFORE for every net of the last three classes: read over
# the placement estimate, it gives the timer what the repair saw when it
# stopped. MERGED.spef holds the sections of AFTER for the first three
# classes and of BEFORE for the last two: the round's route with each
# wire that stayed at the coupling that the repair read. So the gap
# between repair and extraction splits into the estimate's error on the
# nets that the round changed (REPAIR against MERGED) and the coupling
# that their new wire gave the nets beside them (MERGED against AFTER);
# see scripts/eco_gap.tcl. MERGED.spef.classes lists each net's class.
#
# With --compare it reads the endpoint lists that scripts/eco_gap.tcl
# wrote for the three views and prints each view's WNS and TNS and the
# worst endpoints of the last view with their slack in each view.
#
# Names are compared after the name map of each file is applied. A
# section that cannot be parsed, a name that the map lacks or a file
# without nets stops the script with status 1.

import hashlib
import re
import sys


class SpefError(Exception):
    pass


def read_sections(path):
    """Yield ("header", lines, name_map) once, then ("net", key, lines,
    name_map) for each D_NET section."""
    header = []
    name_map = {}
    in_map = False
    net_lines = None
    net_key = None
    seen_net = False
    with open(path) as spef:
        for line in spef:
            if net_lines is not None:
                net_lines.append(line)
                if line.startswith("*END"):
                    yield ("net", net_key, net_lines, name_map)
                    net_lines = None
                continue
            if line.startswith("*D_NET"):
                if not seen_net:
                    if not name_map:
                        raise SpefError(f"{path}: no name map before the first net")
                    yield ("header", header, name_map)
                    seen_net = True
                fields = line.split()
                if len(fields) != 3:
                    raise SpefError(f"{path}: cannot parse {line.strip()}")
                net_key = fields[1]
                net_lines = [line]
                continue
            stripped = line.strip()
            if seen_net:
                if stripped:
                    raise SpefError(f"{path}: unexpected line between nets: {stripped}")
                continue
            header.append(line)
            if stripped == "*NAME_MAP":
                in_map = True
            elif in_map and stripped:
                if not re.match(r"\*\d+ ", stripped):
                    in_map = False
                else:
                    key, _, value = stripped.partition(" ")
                    name_map[key] = value.strip()
    if net_lines is not None:
        raise SpefError(f"{path}: net {net_key} has no *END")
    if not seen_net:
        raise SpefError(f"{path}: no nets")


TOKEN = re.compile(r"\*\d+")


def resolve(text, name_map, path):
    def sub(match):
        key = match.group(0)
        if key not in name_map:
            raise SpefError(f"{path}: {key} is not in the name map")
        return name_map[key]
    return TOKEN.sub(sub, text)


def digest(lines, name_map, path):
    """Digests of a net's connections, resistors and capacitances."""
    part = None
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    for line in lines[1:]:
        stripped = line.strip()
        if stripped in parts:
            part = stripped
            continue
        if stripped == "*END":
            break
        if not stripped:
            continue
        if part is None:
            raise SpefError(f"{path}: line outside a section: {stripped}")
        fields = stripped.split()
        if part == "*CONN":
            parts[part].append(resolve(" ".join(fields), name_map, path))
        else:
            # Drop the running index; keep nodes and value.
            parts[part].append(resolve(" ".join(fields[1:]), name_map, path))
    total = float(lines[0].split()[2])
    result = {}
    for key, values in parts.items():
        result[key] = hashlib.sha1("\n".join(sorted(values)).encode()).hexdigest()
    return result, total


def index(path):
    nets = {}
    header = None
    for item in read_sections(path):
        if item[0] == "header":
            header = item[1]
            continue
        _, key, lines, name_map = item
        name = resolve(key, name_map, path)
        nets[name] = digest(lines, name_map, path)
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets, header


def resolved_header(lines, name_map, path):
    """The header without its name map, every mapped name written out."""
    out = []
    in_map = False
    for line in lines:
        stripped = line.strip()
        if stripped == "*NAME_MAP":
            in_map = True
            continue
        if in_map:
            if not stripped or re.match(r"\*\d+ ", stripped):
                continue
            in_map = False
        out.append(resolve(line, name_map, path))
    return out


KINDS = ("new", "repaired", "rerouted", "coupling", "same")


def classify(name, parts, total, before):
    if name not in before:
        return "new", 0.0
    old, old_total = before[name]
    if old["*CONN"] != parts["*CONN"]:
        return "repaired", 0.0
    if old["*RES"] != parts["*RES"]:
        return "rerouted", 0.0
    if old["*CAP"] != parts["*CAP"]:
        return "coupling", total - old_total
    return "same", 0.0


def read_end(path):
    """The endpoint list of one view (scripts/eco_gap.tcl)."""
    with open(path) as handle:
        first = handle.readline().split()
        if len(first) != 7 or first[0] != "#" or first[1] != "view" or first[3] != "WNS" or first[5] != "TNS":
            raise SpefError(f"{path}: no view line")
        view, wns, tns = first[2], float(first[4]), float(first[6])
        slacks = {}
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise SpefError(f"{path}: cannot parse {line.strip()}")
            slacks[fields[0]] = float(fields[1])
    return view, wns, tns, slacks


def compare(paths, count=12):
    """Prints each view's WNS and TNS and the worst endpoints of the last
    view with their slack in every view."""
    views = [read_end(path) for path in paths]
    print(f"{'view':12s} {'WNS (ps)':>10s} {'TNS (ps)':>10s}")
    for view, wns, tns, _ in views:
        print(f"{view:12s} {wns:10.1f} {tns:10.1f}")
    print()
    last = views[-1][3]
    worst = sorted(last, key=last.get)[:count]
    width = max([len("endpoint")] + [len(pin) for pin in worst])
    print(f"{'endpoint':{width}s}" + "".join(f" {view:>10s}" for view, _, _, _ in views))
    for pin in worst:
        cells = []
        for _, _, _, slacks in views:
            cells.append(f"{slacks[pin]:10.1f}" if pin in slacks else f"{'> +60':>10s}")
        print(f"{pin:{width}s} " + " ".join(cells))


def main(argv):
    if len(argv) == 5 and argv[1] == "--compare":
        try:
            compare(argv[2:])
        except (OSError, SpefError, ValueError) as error:
            print(f"eco_gap: {error}", file=sys.stderr)
            return 1
        return 0
    if len(argv) != 5:
        print("usage: eco_gap.py BEFORE.spef AFTER.spef REPAIR.spef MERGED.spef", file=sys.stderr)
        return 1
    before_path, after_path, repair_path, merged_path = argv[1:]
    try:
        before, _ = index(before_path)
        classes = {}
        counts = dict.fromkeys(KINDS, 0)
        coupling_change = 0.0
        header = None
        taken = []
        for item in read_sections(after_path):
            if item[0] == "header":
                header = resolved_header(item[1], item[2], after_path)
                continue
            _, key, lines, name_map = item
            name = resolve(key, name_map, after_path)
            parts, total = digest(lines, name_map, after_path)
            kind, change = classify(name, parts, total, before)
            coupling_change += change
            counts[kind] += 1
            classes[name] = kind
            if kind in ("new", "repaired", "rerouted"):
                taken.append([resolve(line, name_map, after_path) for line in lines])
        in_repair = 0
        in_merged = 0
        with open(repair_path, "w") as repair, open(merged_path, "w") as merged:
            for out in (repair, merged):
                out.writelines(header)
                out.write("\n")
            for item in read_sections(before_path):
                if item[0] == "header":
                    continue
                _, key, lines, name_map = item
                name = resolve(key, name_map, before_path)
                kind = classes.get(name)
                if kind in ("rerouted", "coupling", "same"):
                    text = [resolve(line, name_map, before_path) for line in lines]
                    repair.writelines(text)
                    repair.write("\n")
                    in_repair += 1
                    if kind != "rerouted":
                        merged.writelines(text)
                        merged.write("\n")
                        in_merged += 1
            for lines in taken:
                merged.writelines(lines)
                merged.write("\n")
                in_merged += 1
        gone = sum(1 for name in before if name not in classes)
    except (OSError, SpefError, ValueError, IndexError) as error:
        print(f"eco_gap: {error}", file=sys.stderr)
        return 1
    if in_merged != len(classes) or in_repair != counts["rerouted"] + counts["coupling"] + counts["same"]:
        print(f"eco_gap: wrote {in_merged} and {in_repair} nets for {len(classes)}", file=sys.stderr)
        return 1
    print(f"nets in the round's extraction: {len(classes)}")
    for kind in KINDS:
        print(f"  {kind:9s} {counts[kind]}")
    print(f"nets of the repair's extraction that are gone: {gone}")
    print(f"coupling nets, net change of total capacitance: {coupling_change * 1000:+.1f} fF")
    with open(merged_path + ".classes", "w") as out:
        for name in sorted(classes):
            out.write(f"{classes[name]} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
