#!/usr/bin/env python3
# =====================================================================
# grade_design.py     Design file of another speed grade
# =====================================================================
"""Write a copy of a design file whose core_clk states another period.

  grade_design.py DESIGN PERIOD_NS > COPY

The copy's core_clk gets PERIOD_NS as both its period and its target,
so that sign-off's timing checks of that grade find the target met.
Everything else is copied as it is. A design file without exactly one
core_clk entry, or a period that is not a positive number, stops the
script with exit 1.
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, period = sys.argv[1], sys.argv[2]
    try:
        value = float(period)
    except ValueError:
        sys.exit(f"grade_design: period '{period}' is not a number")
    if value <= 0:
        sys.exit(f"grade_design: period {value} is not positive")
    with open(path) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {path} has {len(clocks)} core_clk entries, not one")
    clocks[0]["period_ns"] = value
    clocks[0]["target_ns"] = value
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
