#!/usr/bin/env python3
# ==========================================================================
# scan_flush.py: scan chains traced and shifted in Icarus
# ==========================================================================

import argparse
import fnmatch
import pathlib
import random
import re
import subprocess
import sys

SCAN_FLOP  = re.compile(r"^SDF")
FLOP       = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER     = re.compile(r"^(BUF|HB)")
INVERTER   = re.compile(r"^INV")

SHIFT_HALF_PS = 2500


class CheckError(Exception):
    pass


# ==========================================================================
# Structural Verilog
# ==========================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<bad>.)
""", re.X | re.S)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def tokenize(path):
    text = COMMENT.sub(" ", pathlib.Path(path).read_text())
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot read {match.group()!r}")
        tokens.append((kind, match.group()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.at = 0

    def peek(self):
        return self.tokens[self.at][1] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        kind, text = self.tokens[self.at]
        if expected is not None and text != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {text!r}")
        self.at += 1
        return text

    def identifier(self):
        kind, text = self.tokens[self.at]
        if kind == "escaped":
            self.at += 1
            return text
        if kind == "name":
            self.at += 1
            return text
        raise CheckError(f"{self.path}: expected a name, found {text!r}")

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise CheckError(f"{self.path}: expected module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.identifier())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.direction[name] = kind
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        kind, text = self.tokens[self.at]
        if kind == "number":
            self.take()
            return constant_bits(text, self.path)
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on {master} are not read")
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def constant_bits(text, path):
    if "'" not in text:
        raise CheckError(f"{path}: bare number {text} as a connection")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["<x>"] * int(width)
    number = int(digits, base)
    return [f"<{(number >> i) & 1}>" for i in reversed(range(int(width)))]


# ==========================================================================
# Cell and macro pin directions
# ==========================================================================

MODEL = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule",
                   re.S)
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\b([^;]*?)(?=;|\b(?:input|output|inout)\b|$)", re.S)


def model_directions(paths):
    directions = {}
    for path in paths:
        text = COMMENT.sub(" ", pathlib.Path(path).read_text())
        for match in MODEL.finditer(text):
            name, header, body = match.groups()
            header = header or ""
            pins = {}
            for part in (header, body):
                for declaration in PORT_DECLARATION.finditer(part):
                    kind, names = declaration.groups()
                    names = re.sub(r"\[[^\]]*\]", " ", names)
                    for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", names):
                        if word not in ("logic", "wire", "reg", "signed", "unsigned"):
                            pins[word] = kind
            directions[name] = pins
    return directions


# ==========================================================================
# Flattened connectivity
# ==========================================================================

class Design:
    def __init__(self, modules, directions, top):
        if top not in modules:
            raise CheckError(f"no module {top} in the netlists")
        self.modules = modules
        self.directions = directions
        self.top = modules[top]
        self.parent = {}
        self.cells = {}
        self.expand(self.top, "")
        self.index()

    def find(self, net):
        parent = self.parent.get(net, net)
        if parent == net:
            return net
        root = self.find(parent)
        self.parent[net] = root
        return root

    # Constants, then the shallowest name, stand for a joined net.
    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if (not b.startswith("<"), b.count("/")) < (not a.startswith("<"), a.count("/")):
                a, b = b, a
            self.parent[b] = a

    @staticmethod
    def scoped(prefix, net):
        return net if net.startswith("<") else prefix + net

    def expand(self, module, prefix):
        for left, right in module.assigns:
            self.join(self.scoped(prefix, left), self.scoped(prefix, right))
        for master, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if master in self.modules:
                child = self.modules[master]
                for pin, nets in pins.items():
                    bits = child.bits(pin)
                    if len(bits) != len(nets):
                        raise CheckError(f"{path}: {pin} has {len(nets)} bits, {master} has {len(bits)}")
                    for bit, net in zip(bits, nets):
                        self.join(path + "/" + bit, self.scoped(prefix, net))
                self.expand(child, path + "/")
                continue
            if master not in self.directions:
                raise CheckError(f"{path}: no model of {master}")
            known = self.directions[master]
            for pin in pins:
                if pin not in known:
                    raise CheckError(f"{path}: {master} has no pin {pin}")
            self.cells[path] = (master, {pin: [self.scoped(prefix, n) for n in nets]
                                         for pin, nets in pins.items()})

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name in self.top.ports:
            kind = self.top.direction.get(name)
            if kind is None:
                raise CheckError(f"port {name} of {self.top.name} has no direction")
            for bit in self.top.bits(name):
                table = self.drivers if kind == "input" else self.loads
                table.setdefault(self.find(bit), []).append(("port", bit, None))
        for path, (master, pins) in self.cells.items():
            known = self.directions[master]
            for pin, nets in pins.items():
                table = self.drivers if known[pin] == "output" else self.loads
                for net in nets:
                    table.setdefault(self.find(net), []).append(("cell", path, pin))
        for root in list(self.loads) + list(self.drivers):
            if root.startswith("<"):
                others = [d for d in self.drivers.get(root, []) if d[0] != "constant"]
                self.drivers[root] = [("constant", root, None)] + others

    def net(self, path, pin):
        nets = self.cells[path][1].get(pin)
        if not nets:
            raise CheckError(f"{path}: pin {pin} is not connected")
        return self.find(nets[0])

    def driver(self, net):
        found = self.drivers.get(self.find(net), [])
        if len(found) != 1:
            names = ", ".join(describe(d) for d in found) or "nothing"
            raise CheckError(f"net {net} is driven by {names}")
        return found[0]

    def master(self, path):
        return self.cells[path][0]


def describe(driver):
    kind, name, pin = driver
    if kind == "cell":
        return f"{name}/{pin}"
    return f"{kind} {name}"


# ==========================================================================
# Chains, clocks and enables
# ==========================================================================

# Back through buffers and inverters to a port, a constant or a driver
# that stop accepts
def trace_back(design, net, stop):
    inversions = 0
    seen = set()
    while True:
        kind, name, pin = design.driver(net)
        if kind != "cell":
            return (kind, name, pin), inversions
        if name in seen:
            raise CheckError(f"loop through {name}")
        seen.add(name)
        master = design.master(name)
        if BUFFER.match(master) or INVERTER.match(master):
            inversions += 1 if INVERTER.match(master) else 0
            net = design.net(name, "A")
            continue
        if stop(master, pin):
            return (kind, name, pin), inversions
        raise CheckError(f"{name} ({master}) drives it from {pin}")


def trace_chain(design, out_bit, in_name):
    flops = []
    buffers = 0
    inverters = 0
    seen = set()
    net = design.find(out_bit)
    while True:
        kind, name, pin = design.driver(net)
        if kind == "port":
            if not name.startswith(in_name + "["):
                raise CheckError(f"{out_bit} is reached from port {name}")
            flops.reverse()
            return name, flops, buffers, inverters
        if kind != "cell":
            raise CheckError(f"{out_bit} is reached from {describe((kind, name, pin))}")
        if name in seen:
            raise CheckError(f"{out_bit}: loop through {name}")
        seen.add(name)
        master = design.master(name)
        if BUFFER.match(master):
            buffers += 1
            net = design.net(name, "A")
        elif INVERTER.match(master):
            inverters += 1
            net = design.net(name, "A")
        elif SCAN_FLOP.match(master) and pin in ("Q", "QN"):
            flops.append((name, pin == "QN"))
            net = design.net(name, "SI")
        else:
            raise CheckError(f"{out_bit}: chain passes through {name} ({master}) pin {pin}")


# Clock port of a flop, with the clock gates and inversions on the way
def clock_root(design, path, memo):
    net = design.net(path, "CLK")
    if net in memo:
        return memo[net]
    gates = []
    inversions = 0
    current = net
    while True:
        driver, flips = trace_back(design, current,
                                   lambda master, pin: CLOCK_GATE.match(master) and pin == "GCLK")
        inversions += flips
        kind, name, pin = driver
        if kind == "port":
            memo[net] = (name, tuple(gates), inversions)
            return memo[net]
        if kind != "cell":
            raise CheckError(f"{path}: clock from {describe(driver)}")
        gates.append(name)
        current = design.net(name, "CLK")


def check_enable(design, path, pin, enable, memo):
    net = design.net(path, pin)
    if net not in memo:
        try:
            driver, flips = trace_back(design, net, lambda master, pin: False)
            memo[net] = driver == ("port", enable, None) and flips % 2 == 0
        except CheckError:
            memo[net] = False
    return memo[net]


# ==========================================================================
# Shift simulation
# ==========================================================================

def write_bench(path, top, clocks, enable, in_name, out_name, holds, width, cycles):
    lines = [
        "`timescale 1ps/1ps",
        "module scan_flush_tb;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        f"  reg [{width - 1}:0] shift_in = 0;",
        "  reg shift_clock = 1'b0;",
    ]
    connections = []
    for name in top.ports:
        kind = top.direction[name]
        bits = len(top.bits(name))
        declared = f"[{bits - 1}:0] " if name in top.ranges else ""
        signal = "port_" + name
        if kind == "output":
            lines.append(f"  wire {declared}{signal};")
        elif name in clocks:
            signal = "shift_clock"
        elif name == enable:
            signal = "1'b1"
        elif name == in_name:
            signal = "shift_in"
        elif name in holds:
            signal = f"{bits}'d{holds[name]}"
        else:
            signal = f"{bits}'d0"
        connections.append(f"    .{name}({signal})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "  integer cycle;",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      shift_in = pattern[cycle];",
        f"      #{SHIFT_HALF_PS} shift_clock = 1'b1;",
        f"      #{SHIFT_HALF_PS} shift_clock = 1'b0;",
        f'      $display("shift %0d %b", cycle, port_{out_name});',
        "    end",
        '    $display("shift done");',
        "    $finish(0);",
        "  end",
        "endmodule",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def simulate(args, top, clocks, chains, width, cycles, out):
    rng = random.Random(args.seed)
    streams = {bit: [rng.randint(0, 1) for _ in range(cycles)] for bit in range(width)}
    with open(out / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")

    write_bench(out / "scan_flush_tb.sv", top, clocks, args.enable, args.scan_in, args.scan_out,
                dict(args.hold), width, cycles)
    compile_command = ["iverilog", "-g2012", "-o", str(out / "scan_flush.vvp"), "-s", "scan_flush_tb"]
    compile_command += [str(p) for p in args.cells + args.models + args.netlist]
    compile_command.append(str(out / "scan_flush_tb.sv"))
    with open(out / "compile.log", "w") as log:
        result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {out / 'compile.log'}")

    try:
        result = subprocess.run(["vvp", "-n", "scan_flush.vvp"], cwd=out, capture_output=True,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran over {args.timeout} s")
    (out / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, see {out / 'simulation.log'}")

    samples = []
    done = False
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xXzZ]+)", line.strip())
        if match and not done:
            if int(match.group(1)) != len(samples) or len(match.group(2)) != width:
                raise CheckError(f"simulation line out of order: {line}")
            samples.append(match.group(2))
        elif line.strip() == "shift done" and not done:
            done = True
        else:
            raise CheckError(f"unexpected simulation output: {line}")
    if not done or len(samples) != cycles:
        raise CheckError(f"simulation gave {len(samples)} of {cycles} cycles")

    results = {}
    for index, chain in sorted(chains.items()):
        length = len(chain["flops"])
        flip = chain["inversions"] % 2
        stream = streams[chain["in_bit"]]
        compared = 0
        wrong = []
        for cycle in range(length - 1, cycles):
            expected = stream[cycle - length + 1] ^ flip
            seen = samples[cycle][width - 1 - index]
            compared += 1
            if seen != str(expected):
                wrong.append((cycle, expected, seen))
        results[index] = (compared, wrong)
    return results


# ==========================================================================
# Main
# ==========================================================================

def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def run(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.cells + args.models:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing input {path}")

    modules = {}
    for path in args.netlist:
        modules.update(Parser(path).modules())
    directions = model_directions(args.cells + args.models)
    design = Design(modules, directions, args.top)
    top = design.top
    if any(port.startswith("\\") for port in top.ports):
        raise CheckError(f"{top.name} has escaped port names")
    for port in (args.scan_in, args.scan_out, args.enable):
        if port not in top.direction:
            raise CheckError(f"{top.name} has no port {port}")

    flops = sorted(p for p, (m, _) in design.cells.items() if FLOP.match(m))
    scan_flops = [p for p in flops if SCAN_FLOP.match(design.master(p))]
    other_flops = [p for p in flops if not SCAN_FLOP.match(design.master(p))]
    gates = sorted(p for p, (m, _) in design.cells.items() if CLOCK_GATE.match(m))
    print(f"scan_flush: {top.name}: {len(design.cells)} cells, {len(scan_flops)} scan flops, "
          f"{len(other_flops)} other flops, {len(gates)} clock gates")

    failures = []

    # ---- chains
    chains = {}
    owner = {}
    for out_bit in sorted(top.bits(args.scan_out), key=bit_index):
        index = bit_index(out_bit)
        try:
            in_bit, path, buffers, inverters = trace_chain(design, out_bit, args.scan_in)
        except CheckError as error:
            failures.append(f"chain {index}: {error}")
            continue
        if bit_index(in_bit) != index:
            failures.append(f"chain {index}: {out_bit} is reached from {in_bit}")
            owner.update((flop, index) for flop, _ in path)
            continue
        if not path:
            failures.append(f"chain {index}: {in_bit} reaches {out_bit} through no flop")
            continue
        flips = inverters + sum(1 for _, inverting in path if inverting)
        chains[index] = {"in_bit": index, "flops": [p for p, _ in path],
                         "buffers": buffers, "inverters": inverters, "inversions": flips}
        for flop, _ in path:
            if flop in owner:
                failures.append(f"{flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index
    if not chains:
        failures.append("no scan chain found")
    if args.chains is not None and len(chains) != args.chains:
        failures.append(f"{len(chains)} chains found, {args.chains} expected")

    # ---- flops off the chains
    stray = [p for p in scan_flops if p not in owner]
    for flop in stray[:20]:
        failures.append(f"{flop} ({design.master(flop)}) is on no chain")
    if len(stray) > 20:
        failures.append(f"{len(stray) - 20} more scan flops are on no chain")
    for flop in other_flops:
        allowed = any(fnmatch.fnmatchcase(flop, pattern) for pattern in args.allow_nonscan)
        print(f"scan_flush: non-scan flop {flop} ({design.master(flop)})"
              f"{', allowed' if allowed else ''}")
        if not allowed:
            failures.append(f"non-scan flop {flop} ({design.master(flop)})")

    # ---- clocks and enables
    clock_memo = {}
    enable_memo = {}
    clocks = set()
    for index, chain in sorted(chains.items()):
        roots = set()
        behind_gates = 0
        falling = 0
        for flop in chain["flops"]:
            try:
                port, passed, inversions = clock_root(design, flop, clock_memo)
            except CheckError as error:
                failures.append(f"chain {index}: {flop}: {error}")
                continue
            roots.add(port)
            behind_gates += 1 if passed else 0
            falling += inversions % 2
            if not check_enable(design, flop, "SE", args.enable, enable_memo):
                failures.append(f"chain {index}: {flop}: SE does not follow {args.enable}")
        clocks |= roots
        chain.update(clocks=sorted(roots), gated=behind_gates, falling=falling)
    for gate in gates:
        if not check_enable(design, gate, "SE", args.enable, enable_memo):
            failures.append(f"clock gate {gate}: SE does not follow {args.enable}, "
                            "so shifting does not open it")

    for index, chain in sorted(chains.items()):
        print(f"scan_flush: chain {index}: {len(chain['flops'])} flops "
              f"({chain.get('gated', 0)} behind clock gates, {chain.get('falling', 0)} on the falling edge), "
              f"{chain['buffers']} buffers, {chain['inverters']} inverters, "
              f"{'inverting' if chain['inversions'] % 2 else 'not inverting'}, "
              f"clock {', '.join(chain.get('clocks', [])) or 'none'}")

    if failures:
        return failures

    # ---- shift
    width = len(top.bits(args.scan_in))
    if len(top.bits(args.scan_out)) != width:
        return [f"{args.scan_in} and {args.scan_out} differ in width"]
    cycles = max(len(c["flops"]) for c in chains.values()) + 16
    clock_ports = {re.sub(r"\[\d+\]$", "", c) for c in clocks}
    print(f"scan_flush: shifting {cycles} cycles on {', '.join(sorted(clock_ports))} "
          f"with {args.enable} = 1, seed {args.seed}")
    results = simulate(args, top, clock_ports, chains, width, cycles, out)
    for index, (compared, wrong) in sorted(results.items()):
        print(f"scan_flush: chain {index}: {compared} bits compared, {len(wrong)} wrong")
        for cycle, expected, seen in wrong[:5]:
            failures.append(f"chain {index}: cycle {cycle}: {args.scan_out}[{index}] "
                            f"is {seen}, expected {expected}")
        if len(wrong) > 5:
            failures.append(f"chain {index}: {len(wrong) - 5} more wrong bits")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--chains", type=int)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--hold", action="append", default=[],
                        type=lambda text: tuple(text.split("=", 1)))
    parser.add_argument("--allow-nonscan", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        failures = run(args)
    except (CheckError, subprocess.TimeoutExpired) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"scan_flush: FAIL: {failure}")
    print("SCAN FLUSH FAIL" if failures else "SCAN FLUSH PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
