#!/usr/bin/env python3
# =====================================================================
# hold_gap.py         Hold slack lost from estimate to extraction
# =====================================================================
"""Usage: hold_gap.py FOLDER [WINDOW_PS]

Reads the hold reports that hold_gap.tcl writes for the shift and func
modes, and prints, by class of endpoint, how many endpoints have an
estimated hold slack under the window (30 ps by default) and the largest
drop of their slack from the placement estimate to extraction at FF.
"""

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import is_spare  # noqa: E402

CLASSES = ("macro pins", "scan hops", "first flop of a chain", "ports", "functional")


class GapError(Exception):
    pass


def read_checks(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise GapError(f"{path}: {error.strerror}")
    start = text.find("{")
    if start < 0:
        raise GapError(f"{path}: no report")
    try:
        checks = json.loads(text[start:])["checks"]
    except (ValueError, KeyError) as error:
        raise GapError(f"{path}: unreadable report ({error})")
    slacks = {}
    for check in checks:
        try:
            endpoint = check["endpoint"]
            startpoint = check["startpoint"]
            slack = float(check["slack"]) * 1e12
        except (KeyError, TypeError, ValueError):
            raise GapError(f"{path}: a check without endpoint, startpoint or slack")
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, startpoint)
    return slacks


def on_spare(endpoint):
    parts = endpoint.split("/")
    return len(parts) > 1 and is_spare(parts[-2])


def endpoint_class(endpoint, startpoint):
    from_port = "/" not in startpoint
    if ".macro/" in endpoint or "macro_" in endpoint.split("/")[0]:
        return "macro pins"
    if endpoint.endswith("/SI"):
        return "first flop of a chain" if from_port else "scan hops"
    if from_port or "/" not in endpoint:
        return "ports"
    return "functional"


def main(arguments):
    if not arguments or len(arguments) > 2:
        print(__doc__.strip())
        return 2
    folder = arguments[0]
    window = float(arguments[1]) if len(arguments) == 2 else 30.0
    try:
        estimate = {}
        extracted = {}
        for mode in ("shift", "func"):
            for target, name in ((estimate, "estimate"), (extracted, "extracted")):
                for endpoint, value in read_checks(f"{folder}/{name}_{mode}.json").items():
                    if endpoint not in target or value[0] < target[endpoint][0]:
                        target[endpoint] = value
    except GapError as error:
        print(f"hold_gap: {error}")
        return 1
    if not estimate:
        print("hold_gap: no endpoint within the window on estimates")
        return 1
    counts = {name: 0 for name in CLASSES}
    drops = {name: None for name in CLASSES}
    spares = 0
    for endpoint, (slack, startpoint) in estimate.items():
        if slack >= window:
            continue
        if on_spare(endpoint):
            spares += 1
            continue
        name = endpoint_class(endpoint, startpoint)
        counts[name] += 1
        if endpoint not in extracted:
            continue
        drop = slack - extracted[endpoint][0]
        if drops[name] is None or drop > drops[name]:
            drops[name] = drop
    print(f"hold_gap: endpoints with estimated hold slack under {window:.0f} ps at FF, largest drop to extraction")
    for name in CLASSES:
        drop = "-" if drops[name] is None else f"{drops[name]:+.1f} ps"
        print(f"hold_gap: {name:24s} {counts[name]:6d}  {drop}")
    print(f"hold_gap: {'spare cells, not counted':24s} {spares:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
