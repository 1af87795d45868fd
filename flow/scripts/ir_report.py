#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SRAMS = ["u_dq/u_ram/u_mem", "u_tag/u_table0/u_mem", "u_tag/u_table1/u_mem"]
RAILS = ["VDD", "VSS"]
SOURCES = {"signoff": "sign-off's ir item", "own": "own drop check"}
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"

# MAP LOOK
MAP_WIDTH = 700
MAP_HEIGHT = 160  # map, gap and colour bar
GAP, BAR = 4, 10  # rows between map and colour bar, rows of the bar
REACH = 3  # pixels an empty pixel searches for a terminal
COLOURS = [(0, 0, 160), (0, 150, 255), (0, 190, 0), (255, 210, 0), (210, 0, 0)]
EMPTY = (48, 48, 48)
WHITE = (255, 255, 255)


def fail(message):
    sys.exit(f"ir_report: {message}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# GEOMETRY
# Reading stops at the end of the components, which hold all that is needed.
def read_def(path, wanted):
    units, die, placed = None, None, {}
    section, statement = None, ""
    try:
        with open(path) as file:
            for line in file:
                words = line.split() or [""]
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for value in pair]
                elif words[0] in ("COMPONENTS", "END"):
                    if words == ["END", "COMPONENTS"]:
                        break
                    section = words[0]
                elif section == "COMPONENTS" and (statement or (words[0] == "-" and words[1] in wanted)):
                    statement += line
                    if ";" in line:
                        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                          statement, re.S)
                        if not found:
                            fail(f"{path}: no placement in '{statement.strip()}'")
                        placed[found[1]] = (found[2], int(found[3]), int(found[4]), found[5])
                        statement = ""
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    if not units or not die or len(die) != 4:
        fail(f"{path}: no UNITS or no rectangular DIEAREA")
    return [value / units for value in die], placed, units


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", read_text(path), re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro[2], re.M)
            if size:
                sizes[macro[1]] = (float(size[1]), float(size[2]))
    return sizes


# RAIL DATA
def read_rail(folder, rail, supply):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    rows = []
    try:
        with open(path) as file:
            if file.readline().rstrip("\n") != HEADER:
                fail(f"{path}: unexpected header")
            for number, line in enumerate(file, 2):
                fields = line.rstrip("\n").split(",")
                try:
                    if not line.endswith("\n") or len(fields) != 6 or fields[1] != rail:
                        raise ValueError
                    x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                rows.append((supply - volts if rail == "VDD" else volts, fields[0], x, y))
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path}: no terminals on {rail}")
    return rows


# Each value comes with the power of ten of its last printed digit, because
# the solver prints only three digits.
def read_log(folder, rail):
    path = os.path.join(folder, f"{rail}.log")
    text = read_text(path)
    values = {}
    for label, unit in (("Supply voltage", "V"), ("Worstcase IR drop", "V"), ("Percentage drop", "%")):
        found = re.findall(rf"^{label}\s*:\s*([0-9.]+)(?:e([-+]\d+))?\s*{unit}\s*$", text, re.M)
        if len(found) != 1:
            fail(f"{path}: expected one '{label}' line, found {len(found)}")
        mantissa, exponent = found[0][0], int(found[0][1] or 0)
        values[label] = (float(mantissa) * 10 ** exponent, exponent - len(mantissa.partition(".")[2]))
    return values


def place(x, y, boxes):
    for name, box in boxes.items():
        if inside(box, x, y):
            return f"over {name}"
    for name, box in boxes.items():
        if box[0] <= x <= box[2]:
            return f"top cells {'north' if y > box[3] else 'south'} of {name}"
    return "top cells"


# PICTURE
def colour(fraction):
    position = min(1.0, max(0.0, fraction)) * (len(COLOURS) - 1)
    index = min(int(position), len(COLOURS) - 2)
    return tuple(round(a + (b - a) * (position - index)) for a, b in zip(COLOURS[index], COLOURS[index + 1]))


def write_png(path, image):
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
    header = struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(rows, worst, die, boxes):
    scale = min(MAP_WIDTH / (die[2] - die[0]), (MAP_HEIGHT - GAP - BAR) / (die[3] - die[1]))
    width, height = round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale)

    def pixel(x, y):
        return min(width - 1, max(0, int((x - die[0]) * scale))), min(height - 1, max(0, int((die[3] - y) * scale)))

    grid = [[None] * width for _ in range(height)]
    for drop, _, x, y in rows:
        column, row = pixel(x, y)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop

    image = []
    for row in range(height):
        line = []
        for column in range(width):
            value = grid[row][column]
            if value is None:
                near = [grid[r][c] for r in range(max(0, row - REACH), min(height, row + REACH + 1))
                        for c in range(max(0, column - REACH), min(width, column + REACH + 1)) if grid[r][c] is not None]
                value = max(near, default=None)
            line.append(EMPTY if value is None else colour(value / worst))
        image.append(line)

    for box in boxes.values():
        (left, top), (right, bottom) = pixel(box[0], box[3]), pixel(box[2], box[1])
        for row in range(top, bottom + 1):
            for column in (left, right) if top < row < bottom else range(left, right + 1):
                image[row][column] = WHITE

    image += [[WHITE] * width for _ in range(GAP)]
    image += [[colour(column / (width - 1)) for column in range(width)] for _ in range(BAR)]
    return image, 1 / scale


