#!/usr/bin/env python3
# ===========================================================================
# scan_shift_tb.py : scan chain tracer and shift testbench generator
# ===========================================================================
"""Trace the scan chains of a flat gate-level netlist and write the shift testbench.

Usage: scan_shift_tb.py NETLIST TESTBENCH [--top NAME] [--chains 8] [--seed 1]
"""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the netlist at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append(match.group(kind))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("the netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' (token {self.index})")
        self.index += 1
        return token

    def net(self):
        """One bit: a name, a name with an index, or a constant."""
        token = self.take()
        if token.startswith("\\"):
            return token
        if token[0].isdigit():
            return "const:" + token
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() == ":":
                raise NetlistError(f"part select on {token} in a connection")
            self.take("]")
            return f"{token}[{bit}]"
        return token

    def connection(self):
        """A net, or a concatenation of nets as a tuple (macro buses)."""
        if self.peek() != "{":
            return self.net()
        self.take("{")
        bits = [self.net()]
        while self.peek() == ",":
            self.take(",")
            bits.append(self.net())
        self.take("}")
        return tuple(bits)

    def module(self):
        while self.peek() not in (None, "module"):
            self.take()
        if self.peek() is None:
            raise NetlistError("no module in the netlist")
        self.take("module")
        name = self.take()
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")

        ports = {}
        instances = {}
        aliases = []
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    width = (high, low)
                names = [self.take()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take())
                self.take(";")
                if token != "wire":
                    for port in names:
                        ports[port] = (token, width)
            elif token == "assign":
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                aliases.append((left, right))
            else:
                cell = token
                instance = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    if self.peek() != ")":
                        pins[pin] = self.connection()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if instance in instances:
                    raise NetlistError(f"instance {instance} appears twice")
                instances[instance] = (cell, pins)
        if self.peek() is not None and "module" in self.tokens[self.index:]:
            raise NetlistError("the netlist holds more than one module; write it flat")
        return name, ports, instances, aliases


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
def cell_kind(cell):
    if cell.startswith("SDF"):
        return "scan"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("DLL"):
        return "lockup"
    return "other"


THROUGH = {"buffer": ("A", "Y", 0), "inverter": ("A", "Y", 1), "lockup": ("D", "Q", 0)}


def build_loads(instances, aliases):
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    loads = {}
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind == "other":
            continue
        for pin, net in pins.items():
            through = THROUGH.get(kind)
            if (kind == "scan" and pin == "SI") or (through and pin == through[0]):
                loads.setdefault(find(net), []).append((name, pin))
    return loads, find


def trace_chain(index, instances, loads, find, port_nets):
    """Follow scan_in[index] to a scan_out port: (end port, flops, parity, lockups)."""
    net = find(f"scan_in[{index}]")
    flops = []
    lockups = 0
    parity = 0
    seen = set()
    while True:
        # Search through buffers, inverters and lockup latches for the
        # next scan input or a scan_out port.
        frontier = [(net, 0, 0)]
        visited = {net}
        targets = []
        while frontier:
            current, inversions, latches = frontier.pop()
            if current in port_nets:
                targets.append(("port", port_nets[current], inversions, latches))
            for instance, pin in loads.get(current, []):
                cell, pins = instances[instance]
                kind = cell_kind(cell)
                if kind == "scan":
                    targets.append(("flop", instance, inversions, latches))
                    continue
                _, output, inverts = THROUGH[kind]
                following = pins.get(output)
                if following is None:
                    continue
                following = find(following)
                if following not in visited:
                    visited.add(following)
                    frontier.append((following, inversions + inverts, latches + (kind == "lockup")))
        if len(targets) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in targets[:4]) or "nothing"
            raise NetlistError(f"chain {index}: after {len(flops)} flops, net {net} reaches {found}")
        kind, name, inversions, latches = targets[0]
        parity ^= inversions & 1
        lockups += latches
        if kind == "port":
            return name, flops, parity, lockups
        if name in seen:
            raise NetlistError(f"chain {index}: loops back to {name}")
        seen.add(name)
        flops.append(name)
        parity ^= 1
        output = instances[name][1].get("QN")
        if output is None:
            raise NetlistError(f"chain {index}: {name} has no QN connection")
        net = find(output)


# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
def write_testbench(path, netlist, top, ports, chains, seed):
    longest = max(length for length, _ in chains)
    pattern = longest
    cycles = longest + pattern + 1
    lines = []
    add = lines.append
    add("// ===========================================================================")
    add("// scan_shift_tb.v : scan shift testbench, generated by scan_shift_tb.py")
    add("// ===========================================================================")
    add(f"// Netlist {netlist}")
    add("")
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam CHAINS  = {len(chains)};")
    add(f"  localparam CYCLES  = {cycles};")
    add(f"  localparam PATTERN = {pattern};")
    add("")
    for name, (direction, width) in sorted(ports.items()):
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "reg " if direction == "input" else "wire"
        add(f"  {kind} {range_text}{name};")
    add("")
    add(f"  {top} dut (")
    add(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    add("  );")
    add("")
    add("  integer length [0:CHAINS-1];")
    add("  integer parity [0:CHAINS-1];")
    add("  reg     sent   [0:CHAINS*CYCLES-1];")
    add("  integer errors [0:CHAINS-1];")
    add("  integer first  [0:CHAINS-1];")
    add("  integer cycle, chain, failed;")
    add("  integer core_level, axi_level;")
    add("  reg [31:0] state;")
    add("")
    add("  // Chains as traced from the netlist")
    add("  initial begin")
    for index, (length, parity) in enumerate(chains):
        add(f"    length[{index}] = {length};  parity[{index}] = {parity};")
    add("  end")
    add("")
    add("  // Both clocks at 100 MHz, in phase")
    add("  initial begin")
    add("    core_clk = 1'b0;")
    add("    axi_clk  = 1'b0;")
    add("    forever begin")
    add("      #5 core_clk = ~core_clk;")
    add("      axi_clk = core_clk;")
    add("    end")
    add("  end")
    add("")
    add("  // Shift: scan_in changes at the falling edge, scan_out is read just before it.")
    add("  // core_rst_n stays at +core_reset, axi_rst_n at +axi_reset throughout.")
    add("  initial begin")
    add("    if (!$value$plusargs(\"core_reset=%d\", core_level) || (core_level != 0 && core_level != 1) ||")
    add("        !$value$plusargs(\"axi_reset=%d\", axi_level) || (axi_level != 0 && axi_level != 1)) begin")
    add("      $display(\"SHIFT FAIL (give +core_reset and +axi_reset, each 0 or 1)\");")
    add("      $finish;")
    add("    end")
    add("    $display(\"resets held at core_rst_n %0d, axi_rst_n %0d\", core_level, axi_level);")
    for name, (direction, width) in sorted(ports.items()):
        if direction == "input" and name not in ("core_clk", "axi_clk", "scan_en", "core_rst_n", "axi_rst_n"):
            add(f"    {name} = 0;")
    add("    scan_en    = 1'b1;")
    add("    core_rst_n = core_level;")
    add("    axi_rst_n  = axi_level;")
    add(f"    state = 32'd{seed};")
    add("    failed = 0;")
    add("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    add("      errors[chain] = 0;")
    add("      first[chain] = -1;")
    add("    end")
    add("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    add("      #9.9;")
    add("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    add("        if (cycle >= length[chain] && cycle < length[chain] + PATTERN) begin")
    add("          if (scan_out[chain] !== (sent[chain*CYCLES + cycle - length[chain]] ^ parity[chain])) begin")
    add("            errors[chain] = errors[chain] + 1;")
    add("            if (first[chain] < 0) first[chain] = cycle;")
    add("          end")
    add("        end")
    add("      end")
    add("      #0.1;")
    add("      for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    add("        state = state ^ (state << 13);")
    add("        state = state ^ (state >> 17);")
    add("        state = state ^ (state << 5);")
    add("        sent[chain*CYCLES + cycle] = state[0];")
    add("        scan_in[chain] = state[0];")
    add("      end")
    add("    end")
    add("    for (chain = 0; chain < CHAINS; chain = chain + 1) begin")
    add("      if (errors[chain] == 0)")
    add("        $display(\"chain %0d: %0d flops, parity %0d, %0d bits compared, no error\",")
    add("                 chain, length[chain], parity[chain], PATTERN);")
    add("      else")
    add("        $display(\"chain %0d: %0d flops, parity %0d, %0d bits compared, %0d errors from cycle %0d\",")
    add("                 chain, length[chain], parity[chain], PATTERN, errors[chain], first[chain]);")
    add("      if (errors[chain] != 0) failed = 1;")
    add("    end")
    add("    if (failed) $display(\"SHIFT FAIL\");")
    add("    else $display(\"SHIFT PASS\");")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("testbench")
    parser.add_argument("--top", help="module name that the netlist must hold")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--seed", type=int, default=0x5EED1)
    options = parser.parse_args()

    try:
        with open(options.netlist) as handle:
            top, ports, instances, aliases = Parser(tokenize(handle.read())).module()
        if options.top and top != options.top:
            raise NetlistError(f"the netlist holds {top}, not {options.top}")

        for port in ("core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "scan_en", "scan_in", "scan_out"):
            if port not in ports:
                raise NetlistError(f"{top} has no port {port}")
        for port in ("scan_in", "scan_out"):
            width = ports[port][1]
            if width is None or width[0] - width[1] + 1 != options.chains:
                raise NetlistError(f"{port} is not {options.chains} bits wide")

        loads, find = build_loads(instances, aliases)
        port_nets = {find(f"scan_out[{index}]"): f"scan_out[{index}]" for index in range(options.chains)}

        chains = []
        chained = set()
        print(f"{'chain':>5} {'flops':>6} {'parity':>6} {'lockups':>7}  end")
        for index in range(options.chains):
            end, flops, parity, lockups = trace_chain(index, instances, loads, find, port_nets)
            print(f"{index:>5} {len(flops):>6} {parity:>6} {lockups:>7}  {end}")
            if end != f"scan_out[{index}]":
                raise NetlistError(f"chain {index} ends at {end}")
            overlap = chained.intersection(flops)
            if overlap:
                raise NetlistError(f"chain {index} shares {len(overlap)} flops with another chain")
            chained.update(flops)
            chains.append((len(flops), parity))

        scan_flops = [name for name, (cell, _) in instances.items() if cell_kind(cell) == "scan"]
        lengths = [length for length, _ in chains]
        print(f"scan flops {len(scan_flops)}, chained {len(chained)}, lengths {min(lengths)} to {max(lengths)}")
        if len(chained) != len(scan_flops):
            raise NetlistError(f"{len(scan_flops) - len(chained)} scan flops are on no chain")
        if max(lengths) - min(lengths) > 1:
            raise NetlistError(f"chains differ by {max(lengths) - min(lengths)} flops, more than one")
    except (NetlistError, OSError) as error:
        print(f"scan_shift_tb: {error}")
        return 1

    write_testbench(options.testbench, options.netlist, top, ports, chains, options.seed)
    print(f"testbench {options.testbench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
