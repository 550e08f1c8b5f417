#!/usr/bin/env python3
# ===========================================================================
# splice.py : routing of the ECO nets from the scratch DEF
# ===========================================================================

import argparse
import re
from pathlib import Path


def net_blocks(text):
    # Net entries of the NETS section, by name
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise SystemExit("splice: no NETS section")
    blocks = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start.end():end.start()], re.M | re.S):
        blocks[entry.group(1)] = entry.group(2)
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="DEF of the scratch routing session")
    parser.add_argument("changed", help="nets that the edit changed")
    parser.add_argument("extra", help="held nets that the second round routed again")
    parser.add_argument("output", help="one line for each net: its name and its routing statements")
    arguments = parser.parse_args()

    blocks = net_blocks(Path(arguments.routed).read_text())
    names = Path(arguments.changed).read_text().split() + Path(arguments.extra).read_text().split()

    lines = []
    for name in names:
        block = blocks.get(name)
        if block is None:
            raise SystemExit("splice: net %s is not in the routed DEF" % name)
        routed = re.search(r"\+ ROUTED (.*)$", block, re.S)
        if not routed:
            raise SystemExit("splice: net %s has no wiring in the routed DEF" % name)
        statements = " ".join(routed.group(1).split())
        if re.search(r"\+ |MASK|VIRTUAL|TAPER|STYLE", statements):
            raise SystemExit("splice: net %s has routing that the splice does not copy: %s" % (name, statements[:80]))
        lines.append("%s %s" % (name, statements))

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("splice: routing of %d nets taken from %s" % (len(lines), arguments.routed))


if __name__ == "__main__":
    main()
