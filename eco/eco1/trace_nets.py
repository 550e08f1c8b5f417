#!/usr/bin/env python3
# ===========================================================================
# trace_nets.py : ECO 1 edit points in the frozen netlist
# ===========================================================================

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

PANELS = 4
PATTERNS = 512


# ---------------------------------------------------------------------------
# Liberty: pin directions and functions
# ---------------------------------------------------------------------------

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            start = match.end()
            depth = 1
            end = start
            while depth:
                brace = re.compile(r"[{}]").search(text, end)
                depth += 1 if brace.group(0) == "{" else -1
                end = brace.end()
            body = text[start:end]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_function(text):
    expression = text.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    return compile(expression, "<liberty>", "eval")


# ---------------------------------------------------------------------------
# Verilog netlist
# ---------------------------------------------------------------------------

def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*)\)$", re.S)
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//")):
            continue
        match = pattern.match(statement)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if pin.group(2):
                pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\").strip()] = (cell, pins)
    return instances


def unescape(net):
    return net.lstrip("\\").strip()


# ---------------------------------------------------------------------------
# Logic evaluation over random patterns, bit-parallel in Python integers
# ---------------------------------------------------------------------------

class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        for name, (cell, pins) in instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                net = unescape(net)
                direction = library[pin][0] if library and pin in library else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def combinational(self, name):
        cell, _ = self.instances[name]
        library = self.cells.get(cell)
        if library is None:
            return False
        outputs = [pin for pin, (direction, function) in library.items() if direction == "output"]
        return len(outputs) == 1 and library[outputs[0]][1] is not None and not cell.startswith(("SDF", "DFF", "ICG", "DHL", "DLL"))

    def evaluate(self, net, values, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or not self.combinational(source[0]):
                raise KeyError(current)
            name, pin = source
            cell, pins = self.instances[name]
            library = self.cells[cell]
            inputs = {p: unescape(n) for p, n in pins.items() if library.get(p, ("input",))[0] == "input"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = python_function(library[pin][1])
            scope = {p: values[n] for p, n in inputs.items()}
            values[current] = eval(self.compiled[key], {}, scope) & mask
            stack.pop()
        return values[net]

    def sources(self, net, seen=None):
        seen = set() if seen is None else seen
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None or not self.combinational(source[0]):
                found.add(current)
                continue
            cell, pins = self.instances[source[0]]
            library = self.cells[cell]
            for p, n in pins.items():
                if library.get(p, ("input",))[0] == "input":
                    stack.append(unescape(n))
        return found


def single_input(netlist, name):
    cell, pins = netlist.instances[name]
    library = netlist.cells.get(cell, {})
    inputs = [p for p, (direction, _) in library.items() if direction == "input" and p in pins]
    outputs = [p for p, (direction, function) in library.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not netlist.combinational(name):
        return None
    function = library[outputs[0]][1].replace(" ", "").strip("()")
    if function == inputs[0]:
        return inputs[0], 0
    if function == "!" + inputs[0]:
        return inputs[0], 1
    return None


def root_of(netlist, net):
    parity = 0
    while True:
        source = netlist.driver.get(net)
        if source is None:
            return net, parity
        step = single_input(netlist, source[0])
        if step is None:
            return net, parity
        pin, invert = step
        parity ^= invert
        net = unescape(netlist.instances[source[0]][1][pin])


# ---------------------------------------------------------------------------
# Register values
# ---------------------------------------------------------------------------

def flop_pattern(prefix, register, bit=None):
    index = r"\[%d\]" % bit if bit is not None else ""
    return re.compile("^" + re.escape(prefix) + re.escape(register) + index + r"\$")


def find_flop(netlist, prefix, register, bit=None):
    pattern = flop_pattern(prefix, register, bit)
    hits = [name for name in netlist.instances if pattern.match(name.replace("\\", ""))]
    return hits[0] if len(hits) == 1 else None


def state_values(netlist, flops, rng, mask):
    # A scan flop keeps D and drives QN, so its QN net carries the inverse.
    values = {}
    states = {}
    for key, name in flops.items():
        state = rng.getrandbits(PATTERNS)
        states[key] = state
        qn = unescape(netlist.instances[name][1]["QN"])
        values[qn] = ~state & mask
    return values, states


def random_fill(netlist, net, values, rng, mask):
    for source in netlist.sources(net):
        if source not in values:
            values[source] = rng.getrandbits(PATTERNS)


# ---------------------------------------------------------------------------
# Carry nets of one store
# ---------------------------------------------------------------------------

def store_carries(netlist, panel, rng, log):
    prefix = "g_panel[%d].u_acc_store/" % panel
    mask = (1 << PATTERNS) - 1
    flops = {}
    for register in ("x_sel_w", "x_sel_w2", "x_sel_w3", "x_sel_read", "x_valid"):
        flops[register] = find_flop(netlist, prefix, register)
    for bit in range(64):
        for register in ("w_data", "w2_data", "w3_data", "read_data"):
            flops[(register, bit)] = find_flop(netlist, prefix, register, bit)
    for bit in range(36):
        flops[("x_sig_inc", bit)] = find_flop(netlist, prefix, "x_sig_inc", bit)
    for bit in range(28):
        flops[("x_intf_inc", bit)] = find_flop(netlist, prefix, "x_intf_inc", bit)
    present = {key: name for key, name in flops.items() if name}
    absent = sorted(str(key) for key, name in flops.items() if not name)
    log.append("panel %d: %d registers found, absent (constant in synthesis): %s" % (panel, len(present), ", ".join(absent) or "none"))

    values, states = state_values(netlist, present, rng, mask)

    def state(key):
        return states.get(key, 0)

    def field(register, low, width):
        return [state((register, low + i)) for i in range(width)]

    operand = []
    for bit in range(64):
        operand.append((state("x_sel_w") & state(("w_data", bit))) | (state("x_sel_w2") & state(("w2_data", bit))) |
                       (state("x_sel_w3") & state(("w3_data", bit))) | (state("x_sel_read") & state(("read_data", bit))))

    def carry_out(a_bits, b_bits):
        carry = 0
        for a, b in zip(a_bits, b_bits):
            carry = (a & b) | (carry & (a ^ b))
        return carry

    expected = {
        "sig": carry_out(operand[0:36], field("x_sig_inc", 0, 36)),
        "intf": carry_out(operand[36:64], field("x_intf_inc", 0, 28)),
    }

    result = {}
    for kind, low, width in (("sig", 0, 36), ("intf", 36, 28)):
        reach = defaultdict(set)
        for bit in range(low, low + width):
            flop = present.get(("w_data", bit))
            d_net = unescape(netlist.instances[flop][1]["D"])
            gate = netlist.driver[d_net][0]
            cell, pins = netlist.instances[gate]
            for pin, net in pins.items():
                if netlist.cells[cell].get(pin, ("input",))[0] != "input":
                    continue
                root, parity = root_of(netlist, unescape(net))
                reach[root].add(bit)
        ranked = sorted(reach.items(), key=lambda item: -len(item[1]))
        chosen = None
        for root, bits in ranked[:8]:
            if len(bits) < width // 2:
                break
            trial = dict(values)
            random_fill(netlist, root, trial, rng, mask)
            value = netlist.evaluate(root, trial, mask)
            if value == expected[kind]:
                chosen = (root, 0, len(bits))
            elif value == (~expected[kind] & mask):
                chosen = (root, 1, len(bits))
            if chosen:
                break
        if chosen is None:
            raise SystemExit("trace_nets: panel %d %s carry not found among %s" % (panel, kind, [r for r, _ in ranked[:8]]))
        root, inverted, count = chosen
        ones = bin(expected[kind]).count("1")
        log.append("panel %d %s carry: %s%s, reaches %d of %d saturation gates, equal to the carry over %d patterns (%d with carry)" %
                   (panel, kind, "inverted " if inverted else "", root, count, width, PATTERNS, ones))
        result[kind] = (root, inverted)

    # The qualifier is the D net of w_valid: rst_n & x_valid & ~flush.
    # Synthesis merged the panels' equal flush registers into one.
    w_valid = find_flop(netlist, prefix, "w_valid")
    qualifier = unescape(netlist.instances[w_valid][1]["D"])
    trial = {}
    roles = {}
    for source in netlist.sources(qualifier):
        trial[source] = rng.getrandbits(PATTERNS)
        driver = netlist.driver.get(source)
        name = driver[0] if driver else ""
        if name == present["x_valid"]:
            roles["x_valid"] = ~trial[source] & mask
        elif re.match(r"^flush_q\[\d\]\$", name):
            roles["flush"] = ~trial[source] & mask
        elif source == "core_rst_n":
            roles["reset"] = trial[source]
        else:
            raise SystemExit("trace_nets: panel %d: the qualifier %s depends on %s" % (panel, qualifier, source))
    if set(roles) != {"x_valid", "flush", "reset"}:
        raise SystemExit("trace_nets: panel %d: the qualifier %s lacks %s" % (panel, qualifier, {"x_valid", "flush", "reset"} - set(roles)))
    value = netlist.evaluate(qualifier, trial, mask)
    if value != roles["reset"] & roles["x_valid"] & ~roles["flush"] & mask:
        raise SystemExit("trace_nets: panel %d: %s is not core_rst_n & x_valid & ~flush" % (panel, qualifier))
    log.append("panel %d qualifier: %s (D of w_valid) equals core_rst_n & x_valid & ~flush over %d patterns" %
               (panel, qualifier, PATTERNS))
    result["qualifier"] = qualifier
    return result


# ---------------------------------------------------------------------------
# Register file: events, load and the idle state's code
# ---------------------------------------------------------------------------

def flop_states(netlist, net, rng, mask, roles):
    # Random values on every source of the net; roles maps a pattern of the
    # driving flop's name to a role, whose state is returned.
    trial = {}
    states = {}
    for source in netlist.sources(net):
        trial[source] = rng.getrandbits(PATTERNS)
        driver = netlist.driver.get(source)
        name = driver[0] if driver else source
        for role, pattern in roles.items():
            if re.match(pattern, name):
                states[role] = ~trial[source] & mask if driver else trial[source]
                break
        else:
            raise SystemExit("trace_nets: %s depends on %s, which is none of %s" % (net, name, sorted(roles)))
    return trial, states


def register_file(netlist, rng, log):
    mask = (1 << PATTERNS) - 1
    lines = []

    for event in ("ev_aborted", "ev_ranked"):
        trial, states = flop_states(netlist, event, rng, mask, {"flop": r"^u_sequencer\.%s\$" % event})
        if netlist.evaluate(event, trial, mask) != states.get("flop"):
            raise SystemExit("trace_nets: net %s is not the state of its flop" % event)
        log.append("register file: net %s equals the state of u_sequencer.%s over %d patterns" % (event, event, PATTERNS))
        lines.append("net %s {%s}" % (event, event))

    roles = {"ranked": r"^u_sequencer\.ev_ranked\$", "done": r"^u_regfile/flags\[0\]\$",
             "mask": r"^u_regfile/clear_mask\[0\]\$", "pulse": r"^u_regfile/clear_pulse\$"}
    trial, states = flop_states(netlist, "results_load", rng, mask, roles)
    want = states["ranked"] & (~states["done"] | (states["mask"] & states["pulse"])) & mask
    if set(states) != set(roles) or netlist.evaluate("results_load", trial, mask) != want:
        raise SystemExit("trace_nets: net results_load is not ev_ranked & (~DONE | clear of DONE)")
    log.append("register file: net results_load equals ev_ranked & (~flags[0] | clear_mask[0] & clear_pulse) over %d patterns" % PATTERNS)
    lines.append("net results_load {results_load}")

    # The access state machine may be recoded by synthesis. Its idle code is
    # the state that the AXI reset forces.
    code = []
    for bit in (0, 1, 2):
        flop = find_flop(netlist, "u_regfile/", "state", bit)
        d_net = unescape(netlist.instances[flop][1]["D"])
        trial = {source: rng.getrandbits(PATTERNS) for source in netlist.sources(d_net)}
        if "axi_rst_n" not in trial:
            raise SystemExit("trace_nets: state[%d] does not depend on axi_rst_n" % bit)
        trial["axi_rst_n"] = 0
        value = netlist.evaluate(d_net, trial, mask)
        if value not in (0, mask):
            raise SystemExit("trace_nets: state[%d] is not constant under the AXI reset" % bit)
        code.append(1 if value else 0)
    log.append("register file: the AXI reset forces state[2:0] = %d%d%d, the idle code" % (code[2], code[1], code[0]))
    if code != [1, 0, 0]:
        raise SystemExit("trace_nets: the AXI reset forces state[2:0] = %d%d%d, not IDLE = 001" % (code[2], code[1], code[0]))

    # Synthesis recoded the access state machine one-hot (state[0] IDLE,
    # state[1] STORE_DONE, state[2] STORE_FREE), and the read path decodes
    # each state from its own bit. The edit reads the state as that path
    # does: a read starts when state[0] is set, unless state[1] is set with
    # a store completion or a core reset pending, or state[2] with a core
    # reset. The form is checked against read data bits 0 and 8 over random
    # register values with the channel registers drawn mostly towards a
    # read: bit 0 takes RESULT_SWEEP bit 0 exactly when a read of word
    # 0x008 starts, and bit 8 is 1 exactly when a read of ID starts.
    def register_qn(name, bit=None):
        flop = find_flop(netlist, "u_regfile/", name, bit)
        if flop is None:
            raise SystemExit("trace_nets: no register u_regfile/%s" % name)
        return unescape(netlist.instances[flop][1]["QN"])

    mismatches = 0
    loads = 0
    for trial_index in range(16):
        data_bit, address = (0, 0x008) if trial_index % 2 == 0 else (8, 0x000)
        d_net = unescape(netlist.instances[find_flop(netlist, "u_regfile/", "s_axil_rdata", data_bit)][1]["D"])
        sources = netlist.sources(d_net)
        trial = {source: rng.getrandbits(PATTERNS) for source in sources}
        toward = rng.getrandbits(PATTERNS)
        for bit in range(2, 12):
            qn = register_qn("read_addr", bit)
            if qn in trial:
                want = 0 if (address >> (bit - 2)) & 1 else mask
                trial[qn] = (trial[qn] & ~toward | want & toward) & mask
        for name in ("s_axil_bvalid", "s_axil_rvalid", "aw_held", "read_reset_seen"):
            qn = register_qn(name)
            if qn in trial:
                trial[qn] |= rng.getrandbits(PATTERNS)
        qn = register_qn("ar_held")
        if qn in trial:
            trial[qn] &= rng.getrandbits(PATTERNS)
        for port in ("axi_rst_n", "core_rst_n"):
            if port in trial:
                trial[port] |= rng.getrandbits(PATTERNS)

        def state(name, bit=None):
            qn = register_qn(name, bit)
            return ~trial[qn] & mask if qn in trial else 0

        # Bit 0 follows RESULT_SWEEP bit 0; bit 8, with its own value and
        # its store data at 0, is ID bit 8.
        if data_bit == 0:
            sweep = register_qn("result_sweep", 0)
            low = dict(trial)
            low[sweep] = mask
            high = dict(trial)
            high[sweep] = 0
            native = netlist.evaluate(d_net, high, mask) & ~netlist.evaluate(d_net, low, mask) & mask
        else:
            for qn in (register_qn("s_axil_rdata", 8), register_qn("fw_rdata_half", 8)):
                if qn in trial:
                    trial[qn] = mask
            native = netlist.evaluate(d_net, trial, mask)

        core = trial.get("core_rst_n", mask)
        axi = trial.get("axi_rst_n", mask)
        word = mask
        for bit in range(2, 12):
            value = state("read_addr", bit)
            word &= value if (address >> (bit - 2)) & 1 else ~value & mask
        pending = (state("done_toggle") ^ state("done_seen")) | ~core & mask
        start = state("state", 0) & ~(state("state", 1) & pending) & ~(state("state", 2) & ~core) & mask
        start &= ~state("s_axil_bvalid") & ~state("s_axil_rvalid") & ~(state("aw_held") & state("w_held"))
        start &= state("ar_held") & axi & mask
        formed = start & word & mask
        if data_bit == 0:
            formed &= ~state("read_reset_seen") & core & mask
        else:
            # Other words' bit 8 is compared only at word 0x000
            native &= word
        mismatches += bin(formed ^ native).count("1")
        loads += bin(native).count("1")
    if mismatches or not loads:
        raise SystemExit("trace_nets: the read start's form differs from the read path in %d of %d patterns (%d reads)" %
                         (mismatches, 16 * PATTERNS, loads))
    log.append("register file: read start formed from state[2:0], done_toggle, done_seen and core_rst_n "
               "equals the read path's over %d patterns (%d reads of words 0x000 and 0x008)" % (16 * PATTERNS, loads))
    return lines


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty_dir")
    parser.add_argument("output")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    wanted = {cell for cell, _ in instances.values()}
    libraries = sorted(Path(arguments.liberty_dir).glob("asap7sc7p5t_*_TT_*.lib*"))
    cells = read_liberty(libraries, wanted)
    netlist = Netlist(instances, cells)
    rng = random.Random(1)
    log = ["%d instances, %d cell types with a Liberty view" % (len(instances), len(cells))]

    lines = []
    for panel in range(PANELS):
        found = store_carries(netlist, panel, rng, log)
        for kind in ("sig", "intf"):
            root, inverted = found[kind]
            lines.append("carry %d %s %d {%s}" % (panel, kind, inverted, root))
        lines.append("qualifier %d {%s}" % (panel, found["qualifier"]))

    lines.extend(register_file(netlist, rng, log))
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(log))
    print("trace_nets: %d edit points written to %s" % (len(lines), arguments.output))


if __name__ == "__main__":
    main()
