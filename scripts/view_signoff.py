#!/usr/bin/env python3
# ===========================================================================
# view_signoff.py : sign-off reports for the hand-off
# ===========================================================================

import argparse
import json
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="output folder of the sign-off run")
parser.add_argument("output")
arguments = parser.parse_args()


def stop(message):
    print(f"view_signoff: {message}")
    print("view_signoff: FAIL")
    sys.exit(1)


source = os.path.join(arguments.run, "report.json")
try:
    with open(source) as stream:
        report = json.load(stream)
    verdict = report["verdict"]
    checks = report["checks"]
    figures = report["figures"]
except (OSError, ValueError, KeyError) as error:
    stop(f"cannot read {source}: {error}")

os.makedirs(arguments.output, exist_ok=True)
shutil.copy(source, arguments.output)

# ---------------------------------------------------------------------------
# Report files
# ---------------------------------------------------------------------------
# The timing reports of every mode and corner, and the logs of the drop
# analysis. The large tables (sta.tsv, voltage and current maps) stay.
copied = 0
timing = os.path.join(arguments.run, "timing")
if not os.path.isdir(timing):
    stop(f"{timing} is missing")
for mode in sorted(os.listdir(timing)):
    for corner in sorted(os.listdir(os.path.join(timing, mode))):
        folder = os.path.join(timing, mode, corner)
        target = os.path.join(arguments.output, "timing", mode, corner)
        os.makedirs(target, exist_ok=True)
        for name in sorted(os.listdir(folder)):
            if name.endswith(".rpt"):
                shutil.copy(os.path.join(folder, name), target)
                copied += 1
        for name in ("setup.rpt", "hold.rpt"):
            if not os.path.exists(os.path.join(folder, name)):
                stop(f"{folder}/{name} is missing")

for folder, names in (("ir", ("VDD.log", "VSS.log")), ("drc", ("violations.txt",))):
    target = os.path.join(arguments.output, folder)
    os.makedirs(target, exist_ok=True)
    for name in names:
        path = os.path.join(arguments.run, folder, name)
        if not os.path.exists(path):
            stop(f"{path} is missing")
        shutil.copy(path, target)
        copied += 1

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
# The command prints its verdict line on its output only, so the line is
# rebuilt here from report.json.
statuses = {}
for name, check in checks.items():
    statuses.setdefault(check["status"], []).append(name)
counts = [f"{len(statuses.get(status, []))} {word}"
          for status, word in (("pass", "passed"), ("fail", "failed"), ("open", "open")) if statuses.get(status)]
others = [f"{status}: {', '.join(names)}" for status, names in statuses.items()
          if status not in ("pass", "fail", "open", "n/a")]
line = f"SIGNOFF {verdict} {report.get('name', '')}: {', '.join(counts)}"
if statuses.get("n/a"):
    line += f"; not applicable: {', '.join(statuses['n/a'])}"
if others:
    line += "; " + "; ".join(others)

summary = [line, ""]
summary.append("Checks")
for name, check in checks.items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    detail = f"{passed} of {len(items)} items passed"
    if check["status"] == "n/a" and check.get("notes"):
        detail = check["notes"][0]
    summary.append(f"  {check['status'].upper():5} {name:12} {detail}")

summary += ["", "Worst slack (ns)"]
summary.append(f"  {'mode':6} {'corner':6} {'setup':>10} {'hold':>10}")
modes = sorted({key.split("_")[2] for key in figures if key.startswith("setup_slack_") and key.count("_") == 4})
for mode in modes:
    for corner in ("SS", "TT", "FF"):
        setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
        hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
        if setup is None and hold is None:
            continue
        summary.append(f"  {mode:6} {corner:6} {setup:>10.6f} {hold:>10.6f}")

for group in ("ir", "drc", "lvs"):
    summary += ["", group.upper() if group != "ir" else "IR drop"]
    check = checks.get(group)
    if check is None:
        stop(f"report.json has no {group} check")
    summary.append(f"  status {check['status']}")
    for item in check.get("items", []):
        summary.append(f"  {item['status']:5} {item['name']}: {item['text']}")
    for note in check.get("notes", []):
        summary.append(f"  note: {note}")

with open(os.path.join(arguments.output, "summary.txt"), "w") as stream:
    stream.write("\n".join(summary) + "\n")

print(f"view_signoff: {line}")
print(f"view_signoff: report.json, summary.txt and {copied} reports in {arguments.output}")
