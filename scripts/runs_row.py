#!/usr/bin/env python3
import argparse
import csv
import io
import re
import sys
from pathlib import Path

COLUMNS = ["run", "level", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "area_um2"]
TABLE = Path(__file__).resolve().parent.parent / "runs" / "runs.csv"
STAGE_LOGS = [
    "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
    "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
    "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell",
]


class Unread(Exception):
    pass


def text_of(path, figure):
    if not path.is_file():
        raise Unread(f"{figure}: no file {path}")
    return path.read_text(errors="replace")


# TIMING
def read_timing(reports, results):
    layout = results / "6_final.odb"
    if not layout.is_file():
        raise Unread(f"WNS, TNS and hold: no routed layout {layout} to date the reports against")
    summaries = []
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            path = reports / f"final_{mode}_{corner}.txt"
            text = text_of(path, "WNS, TNS and hold")
            if path.stat().st_mtime < layout.stat().st_mtime:
                raise Unread(f"WNS, TNS and hold: {path} is older than {layout}")
            figures = {}
            for line in text.splitlines():
                match = re.match(r"(setup_wns|setup_tns|hold_wns) (\S+)$", line)
                if match:
                    figures[match.group(1)] = match.group(2)
            for name, figure in (("setup_wns", "WNS"), ("setup_tns", "TNS"), ("hold_wns", "hold")):
                try:
                    figures[name] = float(figures[name])
                except (KeyError, ValueError):
                    raise Unread(f"{figure}: no {name} figure in {path}")
            summaries.append(figures)

    # WNS and TNS come from the same report, the one with the worst setup
    worst = min(summaries, key=lambda figures: figures["setup_wns"])
    hold = min(figures["hold_wns"] for figures in summaries)
    return worst["setup_wns"], worst["setup_tns"], hold


# GLOBAL ROUTE
# The router's last figure of tracks over the adjusted capacity, from
# whichever message gave it last: the end of the extra iterations, the
# final congestion table, or the incremental passes after repair
def read_overflow(logs):
    path = logs / "5_1_grt.log"
    text = text_of(path, "overflow")
    pattern = re.compile(
        r"GRT-90(?:10|16)\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks"
        r"|GRT-9038\] Overflow: (\d+) tracks"
        r"|^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$",
        re.MULTILINE,
    )
    figures = [next(group for group in match.groups() if group is not None) for match in pattern.finditer(text)]
    if not figures:
        raise Unread(f"overflow: no figure over the adjusted capacity in {path}")
    return int(figures[-1])


# DETAILED ROUTE
# The hold fix routes again in the fill stage, so its count is the last
def read_drc(logs):
    counts = []
    for stage in ("5_2_route", "5_3_fillcell"):
        path = logs / f"{stage}.log"
        if path.is_file():
            counts += re.findall(r"Number of violations = (\d+)", path.read_text(errors="replace"))
    if not counts:
        raise Unread(f"DRC: no violation count in {logs}/5_2_route.log or 5_3_fillcell.log")
    return int(counts[-1])


# AREA
# Standard cells without fill and macros: the last stage's design area less
# the macros of the final cell report. The report's own total less fill and
# macros must agree to within the design area's rounding, or the two files
# are not of one layout.
def read_area(logs):
    reached = [logs / f"{stage}.log" for stage in STAGE_LOGS if (logs / f"{stage}.log").is_file()]
    if not reached:
        raise Unread(f"area: no stage log in {logs}")
    last = reached[-1]
    found = re.findall(r"^Design area (\d+(?:\.\d+)?) um\^2", last.read_text(errors="replace"), re.MULTILINE)
    if not found:
        raise Unread(f"area: no 'Design area' line in {last}, the last stage reached")
    design_area = float(found[-1])

    path = logs / "6_report.log"
    text = text_of(path, "area")
    table = text.split("Cell type report:")
    if len(table) < 2:
        raise Unread(f"area: no cell type report in {path}")
    classes = {}
    for line in table[-1].splitlines()[1:]:
        match = re.match(r"\s+(\S.*?)\s+\d+\s+(\d+(?:\.\d+)?)\s*$", line)
        if not match:
            break
        classes[match.group(1)] = float(match.group(2))
    for name in ("Macro", "Total"):
        if name not in classes:
            raise Unread(f"area: no '{name}' line in the cell type report of {path}")
    macros = classes["Macro"]
    cells = classes["Total"] - classes.get("Fill cell", 0.0) - macros
    if abs(design_area - macros - cells) > 1.0:
        raise Unread(
            f"area: {last} gives {design_area - macros:.0f} um2 of cells and {path} "
            f"{cells:.0f} um2, so they are not of one layout"
        )
    return round(design_area - macros)


def signed(value):
    return f"{value:+.3f}"


def total(value):
    return "0.000" if round(value, 3) == 0 else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Write one row of runs/runs.csv from a run's flow folders.")
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True, choices=["lrc_slice", "lrc_top"])
    parser.add_argument("--stage", required=True)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--append", action="store_true", help="append the row to the runs table")
    parser.add_argument("--table", type=Path, default=TABLE)
    arguments = parser.parse_args()

    readers = [
        ("timing", lambda: read_timing(arguments.reports, arguments.results)),
        ("overflow", lambda: read_overflow(arguments.logs)),
        ("drc", lambda: read_drc(arguments.logs)),
        ("area", lambda: read_area(arguments.logs)),
    ]
    figures = {}
    for name, reader in readers:
        try:
            figures[name] = reader()
        except Unread as problem:
            print(f"runs_row: {arguments.run}: {problem}", file=sys.stderr)
    if len(figures) < len(readers):
        print(f"runs_row: {arguments.run}: no row written", file=sys.stderr)
        return 1

    wns, tns, hold = figures["timing"]
    row = [arguments.run, arguments.level, arguments.stage, signed(wns), total(tns), signed(hold),
           str(figures["overflow"]), str(figures["drc"]), str(figures["area"])]
    line = io.StringIO()
    csv.writer(line, lineterminator="\n").writerow(row)

    if arguments.append:
        with open(arguments.table, newline="") as handle:
            rows = list(csv.reader(handle))
        if not rows or rows[0] != COLUMNS:
            print(f"runs_row: {arguments.table} does not start with the columns {','.join(COLUMNS)}", file=sys.stderr)
            return 1
        if any(existing and existing[0] == arguments.run for existing in rows[1:]):
            print(f"runs_row: {arguments.table} already has a row for {arguments.run}", file=sys.stderr)
            return 1
        ending = arguments.table.read_bytes()[-1:]
        with open(arguments.table, "a", newline="") as handle:
            handle.write(("" if ending in (b"", b"\n") else "\n") + line.getvalue())
    print(line.getvalue(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