def main():
    parser = argparse.ArgumentParser(description="Static drop of sge_top per rail for the hand-off.")
    parser.add_argument("signoff", help="folder of sign-off's ir item (VDD.voltage.csv, VDD.log, ...)")
    parser.add_argument("own", help="folder of the own drop check")
    parser.add_argument("def_file", metavar="def", help="final DEF of sge_top")
    parser.add_argument("run", help="run label, for example 'run 37'")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--lef", action="append", required=True, help="LEF with macro sizes (repeat)")
    parser.add_argument("--figures", default="", help="folder of the maps as the rst names them, for example images/")
    args = parser.parse_args()

    # OUTLINES
    die, placed, units = read_def(args.def_file, set(SLICES + SRAMS))
    sizes = read_sizes(args.lef)
    boxes = {}
    for name in SLICES + SRAMS:
        if name not in placed:
            fail(f"{name} is not placed in {args.def_file}")
        cell, x, y, orient = placed[name]
        if cell not in sizes:
            fail(f"no SIZE of {cell} ({name}) in {' '.join(args.lef)}")
        width, height = sizes[cell][::-1] if orient in ("E", "W", "FE", "FW") else sizes[cell]
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)

    # FIGURES
    # An SRAM is judged at its own supply terminal and a slice over its outline.
    results = {}
    for source in SOURCES:
        folder = getattr(args, source)
        supply = read_log(folder, "VDD")["Supply voltage"][0]
        if supply <= 0:
            fail(f"{folder}/VDD.log: supply of {supply} V")
        for rail in RAILS:
            rows = read_rail(folder, rail, supply)
            log = read_log(folder, rail)
            solver, digit = log["Worstcase IR drop"]
            worst = max(rows)
            if worst[0] <= 0:
                fail(f"{folder}/{rail}.voltage.csv: no drop at any terminal")
            if worst[0] > solver + 0.5 * 10 ** digit:
                fail(f"{folder}: the worst {rail} terminal ({worst[0] * 1e3:.2f} mV) is over the log's worst "
                     f"node ({solver * 1e3:g} mV), so the two files come from different sessions")
            figures = {}
            for name, box in boxes.items():
                over = [row for row in rows if row[1] == name] if name in SRAMS else []
                over = over or [row for row in rows if inside(box, row[2], row[3])]
                if not over:
                    fail(f"{folder}/{rail}.voltage.csv: no terminal over {name}")
                figures[name] = max(over)
            results[source, rail] = (supply, worst, log, figures, draw_map(rows, worst[0], die, boxes))
            print(f"{source} {rail}: {worst[0] * 1e3:.2f} mV at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f}), "
                  f"log {solver * 1e3:g} mV {log['Percentage drop'][0]:g} %")

    # TABLES
    def drop(value, supply):
        return f"{value * 1e3:.2f} mV, {100 * value / supply:.2f} %"

    def node(row):
        where = place(row[2], row[3], boxes)
        return f"``{row[1]}`` ({row[2]:.3f}, {row[3]:.3f})" + ("" if where == f"over {row[1]}" else f", {where}")

    supply = results["signoff", "VDD"][0]
    lines = [f".. Generated by flow/scripts/ir_report.py from the voltage files of {args.run}.", "",
             f"The static drop of ``sge_top`` in {args.run} is taken from the voltage at every instance's supply",
             f"terminal. A drop is given in mV and in % of the {supply:.2f} V supply, and on VSS it is the rise",
             "above 0 V. Locations are in um. A slice's figure is its worst terminal over its outline. In",
             "sign-off its own terminal takes in all its power, and in the own check the load nodes that",
             "spread its power over the outline count too. An SRAM's figure is that of its own terminal. The",
             "solver's worst node is read from its log, to three digits.", ""]
    for source, title in SOURCES.items():
        lines += [f".. list-table:: Static drop, {title}, {args.run}", "   :header-rows: 1", "",
                  "   * - Item", "     - VDD drop", "     - VDD worst at", "     - VSS drop", "     - VSS worst at"]
        cells = {"Worst terminal": [], "Solver's worst node": [], **{f"``{name}``": [] for name in boxes}}
        for rail in RAILS:
            supply, worst, log, figures, _ = results[source, rail]
            solver, digit = log["Worstcase IR drop"]
            cells["Worst terminal"] += [drop(worst[0], supply), node(worst)]
            cells["Solver's worst node"] += [f"{solver * 1e3:.{max(0, -3 - digit)}f} mV, "
                                             f"{log['Percentage drop'][0]:.2f} %", "not in the log"]
            for name in boxes:
                cells[f"``{name}``"] += [drop(figures[name][0], supply), node(figures[name])]
        for item, values in cells.items():
            lines += [f"   * - {item}"] + [f"     - {value}" for value in values]
        lines.append("")

    # MAPS
    image, pitch = results["signoff", "VDD"][4]
    lines += [f"Each map is {len(image[0])} x {len(image) - GAP - BAR} pixels of {pitch:.2f} um over the die, north up. A pixel shows the",
              f"worst terminal in it or, failing that, within {REACH} pixels, and stays dark grey without one.",
              "The colour runs linearly from 0 mV (blue, the bar's left end) over cyan, green and yellow to the",
              "map's own worst drop (red, right end), which the caption gives. White lines outline the slices",
              "and the SRAMs.", ""]
    for (source, rail), result in results.items():
        lines += [f".. figure:: {args.figures}ir_{source}_{rail}.png", "",
                  f"   {rail}, {SOURCES[source]}, {args.run}: 0 to {result[1][0] * 1e3:.2f} mV", ""]
    os.makedirs(args.out, exist_ok=True)
    for (source, rail), result in results.items():
        write_png(os.path.join(args.out, f"ir_{source}_{rail}.png"), result[4][0])
    with open(os.path.join(args.out, "ir_results.rst"), "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    main()
