#!/usr/bin/env python3
"""Finds the registers whose next state the patched RTL changes, and the logic that the ECO copies and removes.

The synthesized netlists of the base and the patched RTL are simulated on the same random values of every register
output, input port and SRAM output. A register of the patched netlist whose data or reset pins differ on any pattern
from the base's register of the same name, or that the base does not have, is changed, and its fan-in cone in the
patched netlist is copied into the routed database. With --odb the script maps the cone's inputs onto that
database, finds the gates that only the changed registers' old data pins read, and writes the ECO's patch list and
the [frozen] exceptions of the sign-off configuration.
"""

import argparse
import collections
import random
import re
import sys

PATTERN_BITS = 4096
SEED = 11

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl|slgcp|lgcp)|RM_)")
DATA_PINS = ("D", "RESET_B", "SET_B")


# LIBERTY
def read_liberty(paths):
    pins = collections.defaultdict(dict)
    functions = collections.defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                pins[cell][pin] = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return pins, functions


def compile_function(text):
    """Liberty's !, *, + and ^ as a Python expression on bit-parallel integers, with ~ taken within MASK."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = expression()
            take()
            return f"({inner})"
        if token in ("0", "1"):
            return "MASK" if token == "1" else "0"
        return f"v[{token!r}]"

    def product():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return " ^ ".join(f"({term})" for term in terms)

    def expression():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    return expression()


# NETLIST
def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def register_name(instance):
    """Yosys names a register after its output net, with its cell type after a dollar sign."""
    return instance.replace("\\", "").split("$")[0]


class Netlist:
    def __init__(self, path, pins, functions):
        self.pins = pins
        self.instances = {}
        self.ports = {}
        text = open(path).read()
        for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;",
                                                     text, re.M):
            name = unescape(name)
            if not high:
                self.ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
            a, b = find(unescape(left)), find(unescape(right))
            if a != b:
                parent[a] = b
        self.find = find
        for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {pin: find(unescape(net)) for pin, net in re.findall(r"\.(\w+)\((.*?)\)", body, re.S)}
            self.instances[unescape(name)] = (cell, connections)
        for port in self.ports:
            find(port)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if pins[cell].get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[find(port)] = ("PORT", port)
        self.registers = {register_name(name): name for name, (cell, _) in self.instances.items()
                          if SEQUENTIAL.match(cell) and not cell.startswith("RM_")}

    def leaf(self, net):
        """The name of a cone input: a port, a register or macro output, or a constant."""
        if re.fullmatch(r"1'h[01]", net):
            return "const:" + net[-1]
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        if name == "PORT":
            return "port:" + pin
        cell = self.instances[name][0]
        if cell == "sg13g2_tiehi":
            return "const:1"
        if cell == "sg13g2_tielo":
            return "const:0"
        if SEQUENTIAL.match(cell):
            owner = name if cell.startswith("RM_") else register_name(name)
            return f"seq:{owner}/{pin}"
        return None

    def simulate(self, values, mask, compiled):
        """Values of every net, given values for the leaves by leaf name."""
        result = {}
        stack = []
        for net in list(self.driver) + [net for net in self.loads if net not in self.driver]:
            if net in result:
                continue
            stack.append(net)
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    if leaf.startswith("const:"):
                        result[current] = mask if leaf.endswith("1") else 0
                    else:
                        result[current] = values(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                cell, connections = self.instances[name]
                inputs = {p: n for p, n in connections.items() if self.pins[cell].get(p) != "output"}
                missing = [n for n in inputs.values() if n not in result]
                if missing:
                    stack.extend(missing)
                    continue
                v = {p: result[n] for p, n in inputs.items()}
                result[current] = eval(compiled[(cell, pin)], {"MASK": mask, "v": v})
                stack.pop()
        return result

    def cone(self, nets):
        """Combinational gates in the fan-in of the nets, and the leaf nets where the cone stops."""
        gates, leaves = set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                leaves.add(net)
                continue
            name, _ = self.driver[net]
            if name in gates:
                continue
            gates.add(name)
            cell, connections = self.instances[name]
            stack.extend(n for p, n in connections.items() if self.pins[cell].get(p) != "output")
        return gates, leaves


def changed_registers(base, patched, functions):
    mask = (1 << PATTERN_BITS) - 1
    compiled = {}
    for cell, outputs in functions.items():
        for pin, text in outputs.items():
            if not SEQUENTIAL.match(cell):
                compiled[(cell, pin)] = compile_function(text)
    generator = random.Random(SEED)
    cache = {}

    def values(leaf):
        if leaf not in cache:
            cache[leaf] = generator.getrandbits(PATTERN_BITS)
        return cache[leaf]

    # Leaves are drawn in sorted order, so that both netlists see the same value for the same name.
    for netlist in (base, patched):
        for net in sorted(netlist.driver):
            leaf = netlist.leaf(net)
            if leaf and not leaf.startswith("const:"):
                values(leaf)
    base_values = base.simulate(values, mask, compiled)
    patched_values = patched.simulate(values, mask, compiled)
    changed = {}
    for register, instance in sorted(patched.registers.items()):
        cell, connections = patched.instances[instance]
        old = base.registers.get(register)
        pins = [pin for pin in DATA_PINS if pin in connections]
        if old is None:
            changed[register] = ("new", pins)
            continue
        old_connections = base.instances[old][1]
        differing = [pin for pin in pins
                     if pin not in old_connections
                     or patched_values[connections[pin]] != base_values[old_connections[pin]]]
        if differing:
            changed[register] = ("changed", differing)
    removed = sorted(set(base.registers) - set(patched.registers))
    return changed, removed


# DATABASE
def database_patch(args, base, patched, changed, pins):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    db_registers = {register_name(name): inst for name, inst in instances.items()
                    if SEQUENTIAL.match(inst.getMaster().getName()) and not name.startswith("RM_")}

    def output_net(inst, pin):
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm else None

    def leaf_net(leaf):
        kind, _, rest = leaf.partition(":")
        if kind == "seq":
            owner, pin = rest.rsplit("/", 1)
            inst = instances.get(owner) or db_registers.get(owner)
            if inst is None:
                if owner in changed:
                    return None
                sys.exit(f"cone: the database has no register or macro {owner}")
            return output_net(inst, pin)
        if kind == "port":
            bterm = block.findBTerm(rest)
            if bterm is None:
                sys.exit(f"cone: the database has no port {rest}")
            net = bterm.getNet()
            # An input port drives one buffer, whose output carries the signal into the logic.
            sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            if len(sinks) == 1 and sinks[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
                return output_net(sinks[0].getInst(), "X")
            return net
        sys.exit(f"cone: cannot map the cone input {leaf}")

    # New cone: every gate in the fan-in of a changed register's changed pins, in the patched netlist.
    targets = []
    for register, (kind, differing) in changed.items():
        instance = patched.registers[register]
        connections = patched.instances[instance][1]
        for pin in (differing if kind == "changed" else [p for p in connections if p in DATA_PINS]):
            targets.append((register, pin, connections[pin]))
    gates, leaves = patched.cone([net for _, _, net in targets])
    new_registers = sorted(r for r, (kind, _) in changed.items() if kind == "new")

    # ABC's buffers in the cone are not copied: each of their loads takes the buffer's input net. The base lost its
    # synthesis buffers the same way at its floorplan (remove_buffers), and the ECO's repair buffers the copied
    # cone again for its placed wires.
    buffers = {gate for gate in gates if patched.instances[gate][0].startswith("sg13g2_buf_")}

    def through(net):
        while net in patched.driver and patched.driver[net][0] in buffers:
            net = patched.instances[patched.driver[net][0]][1]["A"]
        return net

    lines = []
    net_names = {}

    def cone_net(net):
        net = through(net)
        if net in net_names:
            return net_names[net]
        leaf = patched.leaf(net)
        if leaf is not None and leaf.startswith("seq:") and leaf.split(":", 1)[1].rsplit("/", 1)[0] in new_registers:
            name = f"{args.prefix}_net_{len(net_names)}"
            lines.append(f"net\t{name}")
        elif leaf is not None and leaf.startswith("const:"):
            name = f"{args.prefix}_net_{len(net_names)}"
            lines.append(f"net\t{name}")
            tie = f"{args.prefix}_tie_{len(net_names)}"
            lines.append(f"inst\t{tie}\t{'sg13g2_tiehi' if leaf.endswith('1') else 'sg13g2_tielo'}")
            lines.append(f"connect\t{tie}\t{'L_HI' if leaf.endswith('1') else 'L_LO'}\t{name}")
        elif leaf is not None:
            db_net = leaf_net(leaf)
            if db_net is None:
                sys.exit(f"cone: no database net for {leaf}")
            name = db_net.getName()
        else:
            name = f"{args.prefix}_net_{len(net_names)}"
            lines.append(f"net\t{name}")
        net_names[net] = name
        return name

    cell_names = {}
    for index, gate in enumerate(sorted(gates - buffers)):
        cell, connections = patched.instances[gate]
        cell_names[gate] = f"{args.prefix}_cell_{index}"
        lines.append(f"inst\t{cell_names[gate]}\t{cell}")
        for pin, net in sorted(connections.items()):
            lines.append(f"connect\t{cell_names[gate]}\t{pin}\t{cone_net(net)}")

    # Registers: changed ones keep their instance and take new data nets, new ones are created as scan flops.
    old_data_nets = []
    for register, pin, net in targets:
        if changed[register][0] == "changed":
            inst = db_registers.get(register)
            if inst is None:
                sys.exit(f"cone: the database has no register {register}")
            old = output_net(inst, pin)
            if old is not None:
                old_data_nets.append(old)
            lines.append(f"reconnect\t{inst.getName()}\t{pin}\t{cone_net(net)}")
    for register in new_registers:
        instance = patched.registers[register]
        cell, connections = patched.instances[instance]
        lines.append(f"flop\t{instance}\t{args.scan_flop}")
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                sibling = args.clock_sibling.get(register)
                if sibling is None:
                    sys.exit(f"cone: no clock sibling is given for the new register {register}")
                if sibling not in db_registers:
                    sys.exit(f"cone: the database has no register {sibling} to share its clock branch")
                lines.append(f"clock\t{instance}\t{db_registers[sibling].getName()}")
            elif pins[cell].get(pin) == "output":
                lines.append(f"connect\t{instance}\t{pin}\t{cone_net(net)}")
            else:
                lines.append(f"connect\t{instance}\t{pin}\t{cone_net(net)}")

    # Old cone: gates of the database whose every load is on the dead side once the old data pins are released.
    dead = set()
    released = {(register, pin) for register, pin, _ in targets if changed[register][0] == "changed"}
    frontier = list(old_data_nets)
    def is_dead_load(iterm):
        inst = iterm.getInst()
        name = inst.getName().replace("\\", "")
        if name in dead:
            return True
        if inst.getMaster().getName() in args.antenna_cells:
            return True
        reg = register_name(name) if SEQUENTIAL.match(inst.getMaster().getName()) else None
        return reg is not None and (reg, iterm.getMTerm().getName()) in released
    while frontier:
        net = frontier.pop()
        iterm_driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not iterm_driver or net.getBTerms():
            continue
        driver = iterm_driver[0].getInst()
        name = driver.getName().replace("\\", "")
        master = driver.getMaster().getName()
        if name in dead or SEQUENTIAL.match(master) or master in args.keep_cells:
            continue
        outputs = [iterm.getNet() for iterm in driver.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if all(all(is_dead_load(iterm) for iterm in out.getITerms() if iterm.isInputSignal()) and not out.getBTerms()
               for out in outputs):
            dead.add(name)
            for iterm in driver.getITerms():
                if iterm.isInputSignal() and iterm.getNet():
                    frontier.append(iterm.getNet())
    # Diodes on nets that only dead gates drive go with them.
    for name in sorted(dead):
        for iterm in instances[name].getITerms():
            if iterm.isOutputSignal() and iterm.getNet():
                for load in iterm.getNet().getITerms():
                    if load.getInst().getMaster().getName() in args.antenna_cells:
                        dead.add(load.getInst().getName().replace("\\", ""))
    for name in sorted(dead):
        lines.append(f"remove\t{instances[name].getName()}")
    masters = {name: instances[name].getMaster().getName() for name in dead}
    return lines, gates - buffers, dead, new_registers, buffers, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--odb", help="the base's routed database")
    parser.add_argument("--patch", help="the ECO's patch list, written with --odb")
    parser.add_argument("--frozen", help="the [frozen] exceptions, written with --odb")
    parser.add_argument("--expect", help="file of the registers that the change is meant to touch")
    parser.add_argument("--prefix", default="eco1", help="name prefix of the ECO's new cells and nets")
    parser.add_argument("--base-release", default="release 1.1", help="the release that the ECO starts from")
    parser.add_argument("--scan-flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--clock-sibling", nargs="*", default=[], help="NEW_REGISTER=EXISTING_REGISTER pairs")
    parser.add_argument("--antenna-cells", nargs="*", default=["sg13g2_antennanp"])
    parser.add_argument("--keep-cells", nargs="*", default=["sg13g2_slgcp_1"])
    args = parser.parse_args()
    args.clock_sibling = dict(pair.split("=", 1) for pair in args.clock_sibling)

    pins, functions = read_liberty(args.liberty)
    base = Netlist(args.base, pins, functions)
    patched = Netlist(args.patched, pins, functions)
    changed, removed = changed_registers(base, patched, functions)
    for register, (kind, differing) in changed.items():
        print(f"cone: {kind} register {register} ({', '.join(differing)})")
    # A register that the patched netlist drops stays in the database: it keeps its place in its scan chain.
    for register in removed:
        print(f"cone: register {register} has no use in the patched netlist and stays in the database")
    # A register that synthesis of the base dropped while the database kept it (an ECO leaves a register without
    # use in place) is not new when the patched netlist has it again, and its RTL is unchanged.
    if args.odb:
        import odb
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        held = {register_name(inst.getName()) for inst in db.getChip().getBlock().getInsts()
                if SEQUENTIAL.match(inst.getMaster().getName())}
        for register in [r for r, (kind, _) in changed.items() if kind == "new" and r in held]:
            print(f"cone: register {register} is held by the database, so it is not new")
            del changed[register]
    if args.expect:
        expected = {line.split()[0] for line in open(args.expect) if line.strip() and not line.startswith("#")}
        if set(changed) - expected:
            sys.exit(f"cone: changed registers differ from {args.expect}: unexpected {sorted(set(changed) - expected)}")
        # Random values seldom meet a condition of many inputs (a pick needs nine), so a listed register that the
        # patterns did not tell apart has its data pin taken as changed, and sign-off's equivalence judges the result.
        for register in sorted(expected - set(changed)):
            if register not in patched.registers or register not in base.registers:
                sys.exit(f"cone: the listed register {register} is missing from a netlist")
            print(f"cone: listed register {register} taken as changed (D), not told apart by {PATTERN_BITS} patterns")
            changed[register] = ("changed", ["D"])
        changed = dict(sorted(changed.items()))
    if not args.odb:
        return
    lines, gates, dead, new_registers, buffers, instance_masters = database_patch(args, base, patched, changed, pins)
    print(f"cone: {len(changed)} registers, {len(gates)} gates copied and {len(buffers)} buffers of the synthesized cone "
          f"left out, {len(dead)} gates of the old cone removed")
    if args.patch:
        with open(args.patch, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if args.frozen:
        with open(args.frozen, "w") as handle:
            handle.write(f"# Generated by eco/cone.py (make {args.prefix}-frozen) from {args.base_release}'s final database and the\n"
                         f"# synthesized netlists of {args.base_release} and of the patched RTL; do not edit.\n[frozen]\nexcept = [\n")
            # Sign-off's placement comparison leaves antenna diodes out, as it leaves out fill, so the old cone's
            # diodes go with it but are not listed: an exception that matches no change fails the check.
            handle.write("  # gates of the old cone that only the changed registers read\n")
            for name in sorted(dead):
                if instance_masters[name] not in args.antenna_cells:
                    handle.write(f'  "{name}",\n')
            handle.write("  # new flops, each a new sink of an existing tap of its unit's clock branch\n")
            for name in new_registers:
                handle.write(f'  "{patched.registers[name]}",\n')
            handle.write("]\n")


if __name__ == "__main__":
    main()
