"""Writes the boxes of the ECO's picture: the die, the SRAMs, the start cells, and the cells that the ECO added,
with the gates of the old cone that it removed taken from the base's database.

Run as: openroad -python -exit eco/picture_boxes.py BASE.odb ECO.odb PATCH.tsv OUT.txt, where PATCH.tsv is the
patch of eco/cone.py, whose flop lines name the new flops. Each line is a kind and a box in um: die, sram, start, removed, added or flop.
"""

import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def box(block, inst):
    bbox = inst.getBBox()
    unit = block.getDbUnitsPerMicron()
    return f"{bbox.xMin() / unit:.2f} {bbox.yMin() / unit:.2f} {bbox.xMax() / unit:.2f} {bbox.yMax() / unit:.2f}"


def main():
    base_path, eco_path, patch, out = sys.argv[1:5]
    with open(patch) as handle:
        flops = {line.split("\t")[1] for line in handle if line.startswith("flop\t")}
    if not flops:
        sys.exit(f"picture_boxes: {patch} names no new flop")
    base = load(base_path)
    eco = load(eco_path)
    kept = {inst.getName() for inst in eco.getInsts()}
    counts = {}
    with open(out, "w") as handle:
        die = eco.getDieArea()
        unit = eco.getDbUnitsPerMicron()
        handle.write(f"die {die.xMin() / unit:.2f} {die.yMin() / unit:.2f} {die.xMax() / unit:.2f} "
                     f"{die.yMax() / unit:.2f}\n")
        start = set()
        for inst in base.getInsts():
            name = inst.getName()
            start.add(name)
            master = inst.getMaster()
            if master.isFiller():
                continue
            if name not in kept:
                kind = "removed"
            elif master.isBlock():
                kind = "sram"
            else:
                kind = "start"
            counts[kind] = counts.get(kind, 0) + 1
            handle.write(f"{kind} {box(base, inst)}\n")
        for inst in eco.getInsts():
            if inst.getName() in start or inst.getMaster().isFiller():
                continue
            kind = "flop" if inst.getName() in flops else "added"
            counts[kind] = counts.get(kind, 0) + 1
            handle.write(f"{kind} {box(eco, inst)}\n")
    missing = flops - {name for name in kept}
    if missing:
        sys.exit(f"picture_boxes: the ECO's database has no flop {sorted(missing)}")
    print("picture_boxes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


main()
