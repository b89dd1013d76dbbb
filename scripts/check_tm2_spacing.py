import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF, or GDS once it is written")
parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, the technology LEF first")
parser.add_argument("--map", help="layer map of the DEF reader")
parser.add_argument("--report", required=True)
parser.add_argument("--wide", type=float, default=5.0)
parser.add_argument("--space", type=float, default=5.0)
parser.add_argument("--run", type=float, default=50.0)
options = parser.parse_args()

# LOAD
layout = db.Layout()
load = db.LoadLayoutOptions()
if options.layout.lower().endswith(".def"):
    if not options.lef or not options.map:
        sys.exit("FAIL a DEF needs --lef and --map")
    config = load.lefdef_config
    # The reader takes relative paths from the DEF's folder
    config.lef_files = [os.path.abspath(lef) for lef in options.lef]
    config.map_file = os.path.abspath(options.map)
    config.read_lef_with_def = False
layout.read(options.layout, load)
top = layout.top_cell()

# TopMetal2 drawing and fill are both metal
metal = db.Region()
for datatype in (0, 22):
    index = layout.find_layer(134, datatype)
    if index is not None:
        metal.insert(db.Region(top.begin_shapes_rec(index)))
metal.merge()
if metal.is_empty():
    sys.exit(f"FAIL no TopMetal2 shapes in {options.layout}")

# WIDE PARTS
# Shrinking by half the width limit and growing back keeps only the parts
# of a line wider than the limit, so a strap narrower than 5 um that meets
# a wide ring is judged only where it is wide.
dbu = layout.dbu
half = round(options.wide / 2 / dbu)
wide = metal.sized(-half).sized(half) & metal
wide_edges = wide.edges()

# CLOSE PAIRS
# Every pair of edges closer than the space and running side by side for
# more than the run, inside a polygon or between two, is kept when the
# facing part of either edge lies on a wide part for more than the run.
space = round(options.space / dbu)
run = round(options.run / dbu)
pairs = metal.space_check(space, False, db.Metrics.Projection, None, run + 1, None)
violations = []
for pair in pairs.each():
    wide_run = 0
    for edge in (pair.first, pair.second):
        overlap = db.Edges([edge]) & wide_edges
        wide_run = max(wide_run, sum(part.length() for part in overlap.each()))
    if wide_run > run:
        violations.append((pair, wide_run))

# REPORT
with open(options.report, "w") as report:
    report.write(f"layout {options.layout}\n")
    report.write(f"TopMetal2 polygons {metal.count()}, with parts wider than {options.wide} um {metal.interacting(wide).count()}\n")
    report.write(f"pairs closer than {options.space} um over more than {options.run} um {pairs.count()}, on a wide part {len(violations)}\n")
    for pair, wide_run in violations:
        box = pair.bbox()
        report.write(
            f"space {pair.distance() * dbu:.3f} um, run {wide_run * dbu:.1f} um, "
            f"at ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})\n"
        )
sys.stdout.write(open(options.report).read())
if violations:
    print(f"FAIL {len(violations)} TopMetal2 pairs break the wide-line spacing")
    sys.exit(1)
print("TopMetal2 wide-line spacing: no violation")
