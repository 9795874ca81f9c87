#!/usr/bin/env python3
"""Scan shift simulation of a stitched gate-level netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys

KIT_VERILOG = "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Cells that a chain or a clock may pass through, by base name
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")

# Pattern shifted into every chain: pairs of ones and zeros, then a single one
PATTERN = [(c >> 1) & 1 for c in range(16)] + [int(c == 5) for c in range(16)]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def fail(message):
    print(message)
    print("FAIL")
    sys.exit(1)


def base_name(cell):
    return FLAVOUR_SUFFIX.sub("", cell)


def plain(name):
    """Instance names as the database writes them, without escapes."""
    return name.lstrip("\\").replace("\\", "")


def kit_directions(kit_dir):
    """Output pins of every kit cell, by base name."""
    outputs = {}
    for file in KIT_FILES:
        text = open(os.path.join(kit_dir, file)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            pins = set()
            for decl in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), re.M):
                pins.update(p.strip() for p in decl.group(1).split(","))
            outputs[base_name(match.group(1))] = pins
    return outputs


def model_directions(files):
    """Output ports of the macro models (ANSI headers)."""
    outputs = {}
    for file in files:
        text = open(file).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            outputs[match.group(1)] = set(re.findall(r"output\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)))
    return outputs


class Netlist:
    def __init__(self, path, top):
        tokens = [t for t in TOKEN.findall(open(path).read()) if not t.startswith(("//", "/*"))]
        self.ports = {}
        self.instances = {}
        self.assigns = {}
        self.top = None
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            end = tokens.index("endmodule", position)
            name = tokens[position + 1]
            if top is None or name == top:
                self.top = name
                self._parse_body(tokens[position:end])
            position = end + 1
        if self.top is None:
            fail(f"no module {top} in {path}")

    @staticmethod
    def _statements(tokens):
        statement = []
        for token in tokens:
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    @staticmethod
    def _net(tokens):
        """A one-bit net reference: name, name[index] or a constant."""
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and not tokens[0].startswith("\\"):
            return f"{tokens[0]}[{tokens[2]}]"
        return " ".join(tokens)

    def _parse_body(self, tokens):
        self.ports, self.instances, self.assigns = {}, {}, {}
        statements = self._statements(tokens)
        next(statements)
        for statement in statements:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                width = 1
                rest = statement[1:]
                if rest[0] == "[":
                    width = abs(int(rest[1]) - int(rest[3])) + 1
                    rest = rest[5:]
                for name in [t for t in rest if t != ","]:
                    self.ports[name] = (keyword, width)
            elif keyword == "assign":
                equal = statement.index("=")
                self.assigns[self._net(statement[1:equal])] = self._net(statement[equal + 1:])
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            else:
                self._parse_instance(statement)

    def _parse_instance(self, statement):
        cell, name = statement[0], statement[1]
        connections = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                position = start
                while True:
                    if statement[position] == "(":
                        depth += 1
                    elif statement[position] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    position += 1
                connections[pin] = self._net(statement[start:position])
            position += 1
        self.instances[name] = (cell, connections)


class Tracer:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        self.contended = set()
        unknown = set()
        for name, (cell, connections) in netlist.instances.items():
            pins = outputs.get(base_name(cell), outputs.get(cell))
            if pins is None:
                unknown.add(cell)
                continue
            for pin, net in connections.items():
                if pin in pins:
                    if net in self.driver or net in netlist.assigns:
                        self.contended.add(net)
                    self.driver[net] = (name, pin)
        if unknown:
            fail(f"cells without a model: {' '.join(sorted(unknown))}")

    def source(self, net):
        """Follow assigns and buffers back from a net: (net, driver, inversions)."""
        inversions = 0
        for _ in range(10000):
            if net in self.contended:
                return net, ("", "more than one driver"), inversions
            if net in self.netlist.assigns:
                net = self.netlist.assigns[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return net, None, inversions
            instance, pin = driver
            cell, connections = self.netlist.instances[instance]
            base = base_name(cell)
            if BUFFER.match(base) or INVERTER.match(base):
                inversions += bool(INVERTER.match(base))
                net = connections["A"]
                continue
            if LATCH.match(base):
                net = connections["D"]
                continue
            return net, driver, inversions
        return net, None, inversions

    def clock(self, net):
        """The port that clocks a net, through buffers, inverters and clock gates."""
        while True:
            net, driver, _ = self.source(net)
            if driver is None:
                return net if net in self.netlist.ports else f"undriven net {net}"
            if not driver[0]:
                return f"net {net} with {driver[1]}"
            cell, connections = self.netlist.instances[driver[0]]
            if not CLOCK_GATE.match(base_name(cell)):
                return f"{cell} {driver[0]}"
            net = connections["CLK"]

    def chain(self, index):
        """Scan flops from scan_in to scan_out of one chain, and the inversions on the way."""
        net = f"scan_out[{index}]"
        flops = []
        inversions = 0
        while True:
            net, driver, inverted = self.source(net)
            inversions += inverted
            if net == f"scan_in[{index}]":
                return list(reversed(flops)), inversions, None
            if driver is None:
                return flops[::-1], inversions, f"reaches {net}, driven by nothing"
            instance, pin = driver
            if not instance:
                return flops[::-1], inversions, f"reaches {net}, which has {pin}"
            cell, connections = self.netlist.instances[instance]
            if not (SCAN_FLOP.match(base_name(cell)) and pin == "QN"):
                return flops[::-1], inversions, f"reaches {cell} {plain(instance)} pin {pin}"
            if instance in flops:
                return flops[::-1], inversions, f"loops at {plain(instance)}"
            flops.append(instance)
            inversions += 1
            net = connections["SI"]


def read_chain_file(path):
    """One line per chain: its index, its clock port, then its scan flops by
    instance name in shift order, from scan_in to scan_out."""
    chains = {}
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            chains[int(fields[0])] = (fields[1], [plain(name) for name in fields[2:]])
    return chains


def delayed_copies(match):
    """Without the timing checks the delayed inputs are plain copies."""
    names = [name for name in match.group(2).split(", ") if "__" not in name]
    copies = "".join(f"{match.group(1)}assign {name} = {name[len('delayed_'):]};" for name in names)
    return match.group(0) + copies


def cell_models(kit_dir, out):
    """The kit's models under each flavour's name, without timing. A short
    delay on every flop output keeps a zero-delay clock tree from racing the
    chain."""
    path = os.path.join(out, "cells.v")
    with open(path, "w") as models:
        for flavour in FLAVOURS:
            for file in KIT_FILES:
                text = open(os.path.join(kit_dir, file)).read()
                text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
                text = re.sub(r"^(\s*)wire (delayed_\w+(?:, delayed_\w+)*);", delayed_copies, text, flags=re.M)
                text = re.sub(r"^(\s*)buf \((QN?),", r"\1buf #0.02 (\2,", text, flags=re.M)
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                models.write(text + "\n")
    return path


def bench(netlist, chains, clocks, holds, out):
    ports = netlist.ports
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = holds.get(name, "1'b1" if name == "scan_en" else "0")
            lines.append(f"  reg  {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines += ["", f"  {netlist.top} dut (", connections, "  );", ""]

    # Shift clocks: every clock at 10 ns, in phase, so all chains shift together.
    # Inputs change 4 ns before each rising edge and outputs are read 0.5 ns before it.
    lines.append("  always #5")
    lines.append("    {" + ", ".join(sorted(clocks)) + "} = ~{" + ", ".join(sorted(clocks)) + "};")
    lines.append("")

    count = len(PATTERN)
    total = max(length for length, _ in chains.values()) + count + 1
    lines.append(f"  reg [{count - 1}:0] pattern = {count}'b{''.join(str(b) for b in reversed(PATTERN))};")
    lines += [
        "  integer cycle;",
        "  integer errors = 0;",
        "  integer position;",
        "  reg expected;",
        "",
        "  initial begin",
        f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin",
        f"      #1 scan_in = {{{ports['scan_in'][1]}{{cycle < {count} ? pattern[cycle] : 1'b0}}}};",
        "      #3.5;",
    ]
    for index, (length, parity) in sorted(chains.items()):
        lines += [
            f"      position = cycle - {length};",
            f"      if (position >= 0 && position < {count}) begin",
            f"        expected = pattern[position] ^ 1'b{parity};",
            f"        if (scan_out[{index}] !== expected) begin",
            "          errors = errors + 1;",
            "          if (errors <= 20)",
            f"            $display(\"chain {index}: scan_out %b at shift %0d, expected %b\", scan_out[{index}], cycle, expected);",
            "        end",
            "      end",
        ]
    lines += [
        "      #5.5;",
        "    end",
        "    $display(\"%0d mismatches\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as tb:
        tb.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list written by the stitcher")
    parser.add_argument("--top", default=None)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--out", default="build/own/scan_shift")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    kit_dir = os.path.join(os.environ["FLOW_HOME"], KIT_VERILOG)
    outputs = kit_directions(kit_dir)
    outputs.update(model_directions(args.models))
    netlist = Netlist(args.netlist, args.top)
    tracer = Tracer(netlist, outputs)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        fail(f"{netlist.top} has no scan_in or scan_out port")
    chain_count = netlist.ports["scan_out"][1]
    listed = read_chain_file(args.chains) if args.chains else None
    faults = 0

    # Trace every chain back from its output
    shifts = {}
    clocks = set()
    in_chains = {}
    for index in range(chain_count):
        flops, inversions, broken = tracer.chain(index)
        for flop in flops:
            in_chains.setdefault(flop, []).append(index)
        domains = sorted({tracer.clock(netlist.instances[f][1]["CLK"]) for f in flops})
        clocks.update(d for d in domains if d in netlist.ports)
        summary = f"chain {index}: {len(flops)} flops, {inversions} inversions, clock {' '.join(domains) or 'none'}"
        if broken:
            faults += 1
            print(f"{summary}, broken: {broken}")
        elif len(domains) != 1:
            faults += 1
            print(f"{summary}, more than one clock")
        else:
            print(summary)
        length, parity = len(flops), inversions % 2
        if listed is not None:
            clock, names = listed.get(index, (None, []))
            if [plain(f) for f in flops] != names or (not broken and domains != [clock]):
                faults += 1
                print(f"chain {index}: differs from the chain list ({len(names)} flops, clock {clock})")
            length, parity = len(names), (inversions if not broken else len(names)) % 2
            clocks.add(clock)
        if length and (not broken or listed is not None):
            shifts[index] = (length, parity)

    # Every scan flop in exactly one chain
    scan_flops = [n for n, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(base_name(cell))]
    outside = [plain(n) for n in scan_flops if n not in in_chains]
    repeated = [plain(n) for n, chains in in_chains.items() if len(chains) > 1]
    print(f"{len(scan_flops)} scan flops, {len(in_chains)} in chains")
    if outside or repeated:
        faults += 1
        print(f"{len(outside)} scan flops in no chain ({' '.join(outside[:4])}), "
              f"{len(repeated)} in more than one ({' '.join(repeated[:4])})")

    # Shift simulation
    if not shifts:
        fail("no chain to simulate")
    holds = dict(item.split("=", 1) for item in args.hold)
    tb = bench(netlist, shifts, clocks - {None}, holds, args.out)
    models = cell_models(kit_dir, args.out)
    simulation = os.path.join(args.out, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", tb, models,
                               args.netlist, *args.models], capture_output=True, text=True)
    if compiled.returncode:
        fail("\n".join((compiled.stdout + compiled.stderr).splitlines()[:20]))
    run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True)
    with open(os.path.join(args.out, "scan_shift.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    result = [line for line in run.stdout.splitlines() if "$finish" not in line]
    print("\n".join(result[-22:]))
    if run.returncode or not result or result[-1] != "0 mismatches":
        faults += 1
    print("PASS" if faults == 0 else "FAIL")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
