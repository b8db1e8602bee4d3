#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBRARY = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
CELL_MODELS = f"{PDK}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = [f"{PROJECT}/model/sky130_sram_1kbyte_1rw1r_32x256_8.v",
               f"{PROJECT}/model/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z"}
SHIFT_PERIOD_NS = 50
EXTRA_BITS = 16


class CheckError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Pin directions, output functions, flops and clock gates of every cell in the given views."""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open(path) as stream:
            for line in stream:
                opens = line.count("{")
                if opens:
                    header = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
                    kind = header.group(1) if header else "other"
                    name = header.group(2).split(",")[0].strip().strip('"') if header else ""
                    parent = stack[-1][0] if stack else None
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "functions": {}, "flop": False, "gate": False})
                    elif kind == "ff" and parent == "cell":
                        cell["flop"] = True
                    elif kind in ("pin", "bus") and parent not in ("cell", "bus"):
                        kind = "other"
                    stack.append((kind, name))
                    stack += [("other", "")] * (opens - 1)
                elif cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                    pin = stack[-1][1]
                    direction = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                    if direction:
                        cell["pins"][pin] = direction.group(1)
                    function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if function:
                        cell["functions"][pin] = function.group(1).replace(" ", "")
                elif cell is not None and "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                for _ in range(line.count("}")):
                    if stack and stack.pop()[0] == "cell":
                        cell = None
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    """Name without Verilog escapes and Tcl backslashes, as the flow's chain listing gives it."""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width or None)
        self.order = []
        self.widths = {}       # wire or port -> (msb, lsb)
        self.instances = []    # (type, name, {pin: [bits]})
        self.assigns = []      # (left bits, right bits)


