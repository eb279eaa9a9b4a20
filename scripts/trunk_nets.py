#!/usr/bin/env python3
# ------------------------------------------------------------------
# trunk_nets.py   Capacitance of each pclk trunk net from the SPEF
# ------------------------------------------------------------------
"""Adds to each line of the trunk net list (scripts/trunk_nets.tcl) the
net's total capacitance and its coupling share from the extraction, and
prints the nets without their rule against those with it over the same
span range. A trunk net missing from the SPEF, an unparsed capacitance
line, or a list with no trunk net stops the script.

With SCALED_SPEF, it also writes a copy of the SPEF in which every
capacitance of each net without its rule is scaled so that the net's
total is what the nets with the rule carry at its span (their median
capacitance per um); timing that copy against the SPEF gives the delay
that the lost rule costs. Only the net's own section is scaled: the
timer, which reads no coupling as such, grounds each coupling capacitance
on the net in whose section it stands, so the neighbours' timing is the
same in both files.

Usage: trunk_nets.py TRUNK_CSV SPEF OUT_CSV [SCALED_SPEF]
"""
import csv
import statistics
import sys


def read_spef(path, wanted):
    """Total and coupling capacitance (fF) of the wanted nets."""
    names = {}
    result = {}
    cap_scale = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                unit = {"PF": 1e3, "FF": 1.0}.get(fields[2].upper())
                if unit is None:
                    sys.exit(f"trunk_nets: unknown capacitance unit {fields[2]}")
                cap_scale = float(fields[1]) * unit
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(fields) == 2 \
                    and key[1:].isdigit():
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                section = "net"
                name = names.get(fields[1], fields[1].replace("\\", ""))
                current = name if name in wanted else None
                if current:
                    result[current] = {"total": float(fields[2]) * cap_scale, "coupling": 0.0}
            elif key in ("*CONN", "*RES"):
                section = "skip"
            elif key == "*END":
                section = None
                current = None
            elif key == "*CAP":
                section = "cap"
            elif section == "cap" and current:
                if len(fields) == 4:
                    try:
                        result[current]["coupling"] += float(fields[3]) * cap_scale
                    except ValueError:
                        sys.exit(f"trunk_nets: unparsed capacitance line: {line.strip()}")
                elif len(fields) != 3:
                    sys.exit(f"trunk_nets: unparsed capacitance line: {line.strip()}")
    if cap_scale is None:
        sys.exit("trunk_nets: no *C_UNIT in the SPEF")
    return result


def write_scaled(path, out_path, factors):
    """Copy of the SPEF with the capacitances of some nets scaled."""
    names = {}
    ids = {}
    factor = None
    section = None
    with open(path) as spef, open(out_path, "w") as out:
        for line in spef:
            fields = line.split()
            key = fields[0] if fields else ""
            if key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(fields) == 2 \
                    and key[1:].isdigit():
                name = fields[1].replace("\\", "")
                if name in factors:
                    ids[key] = name
            elif key == "*D_NET":
                section = "net"
                name = ids.get(fields[1], fields[1].replace("\\", ""))
                factor = factors.get(name)
                if factor is not None:
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:g}\n"
            elif key == "*CAP":
                section = "cap"
            elif key in ("*CONN", "*RES"):
                section = "skip"
            elif key == "*END":
                section = None
                factor = None
            elif section == "cap" and factor is not None and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields) + "\n"
            out.write(line)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        nets = list(csv.DictReader(handle))
    if not nets:
        sys.exit("trunk_nets: no trunk net in the list")
    caps = read_spef(sys.argv[2], {net["net"] for net in nets})
    missing = [net["net"] for net in nets if net["net"] not in caps]
    if missing:
        sys.exit(f"trunk_nets: {len(missing)} trunk nets not in the SPEF, first {missing[0]}")
    with open(sys.argv[3], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "rule", "driver", "sinks", "span_um", "total_ff",
                         "ff_per_um", "coupling_share"])
        for net in nets:
            cap = caps[net["net"]]
            span = float(net["span_um"])
            net["total"] = cap["total"]
            net["density"] = cap["total"] / span if span > 0 else 0.0
            net["share"] = cap["coupling"] / cap["total"] if cap["total"] > 0 else 0.0
            writer.writerow([net["net"], net["rule"], net["driver"], net["sinks"],
                             f"{span:.2f}", f"{cap['total']:.2f}", f"{net['density']:.3f}",
                             f"{100 * net['share']:.1f}%"])
    without = [net for net in nets if net["rule"] == "none"]
    factors = {}
    print(f"trunk_nets: {len(nets)} trunk nets, {len(without)} without their rule")
    for net in without:
        span = float(net["span_um"])
        peers = [peer for peer in nets if peer["rule"] != "none"
                 and abs(float(peer["span_um"]) - span) <= max(10.0, 0.3 * span)]
        print(f"  {net['net']}: span {span:.1f} um, {net['total']:.2f} fF, "
              f"{net['density']:.3f} fF/um, coupling {100 * net['share']:.1f}%, driver {net['driver']}")
        if peers:
            density = statistics.median(peer["density"] for peer in peers)
            share = statistics.median(peer["share"] for peer in peers)
            print(f"    {len(peers)} nets with the rule and spans within "
                  f"{max(10.0, 0.3 * span):.1f} um: median {density:.3f} fF/um, "
                  f"median coupling {100 * share:.1f}%; at that density "
                  f"{density * span:.2f} fF")
            factors[net["net"]] = density * span / net["total"]
        else:
            print("    no net with the rule has a span in that range")
    if len(sys.argv) == 5:
        if len(factors) != len(without):
            sys.exit("trunk_nets: a net without its rule has no peer to scale it to")
        write_scaled(sys.argv[2], sys.argv[4], factors)
        for name, factor in factors.items():
            print(f"  {name}: capacitance scaled by {factor:.3f} in {sys.argv[4]}")


main()
