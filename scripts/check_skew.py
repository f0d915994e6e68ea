#!/usr/bin/env python3
import math
import re
import sys

LIMIT = 100.0
BUDGETS = {"tile": 30.0, "top": 45.0, "drift": 25.0}
CORNERS = ("ss", "tt", "ff")
TILES = 16


class InputError(Exception):
    pass


def read_arrivals(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if len(lines) < 5:
        raise InputError(f"{path}: too short to be an arrival report")
    header = {}
    for line in lines[:3]:
        key, _, value = line.partition(" ")
        header[key] = value
    if header.get("corner") not in CORNERS or header.get("mode") != "func" or not header.get("clock", "").startswith("core_clk rise"):
        raise InputError(f"{path}: header is not that of a core_clk arrival report in func mode")
    trailer = re.fullmatch(r"pins (\d+)", lines[-1])
    if not trailer:
        raise InputError(f"{path}: no closing pin count, so the report may be cut short")
    groups = {}
    pins = {}
    for number, line in enumerate(lines[3:-1], 4):
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"u_tile_\d+|top|sram|entry_\d+", fields[0]):
            raise InputError(f"{path} line {number}: not understood: {line}")
        try:
            value = float(fields[2])
        except ValueError:
            raise InputError(f"{path} line {number}: arrival is not a number: {line}")
        if not math.isfinite(value):
            raise InputError(f"{path} line {number}: arrival is not finite: {line}")
        if fields[1] in pins:
            raise InputError(f"{path} line {number}: {fields[1]} listed twice")
        pins[fields[1]] = value
        groups.setdefault(fields[0], []).append(value)
    if len(pins) != int(trailer.group(1)):
        raise InputError(f"{path}: {len(pins)} pins read, the report counts {trailer.group(1)}")
    tiles = [f"u_tile_{tile}" for tile in range(TILES)]
    if sorted(name for name in groups if name.startswith("u_tile_")) != sorted(tiles):
        raise InputError(f"{path}: registers of u_tile_0 to u_tile_{TILES - 1} expected")
    for name in ("top", "sram"):
        if name not in groups:
            raise InputError(f"{path}: no {name} sinks")
    return header["corner"], groups, pins


def mean(values):
    return sum(values) / len(values)


def spread(values):
    return max(values) - min(values)


def figures(groups):
    tiles = [groups[f"u_tile_{tile}"] for tile in range(TILES)]
    tile_registers = [value for values in tiles for value in values]
    sinks = tile_registers + groups["top"] + groups["sram"]
    return {
        "skew": spread(sinks),
        "earliest": min(sinks),
        "latest": max(sinks),
        "tile": max(spread(values) for values in tiles),
        "top": spread([mean(values) for values in tiles] + groups["top"] + groups["sram"]),
        "balance": mean(groups["top"]) - mean(tile_registers),
        "tile_mean": mean(tile_registers),
        "top_mean": mean(groups["top"]),
    }


def main(paths):
    if len(paths) != 3:
        raise InputError("usage: check_skew.py SS_REPORT TT_REPORT FF_REPORT (the func arrival pin reports)")
    reports = {}
    pin_names = None
    for path in paths:
        corner, groups, pins = read_arrivals(path)
        if corner in reports:
            raise InputError(f"{path}: corner {corner} given twice")
        if pin_names is not None and set(pins) != pin_names:
            raise InputError(f"{path}: its pins differ from those of the other corners")
        pin_names = set(pins)
        reports[corner] = groups
        tile_count = sum(len(groups[f"u_tile_{tile}"]) for tile in range(TILES))
        entry_count = sum(len(values) for name, values in groups.items() if name.startswith("entry_"))
        print(f"read {path}: corner {corner}, {tile_count} tile registers in {TILES} tiles, "
              f"{len(groups['top'])} top registers, {len(groups['sram'])} SRAM clock pins, {entry_count} tile entry pins")

    results = {corner: figures(reports[corner]) for corner in CORNERS}
    for corner in CORNERS:
        results[corner]["drift"] = results[corner]["balance"] - results["ss"]["balance"]

    print()
    print(f"core_clk skew over every register and SRAM clock pin, limit {LIMIT:.0f} ps")
    print(f"{'corner':8}{'earliest':>10}{'latest':>10}{'skew':>10}  result")
    failed = []
    for corner in CORNERS:
        result = results[corner]
        verdict = "pass" if result["skew"] <= LIMIT else "FAIL"
        if verdict == "FAIL":
            failed.append(corner)
        print(f"{corner:8}{result['earliest']:10.1f}{result['latest']:10.1f}{result['skew']:10.1f}  {verdict}")

    print()
    print("split of the specification, for information (ps)")
    print("  tile: largest spread inside one tile")
    print("  top: spread over each tile's mean register arrival, the top registers and the SRAM clock pins")
    print("  drift: change from ss of the balance, the mean top-register arrival less the mean tile-register arrival")
    print(f"{'corner':8}{'tile':>14}{'top':>14}{'balance':>10}{'drift':>14}")
    for corner in CORNERS:
        result = results[corner]
        cells = []
        for part in ("tile", "top", "drift"):
            value = result[part]
            mark = "*" if abs(value) > BUDGETS[part] else " "
            cells.append(f"{value:12.1f}{mark} ")
        print(f"{corner:8}{cells[0]}{cells[1]}{result['balance']:10.1f}{cells[2]}")
    for corner in CORNERS:
        for part in ("tile", "top", "drift"):
            if abs(results[corner][part]) > BUDGETS[part]:
                print(f"{corner} {part} {results[corner][part]:.1f} ps: over budget ({BUDGETS[part]:.0f} ps)")

    print()
    if failed:
        print(f"check_skew: FAIL, skew above {LIMIT:.0f} ps at {', '.join(failed)}")
        return 1
    print(f"check_skew: pass, skew at most {LIMIT:.0f} ps at {', '.join(CORNERS)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except InputError as error:
        print(f"check_skew: FAIL, {error}")
        sys.exit(2)
