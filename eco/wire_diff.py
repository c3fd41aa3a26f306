"""Counts the nets whose routed wires differ between the base's final database and the ECO's.

Run as: openroad -python -exit eco/wire_diff.py BASE.odb ECO.odb [--list FILE]. A net's wire is decoded and
compared step by step (opcode, layer, points and vias; patches are compared by opcode and layer only), so a net
routed again along the same path counts as unchanged. Clock nets are
counted apart, with their names, since the ECO must not move the tree's wires unnoticed.
"""

import argparse
import hashlib
import sys

import odb


def wires(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    result = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        digest = hashlib.sha1()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                item = [op, layer.getName() if layer else None]
                if op == odb.dbWireDecoder.POINT:
                    item.append(tuple(decoder.getPoint()))
                elif op == odb.dbWireDecoder.POINT_EXT:
                    item.append(tuple(decoder.getPoint_ext()))
                elif op == odb.dbWireDecoder.VIA:
                    item.append(decoder.getVia().getName())
                elif op == odb.dbWireDecoder.TECH_VIA:
                    item.append(decoder.getTechVia().getName())
                digest.update(repr(item).encode())
        clock = net.getSigType() == "CLOCK" or any(
            iterm.getMTerm().getName() == "CLK" and iterm.isInputSignal() for iterm in net.getITerms())
        result[net.getName()] = (digest.hexdigest() if wire is not None else None, clock)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--list", help="file for the names of every changed net")
    args = parser.parse_args()
    base = wires(args.base)
    eco = wires(args.eco)
    if not base or not eco:
        sys.exit("wire_diff: a database holds no nets")
    changed = sorted(name for name in eco if name in base and eco[name][0] != base[name][0])
    new = sorted(name for name in eco if name not in base)
    gone = sorted(name for name in base if name not in eco)
    clock = [name for name in changed if eco[name][1] or base[name][1]]
    print(f"wire_diff: {len(changed)} start nets with changed wires ({len(clock)} clock nets), "
          f"{len(new)} new nets, {len(gone)} nets removed")
    for name in clock:
        print(f"wire_diff: clock net {name} changed")
    if args.list:
        with open(args.list, "w") as handle:
            for name in changed:
                handle.write(f"changed\t{name}\t{'clock' if name in clock else 'signal'}\n")
            for name in new:
                handle.write(f"new\t{name}\n")
            for name in gone:
                handle.write(f"removed\t{name}\n")


main()
