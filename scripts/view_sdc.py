#!/usr/bin/env python3
# ===========================================================================
# view_sdc.py : hand-off SDC with port budgets as plain numbers
# ===========================================================================

import argparse
import re
import sys
from collections import OrderedDict

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="prefix of the .sdc and .arrival that view_sdc.tcl wrote")
parser.add_argument("mode")
parser.add_argument("corner")
parser.add_argument("output")
parser.add_argument("--model", help="also write the SDC for write_timing_model here")
arguments = parser.parse_args()


def fail(message):
    print(f"view_sdc: FAIL: {message}")
    sys.exit(1)


def number(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def tidy(line):
    return " ".join(number(word) if re.fullmatch(r"-?\d+\.\d+", word) else word for word in line.split(" "))


# ---------------------------------------------------------------------------
# Timer's constraints
# ---------------------------------------------------------------------------
arrivals = {}
with open(arguments.raw + ".arrival") as stream:
    for line in stream:
        if line.startswith("#") or not line.strip():
            continue
        pin, early, late = line.rstrip("\n").split("\t")
        arrivals[pin] = {"min": float(early), "max": float(late)}

with open(arguments.raw + ".sdc") as stream:
    lines = [line.rstrip("\n") for line in stream]

# ---------------------------------------------------------------------------
# Reference pins resolved
# ---------------------------------------------------------------------------
port_delay = re.compile(
    r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -clock_fall)?"
    r" -(min|max)( -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$")
port_object = re.compile(r"^(.*) \[get_ports \{([^}]+)\}\]$")

references = {}
launches = {}
commands = []
for line in lines:
    if not line or line.startswith("#") or line.startswith("current_design"):
        continue
    match = port_delay.match(line)
    if match:
        command, value, clock, fall, side, _, reference, port = match.groups()
        value = float(value)
        if reference:
            if reference not in arrivals:
                fail(f"no arrival for reference pin {reference}")
            # An input delay counts from the reference arrival, and an
            # output delay is taken off it. The late arrival serves -max,
            # the early one -min, for inputs and outputs alike.
            if command == "set_input_delay":
                value += arrivals[reference][side]
            else:
                value -= arrivals[reference][side]
            references[clock] = reference
        head = f"{command} {number(value)} -clock {clock}{fall or ''} -{side}"
        commands.append(("delay", clock, head, port, command, side))
        launches.setdefault((command, port), set()).add((clock, fall))
        continue
    if "-reference_pin" in line:
        fail(f"unparsed line with a reference pin: {line}")
    line = tidy(line)
    match = port_object.match(line)
    if match:
        commands.append(("port", None, match.group(1), match.group(2), line.split()[0], None))
    else:
        commands.append(("other", None, line, None, line.split()[0], None))

if not any(kind == "delay" for kind, *_ in commands):
    fail("no input or output delay in the timer's constraints")

# A port timed against more than one clock edge keeps -add_delay, or the
# later delay would replace the earlier one.
for index, (kind, clock, head, port, command, side) in enumerate(commands):
    if kind == "delay" and len(launches[(command, port)]) > 1:
        commands[index] = (kind, clock, head + " -add_delay", port, command, side)

# Every port seen gives the width of its bus.
bus_bits = {}
for kind, _, _, port, _, _ in commands:
    if port:
        match = re.match(r"^(\S+)\[(\d+)\]$", port)
        if match:
            bus_bits.setdefault(match.group(1), set()).add(int(match.group(2)))


def port_list(ports):
    buses = OrderedDict()
    names = []
    for port in ports:
        match = re.match(r"^(\S+)\[(\d+)\]$", port)
        if match:
            buses.setdefault(match.group(1), set()).add(int(match.group(2)))
        else:
            names.append(port)
    for bus, bits in buses.items():
        if bits == bus_bits[bus]:
            names.append(f"{bus}[*]")
        else:
            names.extend(f"{bus}[{bit}]" for bit in sorted(bits, reverse=True))
    return names


