"""Compares the port figures of two sets of timing views, as the view read-back logs give them.

Run as: python3 eco/port_figures.py BASE_LOGS ECO_LOGS, each a folder with views_readback_{slow,typ,fast}.log. For
each corner and port figure (setup and hold at inputs, clock to output at outputs, rise and fall) it prints the
timing model's value in both and the change, and ends on the largest change. A log that is missing or holds no
figure, or a figure that only one side has, fails the comparison.
"""

import re
import sys

CORNERS = ("slow", "typ", "fast")
LINE = re.compile(r"^views_readback: (\S+) (\S+) (setup|hold|clock-to-output) (rise|fall): model (-?[\d.]+) ns")


def figures(folder, corner):
    path = f"{folder}/views_readback_{corner}.log"
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"port_figures: {error}")
    result = {}
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            _, port, kind, edge, value = match.groups()
            result[(port, kind, edge)] = float(value)
    if not result:
        sys.exit(f"port_figures: {path} holds no port figure")
    return result


def main():
    base_folder, eco_folder = sys.argv[1:3]
    largest = (0.0, None)
    for corner in CORNERS:
        base = figures(base_folder, corner)
        eco = figures(eco_folder, corner)
        if set(base) != set(eco):
            sys.exit(f"port_figures: the two sides give different figures at {corner}")
        for key in sorted(base):
            change = eco[key] - base[key]
            print(f"port_figures: {corner} {' '.join(key)}: {base[key]:.3f} ns before, {eco[key]:.3f} ns after, "
                  f"{change * 1000:+.0f} ps")
            if abs(change) >= abs(largest[0]):
                largest = (change, f"{corner} {' '.join(key)}")
    print(f"port_figures: {3 * len(base)} figures compared, largest change {largest[0] * 1000:+.0f} ps "
          f"({largest[1]})")


main()
