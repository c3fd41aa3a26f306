#!/usr/bin/env python3

import json
import os
import re
import sys
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
# The SRAM layouts hold these bit-cell corner and tap cells empty.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    sys.exit(f"gds: {message}")


def main():
    in_def = Path(os.environ["IN_DEF"])
    out_gds = Path(os.environ["OUT_GDS"])
    setup = json.loads((Path(os.environ["SETUP_DIR"]) / "setup.json").read_text())
    top = os.environ["TOP"]

    # READER SETTINGS
    # The platform's layer properties search for LEF files beside the DEF, so a DEF written elsewhere loses its
    # vias with only a warning. Every LEF is named here by its full path instead.
    tech = db.Technology()
    tech.load(str(PLATFORM / "sg13g2.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = str(PLATFORM / "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [setup["tech_lef"], setup["cell_lef"]] + setup["macro_lefs"]
    options.lefdef_config = lefdef

    # DEF AND CELL LAYOUTS
    layout = db.Layout()
    layout.read(str(in_def), options)
    if not layout.has_cell(top):
        fail(f"{in_def} has no cell {top}")
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    cell_gds = [PLATFORM / "gds/sg13g2_stdcell.gds"] + [PLATFORM / f"gds/{m}.gds" for m in setup["macros"]]
    for path in cell_gds:
        if not path.is_file():
            fail(f"missing kit layout {path}")
        layout.read(str(path))

    # TOP CELL ONLY
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))
    empty = [c.name for c in result.each_cell() if c.is_empty() and not EMPTY_ALLOWED.match(c.name)]
    if empty:
        fail(f"{len(empty)} cells have no layout: {empty[:10]}")
    orphans = [c.name for c in result.each_cell() if c.name != top and c.parent_cells() == 0]
    if orphans:
        fail(f"orphan cells {orphans[:10]}")
    vias = sum(1 for c in result.each_cell() if c.name.startswith("VIA_"))
    if vias == 0:
        fail("the layout has no via cells, so the DEF's vias were not found")

    result.write(str(out_gds))
    print(f"gds: {out_gds}, {sum(1 for _ in result.each_cell())} cells, {vias} via cells")


if __name__ == "__main__":
    main()
