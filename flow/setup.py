#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2"))
KIT = Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2"))

CORNERS = {                        # flow name: cell Liberty corner, SRAM Liberty corner
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRACK_PITCH = (0.48, 0.42)         # x, y: the cell site width and a ninth of its height
LISTS = ["logic", "clock", "hold", "tie", "fill", "antenna"]


def fail(message):
    sys.exit(f"setup: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def platform_setting(config, name):
    """The words of a variable in the platform's config.mk, continuation lines joined."""
    text = config.replace("\\\n", " ")
    words = []
    for match in re.finditer(rf"^export {name}\s*[+?]?=(.*)$", text, re.M):
        words += match.group(1).split()
    return words


def liberty_cells(path):
    """{cell: {"area", "dont_use", "footprint", "function", "inputs", "sequential"}} of a Liberty file."""
    cells = {}
    name = None
    depth = 0
    for line in path.read_text().splitlines():
        start = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if start and depth == 1:
            name = start.group(1)
            cells[name] = {"area": 0.0, "dont_use": False, "footprint": "", "function": [],
                           "inputs": 0, "sequential": False}
        if name and depth >= 2:
            cell = cells[name]
            if m := re.match(r"\s*area\s*:\s*([\d.]+)", line):
                cell["area"] = cell["area"] or float(m.group(1))
            elif re.match(r"\s*dont_use\s*:\s*true", line):
                cell["dont_use"] = True
            elif m := re.match(r"\s*cell_footprint\s*:\s*\"?(\w+)", line):
                cell["footprint"] = m.group(1)
            elif m := re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line):
                if depth == 3:
                    cell["function"].append(m.group(1))
            elif re.match(r"\s*direction\s*:\s*\"?input", line) and depth == 3:
                cell["inputs"] += 1
            elif re.match(r"\s*(ff|latch)\s*\(", line):
                cell["sequential"] = True
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            name = None
    return cells


def kinds(cells):
    """The cells of each kind that a list starts from."""
    def buffer(c):
        return not c["sequential"] and c["inputs"] == 1 and c["function"] == ["A"]

    def inverter(c):
        return not c["sequential"] and c["inputs"] == 1 and c["function"] in (["!A"], ["!(A)"], ["(!A)"])

    return {
        "buffer": sorted(n for n, c in cells.items() if buffer(c) and not n.startswith("sg13g2_dlygate")),
        "inverter": sorted(n for n, c in cells.items() if inverter(c)),
        "delay": sorted(n for n, c in cells.items() if n.startswith("sg13g2_dlygate")),
        "clock_gate": sorted(n for n, c in cells.items() if "gclk" in c["footprint"]),
    }


def read_exclusions(path, lists):
    excluded = {name: {} for name in LISTS}
    with path.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell, name, reason = row["cell"], row["list"], (row["reason"] or "").strip()
            if name not in lists:
                fail(f"{path.name}: {cell} names an unknown list {name}")
            if cell not in lists[name]:
                fail(f"{path.name}: {cell} is not in the kit's {name} list, so excluding it removes nothing")
            if len(reason) < 10:
                fail(f"{path.name}: {cell} in {name} has no written reason")
            excluded[name][cell] = reason
    return excluded


def tcl_list(words):
    return "{" + " ".join(words) + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the flow's set-up from the installed IHP SG13G2 kit.")
    parser.add_argument("--out", default=str(ROOT / "build/che/setup"))
    args = parser.parse_args()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # KIT VIEWS
    config = need(PLATFORM / "config.mk").read_text()
    tech_lef = need(PLATFORM / "lef/sg13g2_tech.lef")
    cell_lef = need(PLATFORM / "lef/sg13g2_stdcell.lef")
    macro_lefs = [need(PLATFORM / f"lef/{m}.lef") for m in MACROS]
    # The SRAM Liberty comes from the PDK, since the platform's copy states A_DOUT's max_capacitance in farads
    # ("6.4e-14") where the library's unit is the picofarad, which leaves the outputs no load at all.
    corners = {}
    for name, (cell_corner, macro_corner) in CORNERS.items():
        corners[name] = {
            "cells": str(need(PLATFORM / f"lib/sg13g2_stdcell_{cell_corner}.lib")),
            "macros": [str(need(KIT / f"libs.ref/sg13g2_sram/lib/{m}_{macro_corner}.lib")) for m in MACROS],
            "liberty_corner": cell_corner,
            "macro_corner": macro_corner,
        }
    rcx_rules = need(PLATFORM / "rcx_patterns.rules")
    set_rc = need(PLATFORM / "setRC.tcl")

    # CELL LISTS
    cells = liberty_cells(Path(corners["slow"]["cells"]))
    for name, corner in corners.items():
        other = liberty_cells(Path(corner["cells"]))
        if set(other) != set(cells):
            fail(f"the {name} corner's Liberty has other cells than the slow one")
    lef_cells = set(re.findall(r"^MACRO (\S+)", cell_lef.read_text(), re.M))
    kit_dont_use = set(platform_setting(config, "DONT_USE_CELLS"))
    kit_dont_use |= {n for n, c in cells.items() if c["dont_use"]}
    kind = kinds(cells)
    tie_high = platform_setting(config, "TIEHI_CELL_AND_PORT")
    tie_low = platform_setting(config, "TIELO_CELL_AND_PORT")
    fill = platform_setting(config, "FILL_CELLS")
    if not (tie_high and tie_low and fill):
        fail("the platform's config.mk names no tie or fill cells")
    kit_lists = {
        "logic": sorted(n for n in cells if n not in kit_dont_use),
        "clock": sorted(kind["buffer"] + kind["inverter"] + kind["clock_gate"]),
        "hold": sorted(kind["buffer"] + kind["delay"]),
        "tie": sorted([tie_high[0], tie_low[0]]),
        "fill": sorted(fill),
        "antenna": sorted(n for n in cells if "antenna" in n),
    }
    excluded = read_exclusions(ROOT / "flow/cell_lists.tsv", kit_lists)
    lists = {name: [c for c in kit_lists[name] if c not in excluded[name]] for name in LISTS}
    for name, members in lists.items():
        missing = [c for c in members if c not in lef_cells]
        if missing:
            fail(f"{name} list cells without a LEF view: {missing}")
    # Only the RTL's clock gate wrapper places sg13g2_slgcp_1, so the clock list keeps it for the
    # instance check while the tools go on treating it as dont_use.
    gates = [c for c in lists["clock"] if c in kind["clock_gate"]]
    if gates != ["sg13g2_slgcp_1"]:
        fail(f"the clock list should keep exactly sg13g2_slgcp_1 of the clock gates, not {gates}")
    allowed = set().union(*lists.values())
    dont_use = sorted(n for n in cells if n not in set(lists["logic"]) | set(lists["tie"]))
    dont_use_hold = sorted(set(dont_use) - set(lists["hold"]))
    flops = [c for c in lists["logic"] if cells[c]["sequential"]]
    if flops != ["sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"]:
        fail(f"the logic list's flops are {flops}, not the plain and scan sg13g2_*dfrbpq_1")

    # ROUTING TRACKS
    with (out / "tracks.tcl").open("w") as tracks:
        tracks.write("# Generated by flow/setup.py: the cell grid's pitches on the signal layers, no TopMetal2.\n")
        for layer in SIGNAL_LAYERS:
            tracks.write(f"make_tracks {layer} -x_offset 0.0 -x_pitch {TRACK_PITCH[0]} "
                         f"-y_offset 0.0 -y_pitch {TRACK_PITCH[1]}\n")
        for line in need(PLATFORM / "make_tracks.tcl").read_text().splitlines():
            if line.startswith("make_tracks TopMetal1 "):
                tracks.write(line + "\n")

    # EXTRACTION
    # The block's own fit, once committed, is read after the platform's values and so overrides them. The
    # platform's values are kept apart as well, because the RC fit is judged against them.
    def rc_lines(path):
        return [line for line in path.read_text().splitlines() if line.startswith(("set_layer_rc", "set_wire_rc"))]

    # A value for one corner is set only in a session that loads that corner, since a session of one corner (the
    # views, the RC fit) has no other.
    def guarded(line):
        match = re.search(r" -corner (\S+)", line)
        return f'if {{"{match.group(1)}" in $::env(CORNERS)}} {{ {line} }}' if match else line

    platform_rc = rc_lines(set_rc)
    (out / "rc_platform.tcl").write_text("# Generated by flow/setup.py from the platform's setRC.tcl.\n"
                                         + "\n".join(platform_rc) + "\n")
    fitted_rc = ROOT / "flow/rc_fitted.tcl"
    if fitted_rc.is_file():
        fitted_lines = rc_lines(fitted_rc)
        if not fitted_lines:
            fail(f"{fitted_rc} sets no RC")
        (out / "rc.tcl").write_text("# Generated by flow/setup.py from the platform's setRC.tcl and flow/rc_fitted.tcl.\n"
                                    + "\n".join(platform_rc + [guarded(line) for line in fitted_lines]) + "\n")
    else:
        (out / "rc.tcl").write_text("# Generated by flow/setup.py from the platform's setRC.tcl.\n"
                                    + "\n".join(platform_rc) + "\n")
    shutil.copy(rcx_rules, out / "rcx_patterns.rules")

    # TCL SETTINGS
    lines = ["# Generated by flow/setup.py from the installed kit; rebuilt by make setup."]
    lines.append(f"set kit(tech_lef) {tech_lef}")
    lines.append(f"set kit(cell_lef) {cell_lef}")
    lines.append(f"set kit(macro_lefs) {tcl_list(map(str, macro_lefs))}")
    lines.append(f"set kit(macros) {tcl_list(MACROS)}")
    lines.append("set kit(site) CoreSite")
    lines.append(f"set kit(signal_layers) {tcl_list(SIGNAL_LAYERS)}")
    lines.append("set kit(supply_layer) TopMetal1")
    lines.append(f"set kit(rcx_rules) {out / 'rcx_patterns.rules'}")
    lines.append(f"set kit(rc) {out / 'rc.tcl'}")
    lines.append(f"set kit(tracks) {out / 'tracks.tcl'}")
    lines.append(f"set kit(corners) {tcl_list(CORNERS)}")
    lines.append("# The kit's only fast SRAM view is fast_1p32V_m55C, paired here with the cells' fast_1p32V_m40C.")
    for name, corner in corners.items():
        lines.append(f"set kit(cells,{name}) {corner['cells']}")
        lines.append(f"set kit(macros,{name}) {tcl_list(corner['macros'])}")
    for name in LISTS:
        lines.append(f"set cells({name}) {tcl_list(lists[name])}")
    lines.append(f"set cells(dont_use) {tcl_list(dont_use)}")
    lines.append(f"set cells(dont_use_hold) {tcl_list(dont_use_hold)}")
    lines.append(f"set cells(cts_buffers) {tcl_list(c for c in lists['clock'] if c in kind['buffer'])}")
    lines.append(f"set cells(tie_high) {tcl_list(tie_high)}")
    lines.append(f"set cells(tie_low) {tcl_list(tie_low)}")
    lines.append("set cells(flop) sg13g2_dfrbpq_1")
    lines.append("set cells(scan_flop) sg13g2_sdfrbpq_1")
    lines.append(f"set cells(flop_area) {cells['sg13g2_dfrbpq_1']['area']}")
    lines.append(f"set cells(scan_flop_area) {cells['sg13g2_sdfrbpq_1']['area']}")
    lines.append("array set cell_area {" + " ".join(f"{n} {c['area']}" for n, c in sorted(cells.items())) + "}")
    (out / "setup.tcl").write_text("\n".join(lines) + "\n")

    # LISTS FOR CHECKS
    with (out / "cells.tsv").open("w") as table:
        table.write("cell\tlist\tarea_um2\n")
        for name in LISTS:
            for cell in lists[name]:
                table.write(f"{cell}\t{name}\t{cells[cell]['area']}\n")
    settings = {
        "generated_by": "flow/setup.py",
        "tech_lef": str(tech_lef), "cell_lef": str(cell_lef), "macro_lefs": list(map(str, macro_lefs)),
        "macros": MACROS, "corners": corners, "lists": lists, "dont_use": dont_use,
        "excluded": excluded, "signal_layers": SIGNAL_LAYERS, "supply_layer": "TopMetal1",
        "track_pitch": TRACK_PITCH, "allowed_cells": sorted(allowed),
        "areas": {n: c["area"] for n, c in cells.items()},
        "sequential": sorted(n for n, c in cells.items() if c["sequential"]),
        "scan_flop": "sg13g2_sdfrbpq_1",
        "utilization": 0.54, "halo_um": 20.0,
        "rc": "flow/rc_fitted.tcl" if fitted_rc.is_file() else "platform",
    }
    (out / "setup.json").write_text(json.dumps(settings, indent=1) + "\n")

    print(f"setup: {out}")
    for name in LISTS:
        print(f"  {name:8s} {len(lists[name]):3d} cells, {len(excluded[name])} excluded from the kit's {len(kit_lists[name])}")
    print(f"  rc       {settings['rc']}")
    print(f"  corners  " + ", ".join(f"{n} ({c['liberty_corner']}, SRAM {c['macro_corner']})" for n, c in corners.items()))


if __name__ == "__main__":
    main()
