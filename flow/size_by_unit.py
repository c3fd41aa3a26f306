#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

USAGE = """\
Cells and flops of the synthesized netlist by unit of the top level.

The netlist is flat. Flops, clock gates and SRAMs keep the name of the net they drive, which carries the unit's
instance path (u_scheduler.user_phase_q[5]) or, for a unit's output, the top-level net or the input port of the
unit that reads it. Those names are traced through the port lists of the RTL to the unit that drives the net.
The gates that ABC names by number are given the unit that their fanout reaches: each gate takes the mean of its
loads, a register, clock gate, SRAM or output port counting for its own unit, so a gate between two units goes
with the side that most of its cone ends in.

sg13g2_buf_* cells are counted apart as ABC's buffers, which the floorplan stage removes, so the column without
them sums to the count that the floorplan stage prints.
"""

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
TOP = "top level"


def fail(message):
    print(f"size_by_unit: FAIL {message}")
    sys.exit(1)


def base(name):
    return re.sub(r"\[[^\]]*\]$", "", name)


# RTL PORTS AND TOP-LEVEL CONNECTIONS
def read_ports(rtl_dir):
    directions = {}
    for path in sorted(rtl_dir.glob("*.sv")):
        text = path.read_text()
        for module, header in re.findall(r"^module\s+(\w+)(.*?)^\);", text, re.M | re.S):
            ports = {}
            for direction, name in re.findall(r"^\s*(input|output)\b[^,;/]*?(\w+)\s*,?\s*(?://.*)?$", header, re.M):
                ports[name] = direction
            directions[module] = ports
    return directions


def read_top(rtl_dir, top):
    text = (rtl_dir / f"{top}.sv").read_text()
    instances = {}
    for module, name, body in re.findall(r"^\s*(che_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", text, re.M | re.S):
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", body))
        instances[name] = (module, connections)
    return instances


def unit_finder(instances, directions):
    drivers = {}
    for name, (module, connections) in instances.items():
        for port, expression in connections.items():
            if directions.get(module, {}).get(port) == "output" and re.fullmatch(r"\w+", expression):
                drivers[expression] = name

    def unit_of(cell_name):
        path = re.sub(r"\$.*$", "", cell_name.lstrip("\\")).split(".")
        if path[0] in instances:
            module, connections = instances[path[0]]
            if len(path) == 2 and directions.get(module, {}).get(base(path[1])) == "input":
                return drivers.get(base(connections.get(base(path[1]), "")), TOP)
            return path[0]
        return drivers.get(base(path[0]), TOP)

    return unit_of, drivers


# NETLIST
def read_netlist(path):
    text = path.read_text()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        fail(f"{path} holds no module")
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
        outputs.add(declaration)
    cells = []
    for kind, name, body in re.findall(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S):
        pins = []
        for pin, expression in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            for net in expression.strip("{} \n").split(","):
                net = re.sub(r"\s+", "", net).lstrip("\\")
                if net and not re.match(r"\d+'", net):
                    pins.append((pin, net))
        cells.append((kind, name, pins))
    return module.group(1), outputs, cells


def is_register(kind):
    return kind.startswith("RM_") or re.match(r"sg13g2_(s?dfrbp|slgcp)", kind) is not None


def attribute(cells, outputs, unit_of, drivers):
    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for index, (kind, name, pins) in enumerate(cells):
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                driven[index].append(net)
            else:
                loads[net].append(index)

    fixed = {}
    for index, (kind, name, pins) in enumerate(cells):
        if is_register(kind):
            fixed[index] = unit_of(name)

    share = {}
    for start in range(len(cells)):
        if start in fixed or start in share:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in share:
                continue
            if not expanded:
                stack.append((index, True))
                for net in driven[index]:
                    stack.extend((load, False) for load in loads[net] if load not in fixed and load not in share)
                continue
            total = collections.Counter()
            count = 0
            for net in driven[index]:
                if base(net) in outputs:
                    total[drivers.get(base(net), TOP)] += 1.0
                    count += 1
                for load in loads[net]:
                    count += 1
                    if load in fixed:
                        total[fixed[load]] += 1.0
                    else:
                        for unit, weight in share.get(load, {}).items():
                            total[unit] += weight
            share[index] = {unit: weight / count for unit, weight in total.items()} if count else {}

    units = {}
    for index in range(len(cells)):
        if index in fixed:
            units[index] = fixed[index]
        elif share[index]:
            units[index] = max(sorted(share[index]), key=lambda unit: share[index][unit])
        else:
            units[index] = TOP
    return units


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", type=Path, help="synthesized netlist, e.g. build/che/1_synth.v")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="folder of the RTL (default rtl)")
    parser.add_argument("--groups", type=int, default=0, help="also list each unit's N largest flop groups")
    arguments = parser.parse_args()
    if not arguments.netlist.is_file():
        fail(f"{arguments.netlist} not found")

    top, outputs, cells = read_netlist(arguments.netlist)
    instances = read_top(arguments.rtl, top)
    if not instances:
        fail(f"no unit instances found in {arguments.rtl / (top + '.sv')}")
    unit_of, drivers = unit_finder(instances, read_ports(arguments.rtl))
    units = attribute(cells, outputs, unit_of, drivers)

    # COUNTS
    rows = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(collections.Counter)
    for index, (kind, name, pins) in enumerate(cells):
        unit = units[index]
        row = rows[unit]
        if kind.startswith("RM_"):
            row["srams"] += 1
            continue
        row["cells"] += 1
        if kind.startswith("sg13g2_buf_"):
            row["buffers"] += 1
        elif re.match(r"sg13g2_s?dfrbp", kind):
            row["flops"] += 1
            group = re.sub(r"\[\d+\]", "[*]", base(re.sub(r"\$.*$", "", name.lstrip("\\"))))
            groups[unit][group] += 1
        elif kind.startswith("sg13g2_slgcp"):
            row["gates"] += 1

    def label(unit):
        return f"{instances[unit][0]} ({unit})" if unit in instances else unit

    order = sorted(rows, key=lambda unit: -(rows[unit]["cells"] - rows[unit]["buffers"]))
    width = max(len(label(unit)) for unit in order) + 2
    print(f"size_by_unit: {arguments.netlist}, {len(cells)} instances")
    print(f"{'unit':<{width}}{'cells':>9}{'ABC buffers':>13}{'without':>9}{'flops':>8}{'clock gates':>13}{'SRAMs':>7}")
    total = collections.Counter()
    for unit in order:
        row = rows[unit]
        total.update(row)
        print(f"{label(unit):<{width}}{row['cells']:>9}{row['buffers']:>13}{row['cells'] - row['buffers']:>9}"
              f"{row['flops']:>8}{row['gates']:>13}{row['srams']:>7}")
    print(f"{'total':<{width}}{total['cells']:>9}{total['buffers']:>13}{total['cells'] - total['buffers']:>9}"
          f"{total['flops']:>8}{total['gates']:>13}{total['srams']:>7}")

    if arguments.groups:
        for unit in order:
            print(f"\n{label(unit)}")
            for group, count in groups[unit].most_common(arguments.groups):
                print(f"  {count:>6}  {group}")


if __name__ == "__main__":
    main()
