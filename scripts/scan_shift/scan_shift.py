#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
MODEL = re.compile(r"^\s*module\s+(\w+)\s*\(.*?^\s*endmodule", re.M | re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[RL]$")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_[RL]$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_[RL]$")


class Broken(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_expression(module, tokens, position):
    # bits of one connection, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = value.lstrip("sS")[1:].replace("_", "")
        width = int(width) if width else 32
        return [f"'{value[-1]}"] * width, position + 1
    if token.isdigit():
        return ["'" + ("1" if int(token) & 1 else "0")], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def parse_netlist(path, modules):
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                if tokens[position] not in "(),":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if span:
                        module.ranges[name] = span
                    if token != "wire":
                        module.direction[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(module, tokens, position + 1)
            right, position = parse_expression(module, tokens, position + 1)
            for target, source in zip(left, right):
                module.drivers[target] = ("assign", source)
            position += 1
        else:
            master = token
            name = tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_expression(module, tokens, position)
                    pins[pin] = bits
                    position += 1
                elif tokens[position] == ",":
                    position += 1
                else:
                    raise ValueError(f"{path}: cannot read instance {name} of {master}")
            module.instances[name] = (master, pins)
            position += 2
    return modules


def read_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in MODEL.finditer(text):
            ports = {}
            for kind, names in DECLARATION.findall(match.group(0)):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name not in ("reg", "wire", "logic", "signed"):
                        ports[name] = kind
            directions[match.group(1)] = ports
    return directions


def build_drivers(module, modules, directions):
    for port in module.ports:
        if module.direction.get(port) == "input":
            for bit in module.bits(port):
                module.drivers[bit] = ("port", bit)
    for name, (master, pins) in module.instances.items():
        if master in modules:
            kinds = modules[master].direction
        else:
            kinds = directions.get(master, {})
        for pin, bits in pins.items():
            if kinds.get(pin) != "output":
                continue
            if master in modules:
                pin_bits = modules[master].bits(pin)
            else:
                pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for net, pin_bit in zip(bits, pin_bits):
                module.drivers[net] = ("cell", name, pin_bit)


def pin_net(module, instance, pin_bit):
    master, pins = module.instances[instance]
    match = re.match(r"^(.*)\[(\d+)\]$", pin_bit)
    if pin_bit in pins:
        bits = pins[pin_bit]
        return bits[0] if bits else None
    if match and match.group(1) in pins:
        bits = pins[match.group(1)]
        index = int(match.group(2))
        return bits[len(bits) - 1 - index] if index < len(bits) else None
    return None


class Tracer:
    def __init__(self, modules, top, scan_in, scan_out):
        self.modules = modules
        self.top = top
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.roots = {}
        self.chains = {}

    def clock_root(self, module, net):
        key = (module.name, net)
        if key in self.roots:
            return self.roots[key]
        root = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = module.drivers.get(net)
            if driver is None:
                root = f"undriven {net}"
                break
            if driver[0] == "port":
                root = re.sub(r"\[\d+\]$", "", driver[1])
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            master = module.instances[driver[1]][0]
            if BUFFER.match(master) or INVERTER.match(master):
                net = pin_net(module, driver[1], "A")
            elif CLOCK_GATE.match(master):
                net = pin_net(module, driver[1], "CLK")
            else:
                root = f"{master} {driver[1]}"
                break
        self.roots[key] = root
        return root

    def chain(self, module_name, out_bit):
        # from the scan output back to a scan input
        key = (module_name, out_bit)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        length = 0
        inversions = 0
        domains = set()
        flops = []
        blocks = []
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                raise Broken(f"loop at {net}")
            seen.add(net)
            if net.startswith("'"):
                raise Broken(f"tied to {net[1:]} after {length} flops")
            driver = module.drivers.get(net)
            if driver is None:
                raise Broken(f"net {net} is undriven after {length} flops")
            if driver[0] == "port":
                match = re.match(rf"^{re.escape(self.scan_in)}\[(\d+)\]$", driver[1])
                if not match:
                    raise Broken(f"reaches port {driver[1]} after {length} flops")
                start = int(match.group(1))
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            master = module.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "QN":
                length += 1
                inversions += 1
                flops.append(instance)
                domains.add(self.clock_root(module, pin_net(module, instance, "CLK")))
                net = pin_net(module, instance, "SI")
            elif BUFFER.match(master) and pin == "Y":
                net = pin_net(module, instance, "A")
            elif INVERTER.match(master) and pin == "Y":
                inversions += 1
                net = pin_net(module, instance, "A")
            elif master in self.modules:
                match = re.match(rf"^{re.escape(self.scan_out)}\[(\d+)\]$", pin)
                if not match:
                    raise Broken(f"passes {instance}/{pin} after {length} flops")
                inner = self.chain(master, pin)
                if "broken" in inner:
                    raise Broken(f"inside {instance}: {inner['broken']}")
                length += inner["length"]
                inversions += inner["inversions"]
                for domain in inner["domains"]:
                    clock = pin_net(module, instance, domain)
                    domains.add(self.clock_root(module, clock) if clock else f"{instance}/{domain} open")
                blocks.append((instance, inner["start"], int(match.group(1))))
                net = pin_net(module, instance, f"{self.scan_in}[{inner['start']}]")
            else:
                raise Broken(f"driven by {master} {instance}/{pin} after {length} flops")
            if net is None:
                raise Broken(f"open pin after {length} flops")
        result = {"start": start, "length": length, "inversions": inversions,
                  "domains": sorted(domains), "flops": flops, "blocks": blocks}
        self.chains[key] = result
        return result

    def level(self):
        module = self.modules[self.top]
        results = {}
        for bit in module.bits(self.scan_out):
            index = int(re.search(r"\[(\d+)\]$", bit).group(1))
            driver = module.drivers.get(bit)
            while driver and driver[0] == "assign" and not driver[1].startswith("'"):
                driver = module.drivers.get(driver[1])
            if driver and driver[0] == "assign":
                results[index] = {"unused": True}
                continue
            try:
                results[index] = self.chain(self.top, bit)
            except Broken as fault:
                results[index] = {"broken": str(fault)}
        return results


def scan_flops(modules, name, counts):
    if name in counts:
        return counts[name]
    scan = 0
    other = []
    for instance, (master, pins) in modules[name].instances.items():
        if master in modules:
            inner_scan, inner_other = scan_flops(modules, master, counts)
            scan += inner_scan
            other.extend(f"{instance}/{flop}" for flop in inner_other)
        elif SCAN_FLOP.match(master):
            scan += 1
        elif FLOP.match(master):
            other.append(instance)
    counts[name] = (scan, other)
    return counts[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-length", type=int, default=800)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--unscanned", default=r"_sync\.", help="names of the flops kept out of scan")
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR", ""))
    arguments = parser.parse_args()
    label = f"scan shift {arguments.top}"
    started = time.time()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        models = arguments.models
        directions = read_models(models)
        modules = {}
        for path in arguments.netlist:
            parse_netlist(path, modules)
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        for module in modules.values():
            build_drivers(module, modules, directions)
    except (OSError, ValueError, IndexError, KeyError) as fault:
        print(f"{label}: cannot read the design: {fault}")
        print(f"{label} FAIL")
        return 2

    tracer = Tracer(modules, arguments.top, arguments.scan_in, arguments.scan_out)
    results = tracer.level()
    faults = []
    chained = set()
    block_chains = set()
    for index in sorted(results):
        chain = results[index]
        if "unused" in chain:
            continue
        if "broken" in chain:
            faults.append(f"chain {index}: broken, {chain['broken']}")
            continue
        if chain["start"] != index:
            faults.append(f"chain {index}: starts at {arguments.scan_in}[{chain['start']}]")
        if chain["length"] > arguments.max_length:
            faults.append(f"chain {index}: {chain['length']} flops, over {arguments.max_length}")
        if len(chain["domains"]) != 1:
            faults.append(f"chain {index}: mixes clocks {', '.join(chain['domains'])}")
        for flop in chain["flops"]:
            if flop in chained:
                faults.append(f"chain {index}: {flop} already on another chain")
            chained.add(flop)
        for block in chain["blocks"]:
            block_chains.add(block)

    # every scan flop on a chain, at this level and in each block
    top = modules[arguments.top]
    own = [name for name, (master, pins) in top.instances.items() if SCAN_FLOP.match(master)]
    missing = [name for name in own if name not in chained]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    counts = {}
    block_levels = {}
    for name, (master, pins) in top.instances.items():
        if master not in modules:
            continue
        if master not in block_levels:
            block_levels[master] = Tracer(modules, master, arguments.scan_in, arguments.scan_out).level()
        reached = {out for (instance, start, out) in block_chains if instance == name}
        for index, chain in block_levels[master].items():
            if "unused" not in chain and index not in reached:
                faults.append(f"{name}: its chain {index} is on no chain of {arguments.top}")
    total, unscanned = scan_flops(modules, arguments.top, counts)
    strays = [name for name in unscanned if not re.search(arguments.unscanned, name)]
    if strays:
        faults.append(f"{len(strays)} flops outside scan that are no synchronizers, such as {strays[0]}")
    lengths = [chain["length"] for chain in results.values() if "length" in chain]
    flops_on_chains = sum(lengths)
    if flops_on_chains != total:
        faults.append(f"{flops_on_chains} flops on chains against {total} scan flops")

    summary = (f"{len(lengths)} chains, {flops_on_chains} flops, length {min(lengths, default=0)} to "
               f"{max(lengths, default=0)}, {len(unscanned)} flops outside scan")
    report = os.path.join(arguments.out, "chains.rpt")
    with open(report, "w") as handle:
        handle.write(f"{'chain':>5} {'start':>5} {'length':>6} {'inverting':>9}  clock\n")
        for index in sorted(results):
            chain = results[index]
            if "unused" in chain:
                handle.write(f"{index:5d}  unused\n")
            elif "broken" in chain:
                handle.write(f"{index:5d}  broken: {chain['broken']}\n")
            else:
                handle.write(f"{index:5d} {chain['start']:5d} {chain['length']:6d} {chain['inversions'] % 2:9d}  "
                             f"{' '.join(chain['domains'])}\n")
        for name in unscanned:
            handle.write(f"outside scan: {name}\n")
        for fault in faults:
            handle.write(f"fault: {fault}\n")
    print(f"{label}: {summary}; {report}")
    for fault in faults[:20]:
        print(f"{label}: {fault}")

    # the bench shifts random bits through every chain that traced whole
    width = len(top.bits(arguments.scan_out))
    length_table = []
    invert_table = []
    for index in range(width):
        chain = results.get(index, {})
        length_table.append(str(chain.get("length", 0)))
        invert_table.append(str(chain.get("inversions", 0) % 2))
    clocks = sorted({domain for chain in results.values() for domain in chain.get("domains", [])
                     if domain in top.direction})
    with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int WIDTH = {width};\n")
        handle.write(f"localparam int LONGEST = {max(lengths, default=0)};\n")
        handle.write(f"localparam int LENGTH [WIDTH] = '{{{', '.join(length_table)}}};\n")
        handle.write(f"localparam bit INVERT [WIDTH] = '{{{', '.join(invert_table)}}};\n")
    with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as handle:
        connections = [f".{clock}(clock)" for clock in clocks]
        connections += [f".{arguments.scan_enable}(1'b1)", f".{arguments.scan_in}(scan_in)",
                        f".{arguments.scan_out}(scan_out)"]
        handle.write(f"{arguments.top} dut ({', '.join(connections)});\n")
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(arguments.out)}\n")
        for path in models + arguments.netlist + [arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")

    if not arguments.simulator:
        print(f"{label}: no simulator given")
        print(f"{label} FAIL")
        return 2
    log = os.path.join(arguments.out, "simulation.log")
    with open(log, "w") as handle:
        run = subprocess.run(shlex.split(arguments.simulator), stdout=handle, stderr=subprocess.STDOUT,
                             cwd=arguments.out)
    with open(log) as handle:
        lines = handle.read().splitlines()
    verdict = [line for line in lines if line.startswith("scan shift simulation")]
    for line in [line for line in lines if line.startswith("chain ")][:10] + verdict:
        print(f"{label}: {line}")
    passed = run.returncode == 0 and any(line.endswith("PASS") for line in verdict)
    if not verdict:
        print(f"{label}: the simulation gave no result (exit {run.returncode}); {log}")
        for line in lines[-10:]:
            print(f"  {line}")

    seconds = time.time() - started
    if faults or not passed:
        print(f"{label} FAIL: {summary}, {len(faults)} faults ({seconds:.0f} s)")
        return 1
    print(f"{label} PASS: {summary}, every chain shifted ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
