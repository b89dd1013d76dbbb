#!/usr/bin/env python3
import argparse
import os
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="folder of the clock report's .rpt files")
parser.add_argument("--top-record", required=True)
parser.add_argument("--slice-record", required=True)
parser.add_argument("--commit", required=True, help="commit that writes the hand-off")
parser.add_argument("--parasitics", required=True, help="what the SPEF files are")
parser.add_argument("--corners", default="slow fast")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--output", required=True)
args = parser.parse_args()

CORNERS = {"slow": "Slow corner (1.08 V, 125 C)", "fast": "Fast corner (1.32 V, -40 C)"}
MODES = {"func": "functional mode", "shift": "scan shift"}


def stop(message):
    print(f"FAIL clock hand-off: {message}")
    sys.exit(1)


def record(path):
    fields = {}
    try:
        for line in open(path):
            key, _, value = line.strip().partition(" ")
            fields[key] = value
    except OSError as error:
        stop(str(error))
    if "layout" not in fields or "commit" not in fields:
        stop(f"{path} lacks a layout or commit line")
    return fields


# Sections of one report: {title: (header cells, rows of cells, other lines)}
def read_report(level, corner, mode):
    path = os.path.join(args.reports, f"clock_{level}_{corner}_{mode}.rpt")
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        stop(str(error))
    summary = text[-1] if text else ""
    if not summary.startswith(f"clock_report {level} {corner} {mode}: "):
        stop(f"{path} does not end with its summary line")
    sections = {}
    title = None
    for line in text:
        if not line.strip():
            title = None
            continue
        if title is None:
            title = line.strip()
            sections[title] = (None, [], [])
            continue
        header, rows, notes = sections[title]
        if line.startswith("|"):
            cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
            if header is None:
                sections[title] = (cells, rows, notes)
            elif len(cells) == len(header):
                rows.append(dict(zip(header, cells)))
            else:
                notes.append(" ".join(cells))
        else:
            notes.append(line.strip())
    return sections, summary.split(": ", 1)[1]


def section(sections, start):
    for title, content in sections.items():
        if title.startswith(start):
            return content
    stop(f"no section '{start}'")


def table(columns, rows):
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


top = record(args.top_record)
slice_layout = record(args.slice_record)
out = []
title = "Sokoto-LRC clock report"
out += [title, "=" * len(title), ""]

def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


out += paragraph(
    f"Layout {top['layout']} of ``lrc_top``, routed from commit {top['commit']}, with the slices of "
    f"{slice_layout['layout']} of ``lrc_slice``, routed from commit {slice_layout['commit']}.")
out += paragraph(
    f"Written by ``make handoff`` (scripts/clock_handoff.py) at commit {args.commit} from the project's clock "
    f"report (scripts/clock_report.tcl) on {args.parasitics}. Times are in ns from the ``clk_phy`` pin "
    "(``scan_clk`` in scan shift), at each corner's own delays without the 5% OCV derate. Slice registers are "
    "reached through the top's tree to the slice clock pin and the slice's own tree behind it. A row that "
    "counts slice clock pins takes them into its minimum but not into its skew, which is over registers and "
    "SRAMs alone.")

results = []
for corner in args.corners.split():
    for mode in args.modes.split():
        sections, result = read_report("lrc_top", corner, mode)
        slice_sections, slice_result = read_report("lrc_slice", corner, mode)
        results.append(f"{corner} {mode}: top {result}, slice {slice_result}")
        heading = f"{CORNERS.get(corner, corner)}, {MODES.get(mode, mode)}"
        out += [heading, "-" * len(heading), ""]
        limits = next((note for note in section(sections, "Clock report")[2] if note.startswith("Limits:")), "")
        out += paragraph(f"Result: top {result}, slice {slice_result}. {limits}")

        rows = []
        for partition, start in (("lrc_top", "Insertion and skew, lrc_top own"),
                                 ("lrc_top and slices", "Insertion and skew across the hierarchy")):
            for row in section(sections, start)[1]:
                rows.append([partition, row["clock"], row["flops"], row["SRAMs"], row["blocks"], row["min ns"],
                             row["max ns"], row["skew"], row["result"]])
        for row in section(slice_sections, "Insertion and skew, lrc_slice own")[1]:
            rows.append(["lrc_slice from its clock pin", row["clock"], row["flops"], row["SRAMs"], row["blocks"],
                         row["min ns"], row["max ns"], row["skew"], row["result"]])
        out += table(["Registers", "Clock", "Flops", "SRAMs", "Slice pins", "Min", "Max", "Skew", "Result"],
                     rows) + [""]

        header, paths, notes = section(sections, "Launch-to-capture skew")
        if paths:
            rows = [[row["paths"] + (" " + row["launch"].split()[0] if row["paths"] == "gearbox bound" else ""),
                     row["pairs"], row["worst"], row["result"]] for row in paths]
            out += table(["Launch to capture", "Pairs", "Worst", "Result"], rows) + [""]
        for note in notes:
            out += paragraph(note[0].upper() + note[1:] + ".")

        header, ports, notes = section(sections, "Forwarded clocks")
        rows = [[row["port"], row["clock"], row["pin ns"], row["registers"], row["offset"], row["result"]]
                for row in ports]
        if not rows:
            stop(f"no forwarded clock rows for {corner} {mode}")
        out += table(["Forwarded clock", "Clock", "At pin", "Port registers", "Worst offset", "Result"], rows) + [""]

with open(args.output, "w") as handle:
    handle.write("\n".join(out))
for line in results:
    print(f"clock hand-off {line}")
