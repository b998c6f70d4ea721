#!/usr/bin/env python3
"""Map of the detailed router's violations.

usage: route_violations.py REPORT DIE_WIDTH_UM DIE_HEIGHT_UM [BIN_UM] [--columns FIRST_UM,PITCH_UM[,ROW_Y_UM,ROW_UM]]

--columns also counts the violations by their distance in x to the nearest of a
set of columns, such as the supply straps' via stacks, and gives the layers of
those within 0.15 um. With a row origin and height, it also gives how many of
those lie within 0.03 um of a row edge, where the cell rails run.
"""
import collections
import re
import sys


def parse(path):
    violations = []
    current = None
    box_re = re.compile(r"^\s*bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*"
                        r"\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)\s*$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^violation type:\s*(.+?)\s*$", line)
            if match:
                if current is not None and "box" not in current:
                    sys.exit(f"{path}:{number}: violation without a box before this line")
                current = {"type": match.group(1)}
                violations.append(current)
                continue
            if current is None:
                sys.exit(f"{path}:{number}: line before the first violation: {line.rstrip()}")
            match = box_re.match(line)
            if match:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                current["box"] = (x1, y1, x2, y2)
                current["layer"] = match.group(5)
                continue
            if re.match(r"^\s*(srcs|congestion information|comment):", line):
                continue
            sys.exit(f"{path}:{number}: unknown line: {line.rstrip()}")
    if not violations:
        sys.exit(f"{path}: no violation in the file; a clean route needs no map")
    if "box" not in violations[-1]:
        sys.exit(f"{path}: the last violation has no box")
    return violations


def main():
    args = sys.argv[1:]
    columns_at = None
    if "--columns" in args:
        at = args.index("--columns")
        try:
            columns_at = tuple(float(v) for v in args[at + 1].split(","))
        except (IndexError, ValueError):
            sys.exit(__doc__)
        if len(columns_at) not in (2, 4) or columns_at[1] <= 0 or (len(columns_at) == 4 and columns_at[3] <= 0):
            sys.exit(__doc__)
        del args[at:at + 2]
    if len(args) not in (3, 4):
        sys.exit(__doc__)
    path = args[0]
    width, height = float(args[1]), float(args[2])
    step = float(args[3]) if len(args) == 4 else 5.0
    violations = parse(path)

    by_type = collections.Counter((v["type"], v["layer"]) for v in violations)
    layers = sorted({layer for _, layer in by_type}, key=lambda l: (len(l), l))
    types = sorted({kind for kind, _ in by_type})
    print(f"{len(violations)} violations in {path}")
    print("type".ljust(16) + "".join(layer.rjust(7) for layer in layers) + "  total".rjust(8))
    for kind in types:
        row = [by_type[(kind, layer)] for layer in layers]
        print(kind[:16].ljust(16) + "".join(str(n).rjust(7) for n in row) + str(sum(row)).rjust(8))

    capped = [kind for kind in types if sum(by_type[(kind, layer)] for layer in layers) == 10000]
    if capped:
        print(f"note: {', '.join(capped)} at exactly 10,000: the router writes at most 10,000 of a type, "
              "so the file undercounts and the map shows a sample")

    columns, rows = int(width // step) + 1, int(height // step) + 1
    bins = collections.Counter()
    for v in violations:
        x1, y1, x2, y2 = v["box"]
        column = min(columns - 1, max(0, int(((x1 + x2) / 2) // step)))
        row = min(rows - 1, max(0, int(((y1 + y2) / 2) // step)))
        bins[(column, row)] += 1
    print()
    print(f"map in {step:g} um bins, top of the die first: '.' none, 1-9 tens (1 = 1-10), '#' over 90")
    for row in reversed(range(rows)):
        line = ""
        for column in range(columns):
            n = bins[(column, row)]
            line += "." if n == 0 else ("#" if n > 90 else str(min(9, (n + 9) // 10)))
        print(f"{row * step:6.0f} {line}")
    print()
    print("densest bins (x, y of the lower left corner in um: violations)")
    for (column, row), n in bins.most_common(10):
        print(f"  {column * step:6.1f} {row * step:6.1f}: {n}")
    share = sum(n for _, n in bins.most_common(max(1, len(bins) // 10))) / len(violations)
    print(f"the densest tenth of the occupied bins holds {100 * share:.0f}% of the violations")

    if columns_at:
        first, pitch = columns_at[:2]
        half = pitch / 2
        distances = collections.Counter()
        near = 0
        near_layers = collections.Counter()
        on_row_edge = 0
        for v in violations:
            x = (v["box"][0] + v["box"][2]) / 2
            distance = abs((x - first + half) % pitch - half)
            distances[min(int(distance / 0.1), int(half / 0.1))] += 1
            if distance < 0.15:
                near += 1
                near_layers[v["layer"]] += 1
                if len(columns_at) == 4:
                    row_y, row = columns_at[2:]
                    y = (v["box"][1] + v["box"][3]) / 2
                    on_row_edge += abs((y - row_y + row / 2) % row - row / 2) < 0.03
        print()
        print(f"by distance in x to the nearest column at {first:g} + k * {pitch:g} um")
        for index in sorted(distances):
            print(f"  {index * 0.1:4.1f} to {index * 0.1 + 0.1:4.1f} um: {distances[index]}")
        print(f"within 0.15 um of a column: {near} of {len(violations)} ({100 * near / len(violations):.0f}%), "
              f"on {100 * 0.3 / pitch:.0f}% of the width")
        print("  by layer: " + ", ".join(f"{layer} {n}" for layer, n in near_layers.most_common()))
        if len(columns_at) == 4:
            print(f"  within 0.03 um of a row edge: {on_row_edge} ({100 * on_row_edge / max(1, near):.0f}%, "
                  f"on {100 * 0.06 / columns_at[3]:.0f}% of the height)")


if __name__ == "__main__":
    main()
