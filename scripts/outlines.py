#!/usr/bin/env python3
# =====================================================================
# outlines.py         Reader of the flow's outline table
# =====================================================================

import os
import re
import sys

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib", "outlines.tcl")
OUTLINES = ("standard", "narrow")


def tcl_words(text, count=None):
    """Words of a Tcl list, braces nested, without substitution."""
    words = []
    position = 0
    while count is None or len(words) < count:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            if depth != 0:
                raise ValueError("unbalanced braces in the outline table")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] in "{}[]$\"\\":
                    raise ValueError("outline table holds more than data near %r" % text[position:end + 10])
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_table(path=TABLE):
    with open(path) as handle:
        lines = [line for line in handle if not line.lstrip().startswith("#")]
    text = "".join(lines)
    found = {}
    for name in ("outline_columns", "outline_rows"):
        match = re.search(r"^set %s \{" % name, text, re.M)
        if not match:
            raise ValueError("no 'set %s' in %s" % (name, path))
        body = tcl_words(text[match.end() - 1:], 1)[0]
        found[name] = body
    columns = tcl_words(found["outline_columns"])
    pairs = tcl_words(found["outline_rows"])
    if len(pairs) % 2:
        raise ValueError("outline rows are not name and values pairs")
    table = {}
    for name, values in zip(pairs[0::2], pairs[1::2]):
        values = tcl_words(values)
        if len(values) != len(columns):
            raise ValueError("row %s has %d values for %d columns" % (name, len(values), len(columns)))
        table[name] = dict(zip(columns, values))
    return table


def outline_value(outline, column, path=TABLE):
    table = read_table(path)
    if outline not in table:
        raise ValueError("no row for outline %r, rows are %s" % (outline, ", ".join(table)))
    if column not in table[outline]:
        raise ValueError("no column %r in the outline table" % column)
    return table[outline][column]


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: outlines.py OUTLINE COLUMN")
    try:
        print(outline_value(sys.argv[1], sys.argv[2]))
    except (OSError, ValueError) as error:
        sys.exit("outlines: %s" % error)
