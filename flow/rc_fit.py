#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

import tool_run

import numpy

ROOT = Path(__file__).resolve().parent.parent
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
PROBE_C = 1e-4                     # pF/um on the probed layer, as in flow/rc_estimate.tcl
PROBE_R = 1.0                      # ohm for each via of the probed cut
WORST = 500
LIMIT_PCT = 5.0
MIN_SHARE = 0.01                   # a layer or cut with less of the estimated total keeps the platform's value
# Capacitance factor of each corner against the nominal extraction, as sign-off extracts (flow/eco_parasitics.tcl).
CORNER_C = {"slow": 1.12, "typ": 1.00, "fast": 0.88}

USAGE = """\
Fits the per-layer resistance and capacitance that pre-route estimation uses (set_layer_rc, set_wire_rc) to this
block's own extraction as sign-off extracts it, and records how well global-route arrivals then match extracted ones.

1. The routed database is extracted with OpenRCX and the kit's rules from the set-up (flow/rc_extract.tcl), at
   nominal capacitance and, for timing, with the slow corner's capacitance factor that sign-off applies (the kit's
   maximum RC, x1.12). This gives every net's extracted C and R and the extracted timing at the slow corner.
2. The global-route database is timed with the platform's values (flow/rc_estimate.tcl), and the estimator is then
   run once for each layer with only that layer and the cut above it carrying RC, so that its own parasitics give
   each net's length on every layer and its vias. A placement estimate gives each net's Steiner length.
3. Per-layer C and one via R for the cuts in use are fitted by least squares without negative values to the
   nominal extraction, while layer R keeps the platform's values. set_wire_rc for signal and clock nets is fitted
   over the Steiner lengths. The fitted file gives each corner its own values: the nominal fit times the corner's
   capacitance factor (slow 1.12, typ 1.00, fast 0.88), as sign-off extracts each corner.
4. The same global route is timed with the RC that the set-up uses (the committed fit, flow/rc_fitted.tcl, when
   there is one) and with the fit of this run, and the data arrival at each of the 500 worst setup endpoints of
   the extracted timing is compared: with the set-up's RC, each must lie within 5% of extracted.
   rc_correlation.tsv keeps every endpoint's figures.

Exits non-zero when an endpoint is outside 5%, when one of them is missing from the estimate, and when any tool,
file or figure is missing. Seen to fail on the first routed che database: 379 of the 500 worst endpoints were within
5% with the platform's values (worst 16.5%), and 499 with the fitted ones (worst 5.3%).
"""


