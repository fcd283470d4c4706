#!/usr/bin/env python3
# =====================================================================
# splice_nets.py      Routed changed nets into the patched DEF
# =====================================================================

import argparse
import re
import sys


def fail(text):
    print(f"splice_nets: {text}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\n" % (name, name), text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match


def entries(body, path, name):
    # Each entry starts with "- NAME" and ends with the first line that
    # ends in a semicolon
    found = {}
    order = []
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"{path}: unexpected line in {name}: {line.strip()[:60]}")
            current = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            if current in found:
                fail(f"{path}: {current} twice in {name}")
            found[current] = "".join(lines)
            order.append(current)
            current = None
    if current is not None:
        fail(f"{path}: {name} ends inside {current}")
    return found, order


def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def connections(entry):
    head = entry.split("+ ROUTED")[0]
    return re.sub(r"\s+", " ", head).strip().rstrip(";").strip()


def via_names(body, path):
    names, _ = entries(body, path, "VIAS")
    return names


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets into a DEF")
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    args = parser.parse_args()

    patched = read(args.patched)
    routed = read(args.routed)
    changed = [def_name(line.strip()) for line in read(args.changed).splitlines() if line.strip()]
    if not changed:
        fail(f"{args.changed} names no net")

    patched_nets = section(patched, "NETS", args.patched)
    routed_nets = section(routed, "NETS", args.routed)
    patched_entries, order = entries(patched_nets.group(2), args.patched, "NETS")
    routed_entries, _ = entries(routed_nets.group(2), args.routed, "NETS")

    spliced = dict(patched_entries)
    for name in changed:
        if name not in patched_entries:
            fail(f"{name} is not in {args.patched}")
        if name not in routed_entries:
            fail(f"{name} is not among the routed nets of {args.routed}")
        if connections(patched_entries[name]) != connections(routed_entries[name]):
            fail(f"{name} has other pins in {args.routed}")
        spliced[name] = routed_entries[name]
    # Held nets stand there as special wiring, with their pins alone
    for name, text in routed_entries.items():
        if name not in changed and "+ ROUTED" in text:
            fail(f"{args.routed} routed {name}, which is not a changed net")

    # Vias that the router generated join the patched DEF's own
    patched_vias = section(patched, "VIAS", args.patched)
    routed_vias = section(routed, "VIAS", args.routed)
    old_vias, _ = entries(patched_vias.group(2), args.patched, "VIAS")
    new_vias, _ = entries(routed_vias.group(2), args.routed, "VIAS")
    for name, text in old_vias.items():
        if new_vias.get(name) != text:
            fail(f"via {name} differs in {args.routed}")
    added_vias = [name for name in new_vias if name not in old_vias]

    nets_text = "NETS %d ;\n%sEND NETS\n" % (len(order), "".join(spliced[name] for name in order))
    vias_text = "VIAS %d ;\n%sEND VIAS\n" % (len(new_vias), routed_vias.group(2))
    text = patched[:patched_vias.start()] + vias_text + patched[patched_vias.end():patched_nets.start()] \
        + nets_text + patched[patched_nets.end():]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"splice_nets: {len(changed)} routed nets spliced, {len(added_vias)} vias added, "
          f"{len(order) - len(changed)} nets as they were")


if __name__ == "__main__":
    main()
