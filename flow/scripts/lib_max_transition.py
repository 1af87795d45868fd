"""Hold a timing view to a range of input slew and to the slice's derates.

write_timing_model gives each input one setup and one hold value, taken at
the input transition of its session, and it sets the SDC's derates aside.
abstract.tcl writes each view twice: at the highest slew that the level
above may bring to a pin (slow), where the setup values are largest, and at
0 ps (fast), where the hold values are largest. This script keeps the slow
file's setup values and takes every hold value from the fast file. With
--bounds, a file of derated values from abstract.tcl, it then raises each
setup and hold value to its bound where the bound is larger. A
clock-to-output table entry with a bound of its own (delay or transition at
one load) is moved to it where that is larger for --side max or smaller for
--side min. A pin given a shift instead has its delays moved by it in that
direction and keeps its transitions. Every input pin, the clock included, gets the highest slew as
its max_transition, which the level above must then keep to: its repair
buffers a net that would reach a pin slower, and sign-off's slew check
reports one that does. The slow file is rewritten in place. The script
stops if the two files differ in anything but their values, if it finds no
input pin, if a pin already has a limit, if a bound line cannot be read, or
if a setup, hold or clock-to-output value has no bound.
"""
import argparse
import re
import sys

NUMBER = re.compile(r"-?[0-9]+\.?[0-9]*(e-?[0-9]+)?")
VALUES = re.compile(r'(\s*values\(")([^"]*)("\).*)')
TABLES = {"rise_constraint": ("constraint", "rise"), "fall_constraint": ("constraint", "fall"),
          "cell_rise": ("delay", "rise"), "cell_fall": ("delay", "fall"),
          "rise_transition": ("transition", "rise"), "fall_transition": ("transition", "fall")}


def read_bounds(path):
    bounds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] in ("setup", "hold", "shift") and len(fields) == 4:
                    kind, pin, rf, value = fields
                    load = None
                elif fields[0] in ("delay", "transition") and len(fields) == 5:
                    kind, pin, rf, load, value = fields
                    load = f"{float(load):.2f}"
                else:
                    raise ValueError
                value = float(value)
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            if rf not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            bounds[(kind, pin, rf, load)] = value
    return bounds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slow", help="view written at the highest input slew")
    parser.add_argument("fast", help="the same view written at 0 ps")
    parser.add_argument("limit", type=float, help="the highest slew, in the library's time unit")
    parser.add_argument("--bounds", help="derated setup, hold and clock-to-output bounds")
    parser.add_argument("--side", choices=("max", "min"), default="max",
                        help="which way the clock-to-output tables may move")
    args = parser.parse_args()

    with open(args.slow) as handle:
        slow = handle.read().split("\n")
    with open(args.fast) as handle:
        fast = handle.read().split("\n")
    if len(slow) != len(fast):
        sys.exit(f"{args.slow}: {len(slow)} lines, {args.fast}: {len(fast)}")
    bounds = read_bounds(args.bounds) if args.bounds else None

    out = []
    pin = None
    port = None
    pending = None
    kind = None
    table = None
    loads = None
    limited = 0
    holds = 0
    raised = 0
    moved = 0
    for number, (line, other) in enumerate(zip(slow, fast), 1):
        if line != other and NUMBER.sub("#", line) != NUMBER.sub("#", other):
            sys.exit(f"{args.slow}:{number}: differs from {args.fast} in more than values")
        if re.match(r'\s*library\s*\(', line):
            out.append(line)
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            port = pin
        if re.match(r"\s*timing\(\)", line):
            kind = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if match:
            kind = {"setup_rising": "setup", "hold_rising": "hold",
                    "rising_edge": "output"}.get(match.group(1), "other")
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) in TABLES:
            table = TABLES[match.group(1)]
            loads = None
        match = re.match(r'\s*index_1\("([^"]*)"\)', line)
        if match:
            loads = [f"{float(load):.2f}" for load in match.group(1).split(",")]
        if kind == "hold" and re.match(r"\s*values\(", line):
            line = other
            holds += 1
        values = VALUES.match(line)
        if bounds is not None and values and kind in ("setup", "hold", "output") and table:
            numbers = [float(value) for value in values.group(2).split(",")]
            if kind == "output":
                quantity, rf = table
                if loads is None or len(loads) != len(numbers):
                    sys.exit(f"{args.slow}:{number}: {port} {quantity} table without matching loads")
                pick = max if args.side == "max" else min
                shift = bounds.get(("shift", port, rf, None))
                for index, load in enumerate(loads):
                    key = (quantity, port, rf, load)
                    if key in bounds:
                        bounded = pick(numbers[index], bounds[key])
                    elif shift is not None and quantity == "delay":
                        bounded = numbers[index] + pick(shift, 0.0)
                    elif shift is not None:
                        continue
                    else:
                        sys.exit(f"{args.slow}:{number}: no {quantity} bound for {port} {rf} at {load}")
                    if bounded != numbers[index]:
                        moved += 1
                    numbers[index] = bounded
            elif table[0] == "constraint":
                key = (kind, port, table[1], None)
                if key not in bounds:
                    sys.exit(f"{args.slow}:{number}: no {kind} bound for {port} {table[1]}")
                if bounds[key] > numbers[0]:
                    raised += 1
                numbers = [max(value, bounds[key]) for value in numbers]
            line = values.group(1) + ",".join(f"{value:.5f}" for value in numbers) + values.group(3)
        out.append(line)
        if pin is None:
            continue
        if re.match(r"\s*max_transition\s*:", line):
            sys.exit(f"{args.slow}: pin {pin} already has a max_transition")
        direction = re.match(r"(\s*)direction\s*:\s*input\s*;", line)
        if direction:
            pending = (direction.group(1), len(out))
        elif re.match(r"\s*(timing\(\)|\})", line):
            # The pin's own attributes end at its first timing group or
            # at its end.
            if pending:
                indent, index = pending
                out.insert(index, f"{indent}max_transition : {args.limit:.1f};")
                limited += 1
            pending = None
            pin = None

    if limited == 0:
        sys.exit(f"{args.slow}: no input pin found")
    with open(args.slow, "w") as handle:
        handle.write("\n".join(out))
    print(f"{args.slow}: max_transition {args.limit:.1f} on {limited} input pins, "
          f"{holds} hold values from {args.fast}")
    if bounds is not None:
        print(f"{args.slow}: {raised} setup and hold values raised to their derated bound, "
              f"{moved} clock-to-output table entries moved to theirs ({args.side})")


if __name__ == "__main__":
    main()
