"""usage: python3 lef_notch.py LEF NOTCH_LEFT NOTCH_BOTTOM NOTCH_RIGHT NOTCH_TOP

Rewrites the obstructions of the top's abstract as the L. write_abstract_lef -bloat_occupied_layers obstructs
the whole die on every layer that the block uses, the notch included, which would keep the decoder out of it.
Each layer's obstruction becomes the two rectangles of the L, and the same two on the OVERLAP layer give the
outline. The file is rewritten in place, and a second run gives the same file."""

import re
import sys


def main(path, notch):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obstructions:
        sys.exit(f"lef_notch.py: {path} has no SIZE or no OBS")
    width, height = float(size.group(1)), float(size.group(2))
    left, bottom, right, top = notch
    if abs(right - width) > 0.001 or abs(top - height) > 0.001 or not (0 < left < width and 0 < bottom < height):
        sys.exit(f"lef_notch.py: the notch {notch} is not the northeast corner of {width} by {height} um")

    layers = []
    for line in obstructions.group(1).splitlines():
        words = line.split()
        if words[0] == "LAYER":
            if words[1] != "OVERLAP":
                layers.append(words[1])
        elif words[0] != "RECT":
            sys.exit(f"lef_notch.py: unexpected obstruction line: {line.strip()}")

    # pins may touch the notch's edges but never enter it
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        for box in re.findall(r"RECT\s+([^;]+);", pin.group(2)):
            x0, y0, x1, y1 = (float(value) for value in box.split())
            if x1 > left + 0.001 and y1 > bottom + 0.001 and x0 < right and y0 < top:
                sys.exit(f"lef_notch.py: pin {pin.group(1)} lies in the notch")

    outline = [(0, 0, width, bottom), (0, bottom, left, height)]
    lines = ["  OBS\n"]
    for layer in layers + ["OVERLAP"]:
        lines.append(f"    LAYER {layer} ;\n")
        lines += [f"     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;\n" for x0, y0, x1, y1 in outline]
    lines.append("  END\n")
    open(path, "w").write(text[:obstructions.start()] + "".join(lines) + text[obstructions.end():])
    print(f"lef_notch.py: {path}: {len(layers)} layers and OVERLAP obstructed as an L, notch from ({left:g}, {bottom:g})")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main(sys.argv[1], [float(value) for value in sys.argv[2:]])
