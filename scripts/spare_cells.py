#!/usr/bin/env python3
# =====================================================================
# spare_cells.py      Spare cell list and figures of a level
# =====================================================================

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (SPARE_MASTERS, STAGING_MACRO, Design, Spares, distance_text, kind_line,  # noqa: E402
                             natural_key, read_lef_sizes)

FIELDS = ("instance", "kind", "master", "cluster", "x_um", "y_um", "orientation")


def main():
    parser = argparse.ArgumentParser(description="Writes the spare cells of a level's DEF and prints their figures.")
    parser.add_argument("--level", required=True, choices=("slice", "tile"))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the level")
    parser.add_argument("--output", required=True, help="spare list, CSV")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", STAGING_MACRO + ".lef")]
    for path in lefs + [arguments.def_file]:
        if not os.path.isfile(path):
            print("spare_cells: %s is missing" % path)
            return 1
    sizes, blocks = read_lef_sizes(lefs)
    design = Design(arguments.def_file, sizes, blocks)
    spares = Spares(design, arguments.level)
    level = arguments.level
    if spares.strays or spares.unplaced:
        bad = (spares.strays + spares.unplaced)[0]
        print("spare_cells: %d cells named spare_ outside the naming rule and %d unplaced (%s)"
              % (len(spares.strays), len(spares.unplaced), bad))
        return 1
    if not spares.cells:
        print("spare_cells: no spare cells in %s" % arguments.def_file)
        return 1

    # List
    order = sorted(spares.cells.values(), key=lambda c: (natural_key(c["cluster"]), c["kind"] == "tie",
                                                          list(SPARE_MASTERS).index(c["kind"])
                                                          if c["kind"] in SPARE_MASTERS else len(SPARE_MASTERS),
                                                          natural_key(c["name"])))
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(FIELDS)
        for cell in order:
            writer.writerow([cell["name"].replace("\\", ""), cell["kind"], cell["master"], cell["cluster"],
                             "%.3f" % cell["corner"][0], "%.3f" % cell["corner"][1], cell["orient"]])

    # Count by kind
    counts = spares.kind_counts()
    kinds = list(spares.counts) + sorted(k for k in counts if k not in spares.counts and k != "tie")
    print("%s spares: %d by kind %s, %d tie cells"
          % (level, sum(n for k, n in counts.items() if k != "tie"), kind_line(counts, kinds), counts.get("tie", 0)))

    # Cluster places
    clusters = spares.clusters()
    print("%s spares: %d clusters, %d complete" % (level, len(clusters),
                                                   sum(1 for c in clusters.values() if c["complete"])))
    print("%-8s %7s %9s %9s  %s" % ("cluster", "members", "x_um", "y_um", "complete"))
    for name in sorted(clusters, key=natural_key):
        cluster = clusters[name]
        print("%-8s %7d %9.2f %9.2f  %s" % (name, len(cluster["members"]), cluster["centroid"][0],
                                             cluster["centroid"][1], "yes" if cluster["complete"] else "no"))

    # Reach
    reach, flop, nearest = spares.flop_reach()
    print("%s spares: largest flop to complete cluster %s, %s to %s" % (level, distance_text(reach), flop, nearest))
    for kind, label in (("inv", "inverter"), ("buf", "buffer")):
        distance, cell = spares.gate_reach(kind)
        print("%s spares: largest cell to spare %s %s, %s" % (level, label, distance_text(distance), cell))
    print("spare_cells: %d rows written to %s" % (len(order), arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
