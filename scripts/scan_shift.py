#!/usr/bin/env python3
import argparse
import fnmatch
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs

REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", other)


class Parser:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(path))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or 'more text'} near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def skip_until(self, value):
        while self.take() != value:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            parts = []
            while self.peek()[1] != "}":
                parts.append(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return ("concat", parts)
        kind, value = self.peek()
        if kind == "number":
            self.take()
            return ("constant", value)
        if kind != "name":
            return ("none",)
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                return ("slice", name, first, second)
            self.take("]")
            return ("bit", name, first)
        return ("net", name)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.path}: '{word}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = self.range()
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    if width is not None:
                        module.ranges[name] = width
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source))
            elif self.peek()[0] == "name" or self.peek()[1] == "#":
                if self.peek()[1] == "#":
                    self.take("#")
                    self.take("(")
                    depth = 1
                    while depth:
                        mark = self.take()
                        depth += {"(": 1, ")": -1}.get(mark, 0)
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (word, pins)
            else:
                raise NetlistError(f"{self.path}: unexpected '{word}' in module {module.name}")


def bits(expression, ranges):
    kind = expression[0]
    if kind == "net":
        name = expression[1]
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "slice":
        step = -1 if expression[2] >= expression[3] else 1
        return [f"{expression[1]}[{index}]" for index in range(expression[2], expression[3] + step, step)]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(part, ranges)]
    if kind == "constant":
        return [f"'{expression[1]}"]
    return []


def port_bits(module, port):
    return bits(("net", port), module.ranges)


