#!/usr/bin/env python3
# ===========================================================================
# splice.py : routed ECO nets into the edited DEF
# ===========================================================================

import argparse
import re
import sys
from pathlib import Path


def net_blocks(text):
    # Net entries of the NETS section, by name, with their text
    start = re.search(r"^NETS \d+ ;$", text, re.M)
    end = re.search(r"^END NETS$", text, re.M)
    if not start or not end:
        raise SystemExit("splice: no NETS section")
    section = text[start.end():end.start()]
    blocks = {}
    for entry in re.finditer(r"^\s*- (\S+).*?;\s*$", section, re.M | re.S):
        blocks[entry.group(1)] = entry.group(0)
    return start.end(), end.start(), blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("output")
    arguments = parser.parse_args()

    edited = Path(arguments.edited).read_text()
    routed = Path(arguments.routed).read_text()
    changed = Path(arguments.changed).read_text().split()

    start, end, edited_blocks = net_blocks(edited)
    _, _, routed_blocks = net_blocks(routed)

    missing = [name for name in changed if name not in routed_blocks]
    unrouted = [name for name in changed if name in routed_blocks and "ROUTED" not in routed_blocks[name]]
    if missing:
        raise SystemExit("splice: %d changed nets are not in the routed DEF, first %s" % (len(missing), missing[0]))

    section = edited[start:end]
    spliced = 0
    for name in changed:
        old = edited_blocks.get(name)
        if old is None:
            raise SystemExit("splice: net %s is not in the edited DEF" % name)
        if "ROUTED" in old:
            raise SystemExit("splice: net %s still has wiring in the edited DEF" % name)
        section = section.replace(old, routed_blocks[name], 1)
        spliced += 1

    Path(arguments.output).write_text(edited[:start] + section + edited[end:])
    print("splice: %d nets spliced, %d of them without wiring after routing%s" %
          (spliced, len(unrouted), (" (" + ", ".join(unrouted[:5]) + ")") if unrouted else ""))
    if unrouted:
        sys.exit(1)


if __name__ == "__main__":
    main()
