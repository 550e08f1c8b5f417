#!/usr/bin/env python3
# ===========================================================================
# view_check_liberty.py : feed-through arcs of the timing models
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--arc", action="append", required=True, help="FROM:TO, a combinational arc that must be there")
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()


# Body of each group "keyword(name) { ... }" directly inside text.
def groups(text, keyword):
    found = []
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            depth += {"{": 1, "}": -1}.get(text[at], 0)
            at += 1
        if depth:
            raise ValueError(f"unbalanced braces after {keyword}({match.group(1)})")
        found.append((match.group(1), text[match.end():at - 1]))
    return found


def first_value(body, table):
    match = re.search(r'\b%s\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^",]+)' % table, body, re.S)
    return float(match.group(1)) if match else None


failures = []
for path in arguments.liberty:
    try:
        with open(path) as stream:
            text = stream.read()
        unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
        cells = groups(text, "cell")
    except (OSError, ValueError) as error:
        print(f"view_check_liberty: {path}: cannot read: {error}")
        failures.append(path)
        continue
    if len(cells) != 1 or not unit:
        print(f"view_check_liberty: {path}: {len(cells)} cells, time unit {unit.group(1) if unit else 'missing'}")
        failures.append(path)
        continue
    cell, body = cells[0]
    pins = dict(groups(body, "pin"))
    print(f"view_check_liberty: {path}: cell {cell}, {len(pins)} pins, time unit {unit.group(1)}")

    for arc in arguments.arc:
        source, sink = arc.split(":")
        found = []
        for _, timing in groups(pins.get(sink, ""), "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing)
            if related and related.group(1) == source and kind and kind.group(1).startswith("combinational"):
                found.append((kind.group(1), first_value(timing, "cell_rise"), first_value(timing, "cell_fall")))
        if found and all(rise is not None and fall is not None for _, rise, fall in found):
            kind, rise, fall = found[0]
            print(f"view_check_liberty:   {source} -> {sink}: {kind}, rise {rise:.1f}, fall {fall:.1f} at the least load")
        else:
            print(f"view_check_liberty:   {source} -> {sink}: no combinational arc")
            failures.append(f"{path} {arc}")

print(f"view_check_liberty: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