# The correlation is the target, so a fit that cannot run fails it too.
def fail(message):
    print(f"rc_correlation: FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, environment):
    tool_run.run(command, log, timeout, fail, environment)


def guarded(line):
    """A line for one corner runs only in a session that has that corner (flow/setup.py writes rc.tcl so too)."""
    if match := re.search(r" -corner (\S+)", line):
        return f'if {{"{match.group(1)}" in $::env(CORNERS)}} {{ {line} }}'
    return line


def rc_values(path, corner="slow"):
    """The values that a session with the given corner ends with: lines for every corner, then the corner's own."""
    layers, wires, cuts = {}, {}, {}
    own = rf"(?: -corner {corner})?"
    for line in path.read_text().splitlines():
        if match := re.search(rf"set_layer_rc{own} -layer (\S+) -resistance (\S+) -capacitance (\S+)(?: }})?$", line):
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := re.search(rf"set_wire_rc{own} -(signal|clock) -resistance (\S+) -capacitance (\S+)(?: }})?$", line):
            wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := re.search(rf"set_layer_rc{own} -via (\S+) -resistance (\S+)(?: }})?$", line):
            cuts[match.group(1)] = float(match.group(2))
    if set(layers) < set(LAYERS) or set(wires) != {"signal", "clock"} or set(cuts) < set(CUTS):
        fail(f"{path} does not give every layer, cut and wire kind")
    return layers, wires, cuts


def read_spef(path):
    """{net: (total C in pF, sum of resistors in ohm)}, names without SPEF escapes."""
    if not path.is_file():
        fail(f"no parasitics {path}")
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    c_unit = r_unit = None
    names = {}
    nets = {}
    net = None
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace("\\", "")
                nets[net] = [float(fields[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * r_unit
            elif net is None:
                fields = line.split()
                if line.startswith("*C_UNIT"):
                    c_unit = float(fields[1]) * scale[fields[2]]
                elif line.startswith("*R_UNIT"):
                    r_unit = float(fields[1]) * scale[fields[2]]
                elif len(fields) == 2 and re.match(r"\*\d+$", fields[0]):
                    names[fields[0]] = fields[1]
    if not nets or c_unit is None or r_unit is None:
        fail(f"{path} holds no nets or no units")
    return nets


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient at zero or above, by dropping the most negative one until none is."""
    free = list(range(matrix.shape[1]))
    solution = numpy.zeros(matrix.shape[1])
    while free:
        fitted = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)[0]
        if fitted.min() >= 0:
            solution[free] = fitted
            break
        free.pop(int(fitted.argmin()))
    return solution


def read_slacks(path):
    if not path.is_file():
        fail(f"no slack dump {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines()[1:], start=2):
        fields = line.split("\t")
        try:
            row = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            fail(f"{path}, line {number}: cannot read '{line}'")
        rows[fields[0]] = min(row, rows.get(fields[0], row))
    if not rows:
        fail(f"{path} has no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--routed", default="build/che/6_final.odb")
    parser.add_argument("--global-route", default="build/che/5_grt.odb")
    parser.add_argument("--setup", default="build/che/setup")
    parser.add_argument("--sdc", default="flow/che_func.sdc")
    parser.add_argument("--work", default="build/che/rc")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--label", default="", help="words naming the run, written into the fitted file")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    setup = Path(args.setup)
    platform_file = setup / "rc_platform.tcl"
    in_use_file = setup / "rc.tcl"
    for path in [Path(args.routed), Path(args.global_route), setup / "setup.tcl", in_use_file, platform_file,
                 Path(args.sdc)]:
        if not path.is_file():
            fail(f"missing {path}")
    layers, wires, cuts = rc_values(platform_file)
    environment = dict(os.environ, OUT_DIR=str(work), SETUP_DIR=str(setup), CORNERS="slow", SDC_FILE=args.sdc)

    # EXTRACTION
    run(["openroad", "-exit", "-no_init", str(ROOT / "flow/rc_extract.tcl")], work / "extract.log", args.timeout,
        dict(environment, IN_ODB=args.routed))
    extracted = read_spef(work / "extracted.spef")

    # ESTIMATOR LENGTHS
    run(["openroad", "-exit", "-no_init", str(ROOT / "flow/rc_estimate.tcl")], work / "estimate_platform.log",
        args.timeout, dict(environment, IN_ODB=args.global_route, RC_FILE=str(platform_file), STAGE="platform",
                           PROBE="1"))
    probes = {layer: read_spef(work / f"probe_{layer}.spef") for layer in LAYERS}
    steiner = read_spef(work / "probe_placement.spef")
    clock_file = work / "clock_nets.txt"
    if not clock_file.is_file():
        fail(f"no clock net list {clock_file}")
    clock_nets = set(clock_file.read_text().split())

    names = sorted(set(extracted) & set(probes["Metal2"]))
    lengths = numpy.array([[probes[layer].get(net, (0.0, 0.0))[0] / PROBE_C for layer in LAYERS] for net in names])
    vias = numpy.array([[probes[layer].get(net, (0.0, 0.0))[1] / PROBE_R for layer in LAYERS] for net in names])
    routed = lengths[:, 1:].sum(axis=1) > 0
    if routed.sum() < 1000:
        fail(f"only {routed.sum()} nets have a global route in the estimate")
    names = [net for net, kept in zip(names, routed) if kept]
    lengths, vias = lengths[routed], vias[routed]
    capacitance = numpy.array([extracted[net][0] for net in names])
    resistance = numpy.array([extracted[net][1] for net in names]) * 1e-3             # ohm to kohm
    clock = numpy.array([net in clock_nets for net in names])
    if not clock.any():
        fail("no clock net has a global route")

    # FIT
    # Capacitance is fitted on absolute values, because the short nets that the estimate overstates carry a few fF
    # each while the long ones set the delay. Layer resistance keeps the platform's values: fitted together with
    # the vias it came out near the sheet values, but widened the spread of global-route arrivals on this block.
    used = lengths.sum(axis=0) >= MIN_SHARE * lengths.sum()
    platform_c = numpy.array([layers[layer][1] for layer in LAYERS])
    layer_c = platform_c.copy()
    kept = lengths[:, ~used] @ platform_c[~used]
    layer_c[used] = nonnegative_fit(lengths[:, used], capacitance - kept)

    layer_r = numpy.array([layers[layer][0] for layer in LAYERS])
    used_cuts = [cut for cut, count in zip(CUTS, vias.sum(axis=0)) if count >= MIN_SHARE * vias.sum()]
    counts = vias[:, [CUTS.index(cut) for cut in used_cuts]].sum(axis=1)
    kept = vias[:, [CUTS.index(cut) for cut in CUTS if cut not in used_cuts]] \
        @ numpy.array([cuts[cut] for cut in CUTS if cut not in used_cuts])
    single_via = nonnegative_fit(counts[:, None], resistance - lengths @ layer_r - kept)[0]
    via_r = dict(cuts, **{cut: single_via for cut in used_cuts})

    wire_rc = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        total = sum(steiner.get(net, (0.0, 0.0))[0] / PROBE_C for net, pick in zip(names, chosen) if pick)
        if total <= 0:
            fail(f"no {kind} nets with a placement estimate to fit set_wire_rc -{kind} to")
        wire_rc[kind] = (resistance[chosen].sum() / total, capacitance[chosen].sum() / total)

    estimate = lengths @ layer_c
    error = (estimate - capacitance) / capacitance
    print(f"rc_fit: {len(names):,} nets with a global route ({clock.sum()} clock), "
          f"{lengths[:, 1:].sum() / 1000:.1f} mm on Metal2 to Metal5; fitted C {estimate.sum() / capacitance.sum() * 100:.1f}% "
          f"of extracted in total, median net error {numpy.median(error) * 100:+.1f}%")
    print("rc_fit: layer     R platform  R fitted (kohm/um)  C platform  C fitted (pF/um)  length share")
    for index, layer in enumerate(LAYERS):
        share = lengths[:, index].sum() / lengths.sum() * 100
        note = "" if used[index] else "  kept"
        print(f"rc_fit: {layer:8s} {layers[layer][0]:10.4e} {layer_r[index]:10.4e}          "
              f"{layers[layer][1]:10.4e} {layer_c[index]:10.4e}        {share:5.1f}%{note}")
    print("rc_fit: via R platform, fitted (kohm): " + ", ".join(f"{cut} {cuts[cut]:.2e} {via_r[cut]:.2e}" for cut in CUTS))
    for kind in ("signal", "clock"):
        print(f"rc_fit: set_wire_rc -{kind} R {wires[kind][0]:.4e} to {wire_rc[kind][0]:.4e} kohm/um, "
              f"C {wires[kind][1]:.4e} to {wire_rc[kind][1]:.4e} pF/um")

    fitted = work / "rc_fitted.tcl"
    lines = [f"# Generated by flow/rc_fit.py from the OpenRCX extraction of {args.routed} with the kit's rules,",
             f"# against the global route of {args.global_route} over {len(names)} nets{args.label}. Layers and cuts "
             f"with under {MIN_SHARE:.0%} of the estimated total keep the platform's values. Capacitance is the "
             f"nominal fit times each corner's factor ({', '.join(f'{c} {f:.2f}' for c, f in CORNER_C.items())})."]
    for corner, factor in CORNER_C.items():
        for index, layer in enumerate(LAYERS):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {layer_r[index]:.5E} "
                         f"-capacitance {layer_c[index] * factor:.5E}")
        for kind in ("signal", "clock"):
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {wire_rc[kind][0]:.5E} "
                         f"-capacitance {wire_rc[kind][1] * factor:.5E}")
        for cut, value in via_r.items():
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {value:.5E}")
    fitted.write_text("\n".join(lines) + "\n")
    runnable = work / "rc_fitted_guarded.tcl"
    runnable.write_text("\n".join(guarded(line) for line in lines) + "\n")

    # CORRELATION
    stages = {"platform": platform_file, "fitted": runnable}
    judged = "platform"
    if rc_values(in_use_file) != rc_values(platform_file):
        stages["in_use"] = in_use_file
        judged = "in_use"
    for stage, rc_file in stages.items():
        if stage != "platform":
            run(["openroad", "-exit", "-no_init", str(ROOT / "flow/rc_estimate.tcl")], work / f"estimate_{stage}.log",
                args.timeout, dict(environment, IN_ODB=args.global_route, RC_FILE=str(rc_file), STAGE=stage))
    extracted_slacks = read_slacks(work / "slack_extracted.tsv")
    estimates = {stage: read_slacks(work / f"slack_{stage}.tsv") for stage in stages}
    worst = sorted(extracted_slacks, key=lambda endpoint: extracted_slacks[endpoint][0])[:WORST]
    if len(worst) < WORST:
        fail(f"only {len(worst)} constrained endpoints after extraction")
    missing = [endpoint for endpoint in worst if any(endpoint not in rows for rows in estimates.values())]
    if missing:
        fail(f"{len(missing)} of the {WORST} worst endpoints have no global-route timing, such as {missing[0]}")

    record = work / "rc_correlation.tsv"
    deviations = {stage: [] for stage in stages}
    with record.open("w") as table:
        table.write("endpoint\textracted_slack_ns\textracted_arrival_ns\t"
                    + "\t".join(f"{stage}_arrival_ns\t{stage}_pct" for stage in stages) + "\n")
        for endpoint in worst:
            slack, arrival = extracted_slacks[endpoint]
            row = [endpoint, f"{slack:.4f}", f"{arrival:.4f}"]
            for stage in stages:
                estimate_arrival = estimates[stage][endpoint][1]
                deviation = (estimate_arrival - arrival) / arrival * 100 if arrival > 0 else float("inf")
                deviations[stage].append(deviation)
                row += [f"{estimate_arrival:.4f}", f"{deviation:+.2f}"]
            table.write("\t".join(row) + "\n")
    for stage in stages:
        spread = numpy.abs(numpy.array(deviations[stage]))
        print(f"rc_fit: {stage} RC, global-route arrival against extracted on the {WORST} worst endpoints: "
              f"{(spread <= LIMIT_PCT).sum()} within {LIMIT_PCT:.0f}%, mean {numpy.mean(deviations[stage]):+.2f}%, "
              f"worst {spread.max():.2f}% at {worst[int(spread.argmax())]}")
    fitted_spread = numpy.abs(numpy.array(deviations["fitted"]))
    platform_within = int((numpy.abs(numpy.array(deviations["platform"])) <= LIMIT_PCT).sum())
    lines.insert(2, f"# Global-route arrivals at the {WORST} worst setup endpoints at the slow corner: "
                    f"{int((fitted_spread <= LIMIT_PCT).sum())} within {LIMIT_PCT:.0f}% of extracted with this fit "
                    f"(worst {fitted_spread.max():.2f}%), {platform_within} with the platform's values.")
    fitted.write_text("\n".join(lines) + "\n")
    spread = numpy.abs(numpy.array(deviations[judged]))
    outside = int((spread > LIMIT_PCT).sum())
    what = "the set-up's RC (" + ("flow/rc_fitted.tcl" if judged == "in_use" else "the platform's values") + ")"
    if outside:
        fail(f"{outside} of the {WORST} worst endpoints outside {LIMIT_PCT:.0f}% with {what} "
             f"(worst {spread.max():.2f}%), record in {record}")
    print(f"rc_correlation: PASS all {WORST} worst endpoints within {LIMIT_PCT:.0f}% with {what} (worst "
          f"{spread.max():.2f}%); this run's fit in {fitted}, record in {record}")


if __name__ == "__main__":
    main()
