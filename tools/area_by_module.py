#!/usr/bin/env python3
"""Roll up a per-module cell report (report_cell_usage) into inclusive cells and area per instance tree."""
import re
import sys

MACRO = re.compile(r"^RM_IHPSG13_")
NOT_LOGIC = re.compile(r"^sg13g2_(buf_|tie)")


def parse(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": {}, "subs": []}
            continue
        if name is None or name == "design hierarchy":
            continue
        cell = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        sub = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
        if cell and cell.group(3) != "cells":
            modules[name]["cells"][cell.group(3)] = (int(cell.group(1)), float(cell.group(2)))
        elif sub and sub.group(2) not in ("ports", "port", "submodules"):
            modules[name]["subs"] += [sub.group(2)] * int(sub.group(1))
    return modules


def total(modules, name):
    sums = {"all": 0, "logic": 0, "macros": 0, "cell_area": 0.0, "macro_area": 0.0}
    for cell, (count, area) in modules[name]["cells"].items():
        if MACRO.match(cell):
            sums["macros"] += count
            sums["macro_area"] += area
            continue
        sums["all"] += count
        sums["cell_area"] += area
        if not NOT_LOGIC.match(cell):
            sums["logic"] += count
    for sub in modules[name]["subs"]:
        for key, value in total(modules, sub).items():
            sums[key] += value
    return sums


def main():
    path, top = sys.argv[1], sys.argv[2]
    modules = parse(path)
    print(f"{'module':40} {'cells':>8} {'logic':>8} {'cell um2':>12} {'macros':>6} {'macro um2':>12}")
    modules["__own__"] = {"cells": modules[top]["cells"], "subs": []}
    rows = [(top + " (own)", total(modules, "__own__"))]
    for sub in sorted(set(modules[top]["subs"])):
        count = modules[top]["subs"].count(sub)
        sums = {key: value * count for key, value in total(modules, sub).items()}
        rows.append((sub if count == 1 else f"{sub} (x{count})", sums))
    rows.append((top, total(modules, top)))
    for name, s in rows:
        print(f"{name:40} {s['all']:8d} {s['logic']:8d} {s['cell_area']:12.0f} {s['macros']:6d} {s['macro_area']:12.0f}")
    return rows


if __name__ == "__main__":
    main()
