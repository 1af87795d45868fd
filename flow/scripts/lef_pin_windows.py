import argparse
import re
import sys

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
WIDTH = {"M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}


def subtract(box, holes):
    """Rectangles that cover box minus the union of holes."""
    x0, y0, x1, y1 = box
    ys = {y0, y1}
    for hx0, hy0, hx1, hy1 in holes:
        ys.update(y for y in (hy0, hy1) if y0 < y < y1)
    ys = sorted(ys)
    pieces = []
    for low, high in zip(ys, ys[1:]):
        covered = sorted((max(hx0, x0), min(hx1, x1)) for hx0, hy0, hx1, hy1 in holes
                         if hy0 <= low and hy1 >= high and hx1 > x0 and hx0 < x1)
        x = x0
        for start, end in covered:
            if start > x:
                pieces.append((x, low, start, high))
            x = max(x, end)
        if x < x1:
            pieces.append((x, low, x1, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    args = parser.parse_args()
    text = open(args.lef).read()

    # PIN WINDOWS
    # Each pin's rectangle, grown by half a track pitch of its layer, so that
    # a wire on the pin's track clears the obstruction and no other track
    # fits.
    holes = {}
    pin = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and words[:1] == ["RECT"] and layer in PITCH:
            x0, y0, x1, y1 = map(float, words[1:5])
            grow = PITCH[layer] / 2
            holes.setdefault(layer, []).append((x0 - grow, y0 - grow, x1 + grow, y1 + grow))

    obs = re.search(r"^(\s*)OBS\n(.*?)^\s*END\n", text, re.S | re.M)
    if not obs:
        sys.exit(f"{args.lef}: no OBS section")
    lines = []
    layer = None
    cut = 0
    for line in obs.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            # The router spaces a wire from a wide obstruction by the wide
            # metal rule (0.072 um on M5), which closes every window and
            # leaves each connected pin without an access point (DRT-0073).
            # The metal beside a window is the block's own signal wiring, so
            # the obstruction is spaced as a wire of minimum width.
            if layer in holes:
                indent = line[:len(line) - len(line.lstrip())]
                line = f"{indent}LAYER {layer} DESIGNRULEWIDTH {WIDTH[layer]:.3f} ;"
            lines.append(line)
        elif words[:1] == ["RECT"] and layer in holes:
            box = tuple(map(float, words[1:5]))
            pieces = subtract(box, holes[layer])
            indent = line[:len(line) - len(line.lstrip())]
            lines.extend(f"{indent}RECT  {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;" for a, b, c, d in pieces)
            cut += len(holes[layer])
        else:
            lines.append(line)
    if not cut:
        sys.exit(f"{args.lef}: no obstruction lies on a pin layer")
    body = "\n".join(lines) + "\n"
    text = text[:obs.start(2)] + body + text[obs.end(2):]
    open(args.lef, "w").write(text)
    print(f"{args.lef}: {cut} pin windows cut")


if __name__ == "__main__":
    main()
