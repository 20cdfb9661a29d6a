"""Compare the pins, outline and obstructions of two LEF abstracts of one block.

Usage: lef_compare.py REFERENCE.lef OTHER.lef

For each file, reads the macro's SIZE, each pin's direction, use and port shapes (layers, rectangles and
polygons, in order), and the rectangles of each obstruction layer. Prints one line for the pins, one for
the outline and one for each obstruction layer: its rectangle count and covered area (sum of rectangle
areas) in each file, and whether the sets of rectangles are equal. Antenna values are not compared.

Exit status: 0 when pins, outline and every obstruction layer are equal, 1 when any differs, 2 when a file
can't be read or lacks a macro, a SIZE, a pin or an OBS section, or holds an obstruction line that is not
parsed.
"""

import re
import sys


class LefError(Exception):
    pass


def read_lef(path):
    """Return (size, {pin: [shape lines]}, {layer: sorted rectangles}) of the file's one macro."""
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, expected 1")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise LefError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        pins[match.group(1)] = [
            " ".join(line.split())
            for line in match.group(2).splitlines()
            if re.match(r"\s*(DIRECTION|USE|LAYER|RECT|POLYGON|SHAPE)\b", line)
        ]
    if not pins:
        raise LefError(f"{path}: no PIN")
    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    if not obs:
        raise LefError(f"{path}: no OBS section")
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            raise LefError(f"{path}: obstruction line not parsed: {line.strip()}")
    return (size.group(1), size.group(2)), pins, {name: sorted(rects) for name, rects in layers.items()}


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        reference, other = read_lef(argv[1]), read_lef(argv[2])
    except LefError as error:
        print(f"lef_compare: {error}")
        return 2
    differ = []

    pins_a, pins_b = reference[1], other[1]
    changed = sorted(name for name in set(pins_a) & set(pins_b) if pins_a[name] != pins_b[name])
    missing = sorted(set(pins_a) - set(pins_b))
    added = sorted(set(pins_b) - set(pins_a))
    same = not (changed or missing or added)
    line = f"pins      {len(pins_a):6d} {len(pins_b):6d}  {'equal' if same else 'differ'}"
    if not same:
        differ.append("pins")
        line += f": {len(changed)} changed, {len(missing)} missing, {len(added)} added"
        line += ", first " + (changed + missing + added)[0]
    print(line)

    same = reference[0] == other[0]
    if not same:
        differ.append("outline")
    print(f"outline   {' x '.join(reference[0])} | {' x '.join(other[0])}  {'equal' if same else 'differ'}")

    for layer in sorted(set(reference[2]) | set(other[2]), key=lambda name: (name.startswith("Top"), name)):
        rects_a, rects_b = reference[2].get(layer, []), other[2].get(layer, [])
        same = rects_a == rects_b
        if not same:
            differ.append(layer)
        print(
            f"{layer:9s} {len(rects_a):6d} {len(rects_b):6d} rectangles, "
            f"{area(rects_a):12.0f} {area(rects_b):12.0f} um2 covered  {'equal' if same else 'differ'}"
        )

    if differ:
        print("lef_compare: DIFFER in " + ", ".join(differ))
        return 1
    print("lef_compare: EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
