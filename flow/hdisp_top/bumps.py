#!/usr/bin/env python3
# ============================================================================
# bumps.py  Supply bump sources of the top for sign-off
# ============================================================================
"""Rewrites the [power] sources of signoff/hdisp_top.toml.

The bump array is assumed, not drawn: a checkerboard of VDD and VSS bumps,
43.2 um apart in x and 40 um in y. Each bump is a 16 um pad that lands on
the M9 strap of its net below it, so it feeds that strap at nine points,
2 um apart. The strap places follow config.tcl.
"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CONFIG = ROOT / "flow" / "hdisp_top" / "config.tcl"
TOML = ROOT / "signoff" / "hdisp_top.toml"

COLUMNS = 12
ROWS = 6
PITCH_X = 43.2
FIRST_ROW_Y = 20.0
ROW_PITCH_Y = 40.0
PAD = 16.0
POINT_PITCH = 2.0


def tcl_value(text, name):
    match = re.search(rf"^set\s+{name}\s+(.+)$", text, re.MULTILINE)
    if not match:
        sys.exit(f"bumps.py: {name} not found in {CONFIG}")
    return match.group(1).strip()


def strap(text):
    fields = tcl_value(text, "strap_m9").strip("{}").split()
    return {key: float(value) for key, value in zip(fields[0::2], fields[1::2])}


def sources():
    text = CONFIG.read_text()
    margin = float(tcl_value(text, "core_margin"))
    m9 = strap(text)
    vdd_x = margin + m9["offset"]
    vss_x = vdd_x + m9["width"] + m9["spacing"]
    points = int(PAD / POINT_PITCH) + 1
    straps = PITCH_X / m9["pitch"]
    if abs(straps - round(straps)) > 1e-6:
        sys.exit(f"bumps.py: the bump pitch {PITCH_X} um is no multiple of the M9 pitch {m9['pitch']} um")
    nets = {"VDD": [], "VSS": []}
    for column in range(COLUMNS):
        shift = column * PITCH_X
        for row in range(ROWS):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x = (vdd_x if net == "VDD" else vss_x) + shift
            y = FIRST_ROW_Y + ROW_PITCH_Y * row
            for point in range(points):
                nets[net].append((x, y - PAD / 2 + POINT_PITCH * point))
    return nets


def section(nets):
    lines = ["[power]"]
    for net, points in nets.items():
        body = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    return "\n".join(lines) + "\n"


def main():
    toml = Path(sys.argv[1]) if len(sys.argv) > 1 else TOML
    text = toml.read_text()
    pattern = re.compile(r"^\[power\]\n(?:(?:sources\.|[ \t])[^\n]*\n)+", re.MULTILINE)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"bumps.py: no single [power] table of sources in {toml}")
    toml.write_text(pattern.sub(lambda _: section(sources()), text))


if __name__ == "__main__":
    main()
