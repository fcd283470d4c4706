#!/usr/bin/env python3
# =====================================================================
# metal_only_check.py Final DEF against its start, metal only
# =====================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from splice_nets import def_name, entries  # noqa: E402


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"metal_only: cannot read {path}: {error.strerror}")
        sys.exit(1)


def section(text, name, path, optional=False):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        if optional:
            return None
        print(f"metal_only: {path} has no {name} section")
        sys.exit(1)
    return match.group(2)


def main():
    parser = argparse.ArgumentParser(description="Check that a DEF differs from its start in changed nets alone")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("changed")
    args = parser.parse_args()

    start = read(args.start)
    final = read(args.final)
    changed = {def_name(line.strip()) for line in read(args.changed).splitlines() if line.strip()}
    faults = []

    for name in ("DIEAREA", "ROW", "TRACKS"):
        if re.findall(r"^%s .*$" % name, start, re.M) != re.findall(r"^%s .*$" % name, final, re.M):
            faults.append(f"{name} lines differ")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS"):
        optional = name in ("NONDEFAULTRULES", "REGIONS", "GROUPS")
        if section(start, name, args.start, optional) != section(final, name, args.final, optional):
            faults.append(f"{name} differ")

    start_nets, _ = entries(section(start, "NETS", args.start), args.start, "NETS")
    final_nets, _ = entries(section(final, "NETS", args.final), args.final, "NETS")
    held = 0
    for name, text in start_nets.items():
        if name in changed:
            continue
        if final_nets.get(name) != text:
            faults.append(f"net {name} changed but is not a changed net")
            continue
        held += 1
    for name in final_nets:
        if name not in start_nets and name not in changed:
            faults.append(f"net {name} is new but is not a changed net")
    missing = [name for name in changed if name not in final_nets]
    for name in missing:
        faults.append(f"changed net {name} is not in the final DEF")

    print(f"metal_only: {held} nets held, {len(changed)} changed nets, components, pins and supply wiring "
          f"{'as at the start' if not any('differ' in fault for fault in faults) else 'changed'}")
    for fault in faults[:20]:
        print(f"metal_only: {fault}")
    if faults:
        print(f"metal_only: FAIL, {len(faults)} differences outside the changed nets")
        sys.exit(1)
    print("metal_only: PASS")


if __name__ == "__main__":
    main()
