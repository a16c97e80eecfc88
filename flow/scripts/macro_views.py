#!/usr/bin/env python3
"""Run-time copy of a kit memory abstract with a pin-access strip along the edge
that carries its signal pins.

    flow/scripts/macro_views.py KIT_LEF OUTPUT_LEF

In the kit's fakeram7_2048x39 abstract the obstruction covers M1 to M4 right up
to the pin edge, and an M4 supply stripe ends 24 nm from the rd_out[0] pin. With
the macro turned by 90 degrees the router finds no access point for that pin
(DRT-0073). Pulling the stripe back alone, or the obstruction alone, did not
help; both together did. The copy keeps the obstruction 0.1 um back from the pin
edge and starts each supply stripe that lies beside a pin 0.5 um in. The macro
has no layout of its own, so only the abstract changes.
"""
import re
import sys

STRIPE_START_UM = 0.5
OBSTRUCTION_START_UM = 0.1
RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)(\s*;.*)$")


def main(source, output):
    lines = open(source).read().split("\n")

    # left-edge signal pins on M4, and the supply rectangles
    pin_bands = []
    pin = layer = None
    supply = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            supply = False
        elif words[:1] == ["OBS"]:
            pin = None
            supply = False
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if match and pin and not supply and layer == "M4":
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
            if x0 <= 0.0:
                pin_bands.append((y0 - 0.048, y1 + 0.048))
        if words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None

    changed = 0
    pin = layer = None
    supply = obstruction = False
    result = []
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            supply = False
            obstruction = False
        elif words[:1] == ["OBS"]:
            pin = None
            supply = False
            obstruction = True
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if match and supply and layer == "M4":
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
            if x0 < STRIPE_START_UM and any(y0 < top and y1 > bottom for bottom, top in pin_bands):
                line = f"{match.group(1)}{STRIPE_START_UM:.3f} {y0:.3f} {x1:.3f} {y1:.3f}{match.group(6)}"
                changed += 1
        elif match and obstruction and layer in ("M1", "M2", "M3", "M4"):
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:5])
            if x0 < OBSTRUCTION_START_UM:
                line = f"{match.group(1)}{OBSTRUCTION_START_UM:.3f} {y0:.3f} {x1:.3f} {y1:.3f}{match.group(6)}"
                changed += 1
        if words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        result.append(line)

    if changed == 0:
        sys.exit(f"macro_views: no supply stripe near a left-edge pin in {source}")
    with open(output, "w") as handle:
        handle.write("\n".join(result))
    print(f"macro_views: {changed} supply and obstruction rectangles moved back from the pin edge in {output}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