class Design:
    def __init__(self, modules, cell_pins, scan_in, scan_out):
        self.modules = modules
        self.cell_pins = cell_pins
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.chains = {}
        self.nets = {}

    def pin_directions(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {bit: module.direction[port] for port in module.ports for bit in port_bits(module, port)}
        if master in self.cell_pins:
            return {pin: direction.lower() for pin, direction in self.cell_pins[master].items()}
        return None

    def connections(self, master, pins, ranges):
        if master in self.modules:
            module = self.modules[master]
            table = {}
            for pin, expression in pins.items():
                if pin not in module.direction:
                    raise NetlistError(f"{master} has no port {pin}")
                nets = bits(expression, ranges)
                names = port_bits(module, pin)
                if len(nets) != len(names):
                    raise NetlistError(f"{master}.{pin}: {len(nets)} nets on a port of {len(names)} bits")
                table.update(zip(names, nets))
            return table
        return {pin: (bits(expression, ranges) or [None])[0] for pin, expression in pins.items()}

    def drivers(self, module):
        if module.name in self.nets:
            return self.nets[module.name]
        driver = {}
        unknown = set()
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in port_bits(module, port):
                    driver[bit] = ("port", bit)
        for target, source in module.assigns:
            for left, right in zip(bits(target, module.ranges), bits(source, module.ranges)):
                driver[left] = ("assign", right)
        wiring = {}
        for name, (master, pins) in module.instances.items():
            directions = self.pin_directions(master)
            if directions is None:
                if pins:
                    unknown.add(master)
                continue
            table = self.connections(master, pins, module.ranges)
            wiring[name] = table
            for pin, net in table.items():
                if net is not None and directions.get(pin) == "output":
                    driver[net] = (name, pin)
        self.nets[module.name] = (driver, wiring, unknown)
        return self.nets[module.name]

    # walk back from a scan output to its scan input through flops and repeaters
    def chain(self, module_name, scan_in, scan_out):
        key = (module_name, scan_out)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        driver, wiring, unknown = self.drivers(module)
        net = scan_out
        flops = []
        inverted = False
        visited = set()
        while True:
            if net in visited:
                raise NetlistError(f"{module_name}: the chain to {scan_out} loops at {net}")
            visited.add(net)
            source = driver.get(net)
            if source is None:
                hint = f" (cells without a view: {', '.join(sorted(unknown))})" if unknown else ""
                raise NetlistError(f"{module_name}: {net} on the chain to {scan_out} has no driver{hint}")
            if source[0] == "port":
                if net != scan_in:
                    raise NetlistError(f"{module_name}: the chain to {scan_out} starts at {net}, not {scan_in}")
                break
            if source[0] == "assign":
                net = source[1]
                continue
            instance, pin = source
            master = module.instances[instance][0]
            table = wiring[instance]
            if master in self.modules:
                inner_in = pin.replace(self.scan_out, self.scan_in, 1)
                inner = self.chain(master, inner_in, pin)
                flops += [f"{instance}/{flop}" for flop in reversed(inner["flops"])]
                inverted ^= inner["inverted"]
                net = table.get(inner_in)
            elif "SI" in table and pin in ("Q", "QN"):
                flops.append(instance)
                inverted ^= pin == "QN"
                net = table["SI"]
            elif REPEATER.match(master) and pin == "Y":
                inverted ^= "INV" in master
                net = table.get("A")
            else:
                raise NetlistError(f"{module_name}: {master} {instance} drives the chain to {scan_out} from {pin}")
            if net is None or net.startswith("'"):
                raise NetlistError(f"{module_name}: the chain to {scan_out} is cut at {instance}")
        flops.reverse()
        result = {"flops": flops, "inverted": inverted}
        self.chains[key] = result
        return result


def bench(top, chains, cycles, clocks, held, seed, scan_in, scan_out):
    count = len(chains)
    generator = random.Random(seed)
    patterns = [generator.getrandbits(cycles) for _ in range(count)]
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inversions = ", ".join(str(int(chain["inverted"])) for chain in chains)
    pattern_text = ",\n    ".join(f"{cycles}'h{pattern:x}" for pattern in patterns)

    connections = []
    for port in top.ports:
        if port in clocks:
            value = "clock"
        elif port in held:
            value = f"1'b{held[port]}" if port not in top.ranges else held[port]
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif top.direction[port] == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)

    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inversions}}};
  localparam bit [CYCLES-1:0] PATTERN [CHAINS] = '{{
    {pattern_text}}};

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int compared [CHAINS];
  int wrong [CHAINS];
  int failed = 0;
  bit expected;

  {top.name} dut (
{ports});

  always #5 clock = ~clock;

  // drive and sample on the falling edge, half a period from the shift edge
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = PATTERN[chain][0];
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          expected = PATTERN[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
        if (cycle < CYCLES) begin
          scan_in[chain] = PATTERN[chain][cycle];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", chain, LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", compared[chain], wrong[chain]);
      if (wrong[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write a shift testbench")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, the level's own first")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files, for pin directions")
    parser.add_argument("--clock", action="append", default=[], help="port driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--chains", type=int, required=True, help="chains the level must have")
    parser.add_argument("--extra", type=int, default=100, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--bench", required=True, help="testbench to write")
    parser.add_argument("--chain-list", help="flops of every chain, scan input first")
    parser.add_argument("--unchained", action="append", default=[],
                        help="pattern of the level's own scan flops that may be on no chain")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            for name, module in Parser(path).modules().items():
                # a stub with ports alone gives way to the netlist of the partition
                if name not in modules or len(module.instances) > len(modules[name].instances):
                    modules[name] = module
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        _, cell_pins = read_lefs(arguments.lef_dir)
        design = Design(modules, cell_pins, arguments.scan_in, arguments.scan_out)
        top = modules[arguments.top]
        for port in (arguments.scan_in, arguments.scan_out):
            if top.ranges.get(port) != (arguments.chains - 1, 0):
                raise NetlistError(f"{arguments.top}.{port} is not [{arguments.chains - 1}:0], "
                                   f"for {arguments.chains} chains")
        chains = [design.chain(arguments.top, f"{arguments.scan_in}[{index}]", f"{arguments.scan_out}[{index}]")
                  for index in range(arguments.chains)]
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    owner = {}
    for index, chain in enumerate(chains):
        if not chain["flops"]:
            print(f"FAIL scan chains: chain {index} holds no flop")
            return 1
        for flop in chain["flops"]:
            if flop in owner:
                print(f"FAIL scan chains: {flop} is on chains {owner[flop]} and {index}")
                return 1
            owner[flop] = index

    # every scan flop of the level's own module is on a chain, but those named
    allowed = []
    missing = []
    for name, (master, _) in top.instances.items():
        if master in modules or "SI" not in cell_pins.get(master, {}) or name in owner:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.unchained):
            allowed.append(name)
        else:
            missing.append(name)
    if missing:
        print(f"FAIL scan chains: {len(missing)} scan flops of {arguments.top} are on no chain, "
              f"such as {sorted(missing)[0]}")
        return 1
    if allowed:
        print(f"scan flops on no chain, as allowed: {len(allowed)}")

    for index, chain in enumerate(chains):
        polarity = "inverting" if chain["inverted"] else "not inverting"
        print(f"chain {index}: {len(chain['flops'])} flops, {polarity}, {chain['flops'][0]} to {chain['flops'][-1]}")

    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = value
    cycles = max(len(chain["flops"]) for chain in chains) + arguments.extra
    with open(arguments.bench, "w") as output:
        output.write(bench(top, chains, cycles, set(arguments.clock), held, arguments.seed,
                           arguments.scan_in, arguments.scan_out))
    if arguments.chain_list:
        with open(arguments.chain_list, "w") as output:
            for index, chain in enumerate(chains):
                output.writelines(f"{index} {flop}\n" for flop in chain["flops"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