def parse_netlist(path):
    with open(path) as stream:
        words = tokens_of(stream.read())
    modules = {}
    position = 0

    def expect(word):
        nonlocal position
        if words[position] != word:
            raise CheckError(f"{path}: expected '{word}' near token {position}, found '{words[position]}'")
        position += 1

    def range_at():
        nonlocal position
        if words[position] != "[":
            return None
        msb = int(words[position + 1])
        expect_colon = words[position + 2]
        if expect_colon != ":":
            raise CheckError(f"{path}: unsupported range near '{words[position - 1]}'")
        lsb = int(words[position + 3])
        position += 5
        return (msb, lsb)

    def bits_of(module, name, selected):
        if selected is not None:
            msb, lsb = selected
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if name in module.widths and module.widths[name] is not None:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(module):
        nonlocal position
        word = words[position]
        if word == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if words[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if re.match(r"\d+'", word):
            position += 1
            size, value = word.split("'")
            value = value.lstrip("sS")
            try:
                number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            except ValueError:
                return ["1'bx"] * int(size)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
        position += 1
        name = plain(word)
        if words[position] == "[":
            if words[position + 2] == "]":
                index = words[position + 1]
                position += 3
                return [f"{name}[{index}]"]
            selected = range_at()
            return bits_of(module, name, selected)
        return bits_of(module, name, None)

    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(plain(words[position]))
        modules[module.name] = module
        position += 1
        if words[position] == "(":
            while words[position] != ")":
                position += 1
            position += 1
        expect(";")
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position += 1
                while words[position] in ("wire", "reg", "signed"):
                    position += 1
                selected = range_at()
                while True:
                    name = plain(words[position])
                    position += 1
                    module.widths[name] = selected
                    if word in ("input", "output", "inout"):
                        module.ports[name] = (word, selected)
                        module.order.append(name)
                    if words[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                kind = plain(word)
                position += 1
                if words[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        depth += {"(": 1, ")": -1}.get(words[position], 0)
                        if depth == 0:
                            break
                    position += 1
                name = plain(words[position])
                position += 1
                expect("(")
                pins = {}
                while words[position] != ")":
                    expect(".")
                    pin = words[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if words[position] == ")" else expression(module)
                    expect(")")
                    if words[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((kind, name, pins))
        position += 1
    return modules


# CONNECTIVITY
class Design:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.alias = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.driver = {}    # net -> (instance, pin) or ("port", name)
        self.loads = {}     # net -> [(instance, pin)] and ("port", name)
        self.cells = {}     # instance -> (type, {pin: net})
        unknown = set()
        for kind, name, pins in module.instances:
            view = library.get(kind)
            if view is None and pins:
                unknown.add(kind)
            single = {}
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = self.find(bit)
                    single[bit_pin] = net
                    if self.is_output(kind, pin):
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
            self.cells[name] = (kind, single)
        for port, (direction, selected) in module.ports.items():
            for bit in port_bits(port, selected):
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        self.unknown = sorted(unknown)

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.alias[b] = a

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def is_output(self, kind, pin):
        view = self.library.get(kind)
        if view is not None:
            direction = view["pins"].get(pin)
            if direction is not None:
                return direction == "output"
        return pin in OUTPUT_PINS or pin.startswith("dout")

    def kind(self, instance):
        return self.cells[instance][0]

    def pin_net(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def is_flop(self, instance):
        view = self.library.get(self.kind(instance))
        return bool(view and view["flop"] and "CLK" in view["pins"])

    def is_scan_flop(self, instance):
        return self.is_flop(instance) and "SCD" in self.cells[instance][1]

    def passing(self, instance):
        """Input pin and inversion of a buffer or inverter, else None."""
        view = self.library.get(self.kind(instance))
        if view is None or view["flop"] or view["gate"]:
            return None
        outputs = [pin for pin, direction in view["pins"].items() if direction == "output"]
        inputs = [pin for pin, direction in view["pins"].items() if direction == "input"]
        if len(outputs) != 1 or len(inputs) != 1:
            return None
        function = view["functions"].get(outputs[0], "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return (inputs[0], 0)
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return (inputs[0], 1)
        return None

    def clock_root(self, instance):
        """Port that clocks a flop, through the tree's buffers, inverters and clock gates."""
        net = self.pin_net(instance, "CLK")
        for _ in range(200):
            if net is None:
                return None
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = driver[0]
            view = self.library.get(self.kind(cell))
            if view and view["gate"]:
                net = self.pin_net(cell, "CLK")
                continue
            passing = self.passing(cell)
            if passing is None:
                return None
            net = self.pin_net(cell, passing[0])
        return None

    def source_of(self, net):
        """Driver of a net behind buffers and inverters."""
        for _ in range(200):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver
            passing = self.passing(driver[0])
            if passing is None:
                return driver
            net = self.pin_net(driver[0], passing[0])
        return None

    def successors(self, net, scan_out):
        """Scan inputs and output ports reached from a net through buffers and inverters, with parity."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    if pin.startswith(f"{scan_out}["):
                        found.append(("port", pin, parity))
                elif pin == "SCD" and self.is_scan_flop(instance):
                    found.append((instance, pin, parity))
                else:
                    passing = self.passing(instance)
                    if passing is not None and passing[0] == pin:
                        output = [p for p, d in self.library[self.kind(instance)]["pins"].items() if d == "output"][0]
                        pending.append((self.pin_net(instance, output), parity ^ passing[1]))
        return found


def port_bits(name, selected):
    if selected is None:
        return [name]
    msb, lsb = selected
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# SYNCHRONIZERS
def synchronizer_groups(hierarchy_path, top):
    """Instance paths of ces_sync and ces_reset_sync in a hierarchical netlist."""
    modules = parse_netlist(hierarchy_path)
    paths = []
    stack = [(top, "")]
    while stack:
        kind, path = stack.pop()
        if re.search(r"(^|\\|\$)ces_(reset_)?sync($|\\|\$)", kind):
            paths.append(path)
            continue
        module = modules.get(kind)
        if module is None:
            continue
        for child, name, _ in module.instances:
            stack.append((child, f"{path}/{name}" if path else name))
    return paths


def functional_loads(design, net):
    """Pins fed by a net through buffers and inverters, leaving out scan data."""
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in design.loads.get(current, []):
            if instance != "port" and pin == "SCD":
                continue
            passing = design.passing(instance) if instance != "port" else None
            if passing is not None and passing[0] == pin:
                view = design.library[design.kind(instance)]
                output = [name for name, direction in view["pins"].items() if direction == "output"][0]
                pending.append(design.pin_net(instance, output))
            else:
                loads.append((instance, pin))
    return loads


def first_stages(design, clock_of, hierarchy_paths, async_ports, scan_out):
    """Synchronizer first stages, by hierarchy and by structure.

    By structure, a first stage takes its D from another clock or an asynchronous port and feeds only the D of one
    flop on its own clock. Held data that crosses under a handshake feeds logic, and is not counted.
    """
    stages = {}
    for flop, clock in clock_of.items():
        source = design.source_of(design.pin_net(flop, "D"))
        if source is None:
            continue
        loads = [load for load in functional_loads(design, design.pin_net(flop, "Q"))
                 if not (load[0] == "port" and load[1].startswith(f"{scan_out}["))]
        if len(loads) != 1 or loads[0][1] != "D" or clock_of.get(loads[0][0]) != clock:
            continue
        if source[0] == "port" and source[1] in async_ports:
            stages[flop] = f"takes the asynchronous port {source[1]}"
        elif source[0] != "port" and source[0] in clock_of and clock_of[source[0]] != clock:
            stages[flop] = f"takes {source[0]} from {clock_of[source[0]]}"
    for path in hierarchy_paths:
        members = [flop for flop in clock_of if re.match(re.escape(path) + r"[/.]", flop)]
        for flop in members:
            source = design.source_of(design.pin_net(flop, "D"))
            if source is None or source[0] not in members:
                stages.setdefault(flop, f"first stage of synchronizer {path}")
    return stages


# CHAINS
def trace_chains(design, scan_in, scan_out, count):
    chains = []
    problems = []
    for index in range(count):
        port = f"{scan_in}[{index}]"
        net = design.find(port)
        flops = []
        parity = 0
        end = None
        visited = set()
        while True:
            found = design.successors(net, scan_out)
            if not found:
                problems.append(f"chain {index} is broken after {flops[-1] if flops else port}: "
                                f"nothing takes its output as scan data")
                break
            if len(found) > 1:
                names = ", ".join(f"{item[0]}/{item[1]}" if item[0] != "port" else item[1] for item in found[:4])
                problems.append(f"chain {index} forks after {flops[-1] if flops else port} into {names}")
                break
            instance, pin, step = found[0]
            parity ^= step
            if instance == "port":
                end = pin
                break
            if instance in visited:
                problems.append(f"chain {index} loops back to {instance}")
                break
            visited.add(instance)
            flops.append(instance)
            net = design.pin_net(instance, "Q")
            if net is None:
                problems.append(f"chain {index} is broken at {instance}: its Q is open")
                break
        if end is not None and end != f"{scan_out}[{index}]":
            problems.append(f"chain {index} starts at {port} but ends at {end}")
        chains.append({"index": index, "flops": flops, "parity": parity, "end": end})
    return chains, problems


def read_listing(path):
    listed = {}
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            index, clock, flop = line.split(None, 2)
            listed.setdefault(int(index), {"clock": clock, "flops": []})["flops"].append(flop.strip().replace("\\", ""))
    return listed


# SIMULATION
def pattern(index, length):
    generator = random.Random(0x5CA7 + index)
    head = [0, 0, 1, 1, 0, 1, 0, 1]
    return (head + [generator.randint(0, 1) for _ in range(length)])[:length]


def write_bench(path, module, scan_in, scan_out, scan_enable, phases, chains, hold_high):
    lines = ["// Generated by scripts/scan_flush.py", "`timescale 1ns / 1ps", "", "module scan_flush_tb;"]
    connections = []
    inputs = []
    for name in module.order:
        direction, selected = module.ports[name]
        width = "" if selected is None else f"[{selected[0]}:{selected[1]}] "
        if direction == "input":
            lines.append(f"  reg  {width}{name};")
            inputs.append(name)
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {module.name} dut (", ",\n".join(connections), "  );", ""]
    lines.append("  initial begin")
    for name in inputs:
        value = "'1" if name in hold_high or name == scan_enable else "'0"
        lines.append(f"    {name} = {value};")
    quarter = SHIFT_PERIOD_NS / 4
    for clock, members, cycles in phases:
        lines.append(f"    // {clock}: chains {' '.join(str(index) for index in members)}")
        for cycle in range(cycles):
            drives = [f"{scan_in}[{index}] = 1'b{chains[index]['pattern'][cycle]};" for index in members
                      if cycle < len(chains[index]["pattern"])]
            lines.append(f"    #{quarter} $display(\"S {clock} {cycle} %b\", {scan_out}); " + " ".join(drives))
            lines.append(f"    #{quarter} {clock} = 1'b1; #{2 * quarter} {clock} = 1'b0;")
    lines += ["    $display(\"FLUSH DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def simulate(netlist, bench, work, limit):
    binary = f"{work}/flush.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_flush_tb", "-o", binary,
               netlist, *SRAM_MODELS, f"{CELL_MODELS}/primitives.v", f"{CELL_MODELS}/sky130_fd_sc_hd.v", bench]
    with open(f"{work}/compile.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"Icarus cannot compile the flush bench ({work}/compile.log)")
    try:
        with open(f"{work}/flush.log", "w") as log:
            subprocess.run(["vvp", "-n", binary], stdout=log, stderr=subprocess.STDOUT, timeout=limit, check=True)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the flush simulation ran past {limit} s")
    except subprocess.CalledProcessError:
        raise CheckError(f"the flush simulation stopped with an error ({work}/flush.log)")
    samples = {}
    done = False
    with open(f"{work}/flush.log") as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["S"]:
                samples.setdefault(fields[1], []).append(fields[3])
            elif line.startswith("FLUSH DONE"):
                done = True
    if not done:
        raise CheckError(f"the flush simulation did not finish ({work}/flush.log)")
    return samples


def measure(sent, seen, parity):
    """Shift length at which the output repeats the input, with the bits that differ there."""
    for length in range(0, len(seen) - EXTRA_BITS + 1):
        wrong = [cycle for cycle in range(length, len(seen))
                 if cycle - length >= len(sent) or seen[cycle] not in "01"
                 or int(seen[cycle]) != sent[cycle - length] ^ parity]
        if not wrong:
            return length
    return None


# PLANTED FAULT
def break_link(netlist, chains, work):
    """Copy of the netlist with the scan input of the middle flop of the first long chain left open."""
    chain = max(chains, key=lambda item: len(item["flops"]))
    victim = chain["flops"][len(chain["flops"]) // 2]
    with open(netlist) as stream:
        text = stream.read()
    escaped = ("\\" + victim) if re.search(r"[^\w$]", victim) else victim
    found = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
    if found is None:
        raise CheckError(f"cannot find {victim} in {netlist} to plant the fault")
    start = found.start()
    end = text.find(";", start)
    instance = text[start:end]
    broken, count = re.subn(r"\.SCD\(\s*[^()]*?\s*\)", ".SCD(1'b0)", instance, count=1)
    if count != 1:
        raise CheckError(f"cannot find the SCD pin of {victim} to plant the fault")
    copy = f"{work}/broken_link.v"
    with open(copy, "w") as stream:
        stream.write(text[:start] + broken + text[end:])
    return copy, victim, chain["index"]


# MAIN
def run(args, netlist, work):
    problems = []
    started = time.time()
    library = read_liberty([CELL_LIBRARY] + args.liberty)
    modules = parse_netlist(netlist)
    top = modules.get(args.top)
    if top is None:
        raise CheckError(f"{netlist} has no module {args.top}")
    nested = [kind for kind, _, _ in top.instances if kind in modules]
    if nested:
        raise CheckError(f"{netlist} is hierarchical ({nested[0]} inside {args.top}); give a flat netlist")
    design = Design(top, library)
    for kind in design.unknown:
        print(f"scan_flush: note: {kind} has no Liberty view; its pins are taken as outputs by name")

    # Clocks of all flops
    flops = [name for name in design.cells if design.is_flop(name)]
    clock_of = {}
    for flop in flops:
        clock_of[flop] = design.clock_root(flop)
        if clock_of[flop] is None:
            problems.append(f"{flop} has no clock traced to a port")
    plain_flops = [flop for flop in flops if not design.is_scan_flop(flop)]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, for example {plain_flops[0]}")

    # Chains by structure
    chains, traced = trace_chains(design, args.scan_in, args.scan_out, args.chains)
    problems += traced
    on_chains = set()
    for chain in chains:
        on_chains.update(chain["flops"])
        clocks = sorted({str(clock_of.get(flop)) for flop in chain["flops"]})
        chain["clock"] = clocks[0] if len(clocks) == 1 else None
        chain["shift_clock"] = clock_of.get(chain["flops"][0]) if chain["flops"] else None
        if len(clocks) > 1:
            counts = {clock: sum(1 for flop in chain["flops"] if str(clock_of.get(flop)) == clock) for clock in clocks}
            problems.append(f"chain {chain['index']} mixes clocks: " +
                            ", ".join(f"{count} flops on {clock}" for clock, count in counts.items()))
        if not chain["flops"]:
            problems.append(f"chain {chain['index']} holds no flop")
    enable = design.find(args.scan_en)
    for flop in flops:
        if design.is_scan_flop(flop):
            source = design.source_of(design.pin_net(flop, "SCE"))
            if source != ("port", args.scan_en) and design.pin_net(flop, "SCE") != enable:
                problems.append(f"the scan enable of {flop} does not come from {args.scan_en}")
    loose = [flop for flop in flops if design.is_scan_flop(flop) and flop not in on_chains]
    if loose:
        problems.append(f"{len(loose)} scan flops are on no chain, for example {loose[0]}")
    for clock, wanted in args.clock_chains.items():
        have = sum(1 for chain in chains if chain.get("clock") == clock)
        if have != wanted:
            problems.append(f"{have} chains run on {clock}, {wanted} expected")

    # Chain ends
    hierarchy = synchronizer_groups(args.hierarchy, args.top) if args.hierarchy else []
    stages = first_stages(design, clock_of, hierarchy, set(args.async_ports), args.scan_out)
    for chain in chains:
        if chain["end"] and chain["flops"] and chain["flops"][-1] in stages:
            problems.append(f"chain {chain['index']} ends on {chain['flops'][-1]}, a synchronizer's first stage "
                            f"({stages[chain['flops'][-1]]})")

    # Flow's listing
    if args.listing:
        listed = read_listing(args.listing)
        if sorted(listed) != list(range(args.chains)):
            problems.append(f"{args.listing} lists chains {sorted(listed)}")
        for chain in chains:
            entry = listed.get(chain["index"])
            if entry is None:
                continue
            if len(entry["flops"]) != len(chain["flops"]):
                problems.append(f"chain {chain['index']} has {len(chain['flops'])} flops, "
                                f"the flow lists {len(entry['flops'])}")
            elif entry["flops"] != chain["flops"]:
                where = next(i for i, (a, b) in enumerate(zip(entry["flops"], chain["flops"])) if a != b)
                problems.append(f"chain {chain['index']} differs from the flow's listing at position {where} "
                                f"({chain['flops'][where]}, listed {entry['flops'][where]})")
            if chain.get("clock") and entry["clock"] != chain["clock"]:
                problems.append(f"chain {chain['index']} runs on {chain['clock']}, the flow lists {entry['clock']}")

    print(f"scan_flush: {len(flops)} flops, {len(on_chains)} on {len(chains)} chains, "
          f"{len(stages)} synchronizer first stages found ({time.time() - started:.1f} s)")
    for chain in chains:
        print(f"scan_flush: chain {chain['index']} on {chain.get('clock')}: {len(chain['flops'])} flops"
              + (", inverted" if chain["parity"] else ""))

    # Flush
    phases = []
    for clock in args.clock_chains:
        members = [chain["index"] for chain in chains if chain["shift_clock"] == clock]
        if members:
            longest = max(len(chains[index]["flops"]) for index in members)
            phases.append((clock, members, longest + EXTRA_BITS + 1))
    for chain in chains:
        chain["pattern"] = pattern(chain["index"], len(chain["flops"]) + EXTRA_BITS)
    if phases:
        bench = f"{work}/scan_flush_tb.v"
        write_bench(bench, top, args.scan_in, args.scan_out, args.scan_en, phases, chains, set(args.hold_high))
        started = time.time()
        samples = simulate(netlist, bench, work, args.limit)
        print(f"scan_flush: shifted {sum(phase[2] for phase in phases)} cycles in {time.time() - started:.1f} s")
        for clock, members, cycles in phases:
            rows = samples.get(clock, [])
            if len(rows) != cycles:
                problems.append(f"the flush printed {len(rows)} samples on {clock}, {cycles} expected")
                continue
            for index in members:
                chain = chains[index]
                bit = len(rows[0]) - 1 - index
                seen = [row[bit] for row in rows][:len(chain["pattern"]) + 1]
                sent = chain["pattern"]
                length = measure(sent, seen, chain["parity"])
                if length is None:
                    problems.append(f"chain {index} does not shift: {args.scan_out}[{index}] never repeats "
                                    f"the pattern on {args.scan_in}[{index}]")
                elif length != len(chain["flops"]):
                    problems.append(f"chain {index} shifts through {length} flops, {len(chain['flops'])} traced")
                else:
                    print(f"scan_flush: chain {index} shifts {len(sent)} bits through {length} flops")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Trace and flush every scan chain of a gate-level netlist.")
    parser.add_argument("netlist", help="flat gate-level netlist (.v) or a database (.odb)")
    parser.add_argument("--listing", help="the flow's chain listing (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--hierarchy", help="hierarchical netlist that names the synchronizers "
                                            "(default: 1_2_yosys.v beside the netlist)")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty views of macros")
    parser.add_argument("--top", default="ces_top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=COUNT",
                        help="chains expected on a clock (default: clk_core=7 and pclk=1)")
    parser.add_argument("--async-ports", nargs="*", default=["rst_n", "presetn"])
    parser.add_argument("--hold-high", nargs="*", default=["rst_n", "presetn"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--work", default=f"{PROJECT}/build/scan_check/flush")
    parser.add_argument("--limit", type=int, default=600, help="seconds allowed for the simulation")
    parser.add_argument("--plant-break", action="store_true",
                        help="leave one scan link open in a copy and require the check to fail on it")
    args = parser.parse_args()
    args.clock_chains = {}
    for item in args.clock or ["clk_core=7", "pclk=1"]:
        port, count = item.split("=")
        args.clock_chains[port] = int(count)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"scan_flush: FAIL, {tool} is not installed")
            return 1
    os.makedirs(args.work, exist_ok=True)
    folder = os.path.dirname(os.path.abspath(args.netlist))
    if args.listing is None and os.path.exists(f"{folder}/scan_chains.txt"):
        args.listing = f"{folder}/scan_chains.txt"
    if args.hierarchy is None and os.path.exists(f"{folder}/1_2_yosys.v"):
        args.hierarchy = f"{folder}/1_2_yosys.v"
    if not args.liberty:
        args.liberty = [f"{PDK}/sky130A/libs.ref/sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib"
                        for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]
    print(f"scan_flush: netlist {args.netlist}")
    print(f"scan_flush: chain listing {args.listing or 'none'}, synchronizer hierarchy {args.hierarchy or 'none'}")

    try:
        netlist = args.netlist
        if netlist.endswith(".odb"):
            netlist = f"{args.work}/netlist.v"
            script = f"read_db {args.netlist}\nwrite_verilog {netlist}\n"
            result = subprocess.run(["openroad", "-no_init", "-exit"], input=script, text=True,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
            if result.returncode != 0 or not os.path.exists(netlist):
                raise CheckError(f"openroad could not write {netlist}:\n{result.stdout[-400:]}")
        if args.plant_break:
            library = read_liberty([CELL_LIBRARY] + args.liberty)
            modules = parse_netlist(netlist)
            chains, _ = trace_chains(Design(modules[args.top], library), args.scan_in, args.scan_out, args.chains)
            netlist, victim, index = break_link(netlist, chains, args.work)
            print(f"scan_flush: planted fault: SCD of {victim} (chain {index}) tied low in {netlist}")
            args.listing = None
        problems = run(args, netlist, args.work)
    except (CheckError, OSError) as error:
        problems = [str(error)]

    for problem in problems:
        print(f"scan_flush: FAIL {problem}")
    if args.plant_break:
        if any("broken" in problem or "does not shift" in problem for problem in problems):
            print("scan_flush: planted fault caught")
            return 0
        print("scan_flush: FAIL, the planted fault was not caught")
        return 1
    if problems:
        print(f"scan_flush: FAIL, {len(problems)} problems")
        return 1
    print("scan_flush: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
