#!/usr/bin/env python3
# ===========================================================================
# view_check_sdc.py : hand-off SDC slack against the sign-off run
# ===========================================================================

import argparse
import hashlib
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
parser.add_argument("--constraints", action="append", default=[], help="a committed SDC file, as sign-off hashed it")
parser.add_argument("logs", nargs="+", help="logs of view_slack.tcl")
arguments = parser.parse_args()

failures = []

try:
    with open(arguments.report) as stream:
        report = json.load(stream)
    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    inputs = report["inputs"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"view_check_sdc: cannot read {arguments.report}: {error}")
    print("view_check_sdc: FAIL")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Constraints signed off
# ---------------------------------------------------------------------------
# The hand-off SDC is resolved from the checkout's constraints, which must
# be the ones that sign-off read.
for path in arguments.constraints:
    with open(path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    if inputs.get(path) != digest:
        print(f"view_check_sdc: {path} is not the file that sign-off read")
        failures.append(path)

# ---------------------------------------------------------------------------
# Slack pairs
# ---------------------------------------------------------------------------
# Worst setup and hold are sign-off's figures, and the register and output
# ends its slack items.
checks = [("setup", "figure", "setup_slack_{mode}_{corner}_ns"),
          ("hold", "figure", "hold_slack_{mode}_{corner}_ns"),
          ("register_setup", "item", "setup/{mode}/{corner}"),
          ("output_setup", "item", "output_setup/{mode}/{corner}"),
          ("register_hold", "item", "hold/{mode}/{corner}"),
          ("output_hold", "item", "output_hold/{mode}/{corner}")]

rows = []
for log in arguments.logs:
    try:
        with open(log) as stream:
            lines = [line for line in stream if line.startswith("view_slack: ")]
    except OSError as error:
        print(f"view_check_sdc: cannot read {log}: {error}")
        failures.append(log)
        continue
    slack = None
    unclocked = None
    annotated = False
    partial = False
    for line in lines:
        match = re.match(r"view_slack: (\S+) (\S+) setup (.*)$", line.strip())
        if match:
            mode, corner = match.group(1), match.group(2)
            words = ("setup " + match.group(3)).split()
            slack = dict(zip(words[0::2], words[1::2]))
        # Drivers without parasitics must drive no pin, and no load pin may
        # be missing from a driver's network.
        match = re.match(r"view_slack: (\S+) (\S+) unannotated (\d+) loaded (\d+)(.*)$", line.strip())
        if match:
            annotated = True
            print(f"view_check_sdc: {match.group(1)} {match.group(2)}: {match.group(3)} drivers without parasitics,"
                  f" {match.group(4)} of them with loads{match.group(5)}")
            if int(match.group(4)):
                failures.append(f"{match.group(1)} {match.group(2)} drivers with loads and without parasitics")
        match = re.match(r"view_slack: (\S+) (\S+) partial (\d+) missing (\d+)(.*)$", line.strip())
        if match:
            partial = True
            print(f"view_check_sdc: {match.group(1)} {match.group(2)}: {match.group(3)} drivers with"
                  f" {match.group(4)} load pins missing from their parasitics{match.group(5)}")
            if int(match.group(3)) or int(match.group(4)):
                failures.append(f"{match.group(1)} {match.group(2)} partially annotated drivers")
        match = re.match(r"view_slack: (\S+) (\S+) unclocked (\d+)(.*)$", line.strip())
        if match:
            unclocked = int(match.group(3))
            if unclocked:
                print(f"view_check_sdc: {match.group(1)} {match.group(2)}: {unclocked} register clock pins"
                      f" without a rising or falling clock edge, for example{match.group(4)}")
                failures.append(f"{match.group(1)} {match.group(2)} unclocked")
    absent = [name for name, seen in (("slack", slack is not None), ("unclocked", unclocked is not None),
                                      ("unannotated", annotated), ("partial", partial)) if not seen]
    if absent:
        print(f"view_check_sdc: {log} holds no {', '.join(absent)} line")
        failures.append(log)
        continue

    for name, source, key in checks:
        key = key.format(mode=mode, corner=corner)
        if source == "figure":
            reference = figures.get(key)
            reference = None if reference is None else float(reference) * 1000
        else:
            text = items.get(key)
            reference = None if text is None else float(text.split()[0]) * 1000
        measured = slack.get(name)
        if reference is None and measured == "none":
            rows.append((mode, corner, name, "none", "none", "", "same"))
            continue
        if reference is None or measured in (None, "none"):
            rows.append((mode, corner, name, "missing" if reference is None else f"{reference:.3f}",
                         measured or "missing", "", "FAIL"))
            failures.append(f"{mode} {corner} {name}")
            continue
        difference = float(measured) - reference
        verdict = "ok" if abs(difference) <= arguments.tolerance else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{mode} {corner} {name}")
        rows.append((mode, corner, name, f"{reference:.3f}", f"{float(measured):.3f}", f"{difference:+.3f}".replace("-0.000", "+0.000"), verdict))

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
header = ("mode", "corner", "slack", "sign-off ps", "hand-off ps", "difference", "")
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("view_check_sdc: " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

if not rows:
    failures.append("no slack compared")
print(f"view_check_sdc: {'FAIL' if failures else 'PASS'} (within {arguments.tolerance:g} ps)")
sys.exit(1 if failures else 0)