def merged(head, ports):
    names = port_list(ports)
    text = f"{head} [get_ports {{"
    rows = []
    for name in names:
        if len(text) + len(name) > 76:
            rows.append(text.rstrip() + " \\")
            text = "  "
        text += name + " "
    rows.append(text.rstrip() + "}]")
    return "\n".join(rows)


def group(selected):
    heads = OrderedDict()
    for _, _, head, port, _, _ in selected:
        heads.setdefault(head, []).append(port)
    return [merged(head, ports) for head, ports in heads.items()]


def ruled(title):
    return ["", "# " + "-" * 75, f"# {title}", "# " + "-" * 75]


# ---------------------------------------------------------------------------
# Sections
# ---------------------------------------------------------------------------
clock_commands = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                  "set_clock_latency", "set_clock_groups", "set_clock_transition")
clocks = [entry for entry in commands if entry[4] in clock_commands]
cases = [entry for entry in commands if entry[4] == "set_case_analysis"]
drivers = [entry for entry in commands if entry[4] in ("set_driving_cell", "set_load", "set_input_transition")]
derates = [entry for entry in commands if entry[4] == "set_timing_derate"]
delays = [entry for entry in commands if entry[0] == "delay"]
others = [entry for entry in commands
          if entry[0] != "delay" and not any(entry in part for part in (clocks, cases, drivers, derates))]


def written(entry):
    kind, _, head, port, _, _ = entry
    return f"{head} [get_ports {{{port}}}]" if kind == "port" else head


def write(path, keep_drivers, keep_cases, title):
    body = []
    body += ["# " + "=" * 75, f"# {path.rsplit('/', 1)[-1]} : {title}", "# " + "=" * 75]
    body += ["# Times in ps, capacitances in fF (ASAP7 libraries).",
             "# Written from the final layout. Each port budget of the committed",
             "# constraints is moved by the propagated clock arrival at its clock's",
             f"# reference register at {arguments.corner} (added to input delays, taken off",
             f"# output delays), so this file holds at {arguments.corner} only."]

    body += ruled("Clocks") + [written(entry) for entry in clocks]
    if keep_cases and cases:
        body += ruled("Mode") + group(cases)
    elif cases:
        body += ruled("Mode")
        body += ["# Case analysis is left out, so that the model carries the checks of",
                 "# every mode (scan_en included)."]
    if keep_drivers:
        body += ruled("Port drivers and loads") + group(drivers)
    else:
        body += ruled("Port loads")
        body += ["# No driving cell: the timing model would count its delay on the clock",
                 "# ports into every arc."]
        body += group([entry for entry in drivers if entry[4] != "set_driving_cell"])
    body += ruled("On-chip variation")
    body += ["set_operating_conditions -analysis_type on_chip_variation"] + [written(entry) for entry in derates]

    for clock in OrderedDict((entry[1], None) for entry in delays):
        body += ruled(f"Port budgets, {clock}")
        if clock in references:
            pin = references[clock]
            body += [f"# Budgets count from the clock arrival at {pin}",
                     f"# ({arrivals[pin]['max']:.2f} ps late, {arrivals[pin]['min']:.2f} ps early)."]
        for command in ("set_input_delay", "set_output_delay"):
            body += group([entry for entry in delays if entry[1] == clock and entry[4] == command])

    if others:
        body += ruled("Other constraints") + [written(entry) for entry in others]

    with open(path, "w") as stream:
        stream.write("\n".join(body) + "\n")


mode_title = {"func": "functional mode", "shift": "scan shift mode"}.get(arguments.mode, f"{arguments.mode} mode")
write(arguments.output, True, True, f"{mode_title} constraints at {arguments.corner}")
if arguments.model:
    write(arguments.model, False, False, f"timing model constraints at {arguments.corner}")

print(f"view_sdc: {arguments.output}: {len(delays)} port delays, "
      f"{len(references)} reference pins resolved")
