#!/usr/bin/env python3
"""Copy a SPEF without the nets that an ECO has changed since extraction.

The ECO's sessions edit in turn and route once at the end. A session after
the first reads the last extraction for the nets that no session has
touched, and estimates the rest from placement. The touched nets are
given one name a line, as the database names them.
"""

import argparse
import sys
from pathlib import Path


def plain(name):
    """A net name without SPEF or database escapes, for comparison."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("touched")
    args = parser.parse_args()

    touched = {plain(line.strip()) for line in Path(args.touched).read_text().splitlines() if line.strip()}
    names = {}
    kept = dropped = 0
    section = "header"
    skipping = False
    with open(args.spef) as source, open(args.output, "w") as output:
        for line in source:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                else:
                    section = "body"
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_filter.py: unread net line: {line.strip()}")
                net = names.get(fields[1], plain(fields[1]))
                skipping = net in touched
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                output.write(line)
            elif line.startswith("*END"):
                skipping = False
    if kept == 0:
        sys.exit(f"spef_filter.py: no net of {args.spef} kept")
    print(f"step: {kept} nets kept from {args.spef}, {dropped} touched nets left to estimates")


if __name__ == "__main__":
    main()
