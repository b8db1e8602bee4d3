#!/usr/bin/env python3
"""Netlist changes of a functional ECO, from two synthesized netlists.

  eco_diff.py LIBERTY OLD.json NEW.json PREFIX PLAN.tcl

OLD.json and NEW.json are Yosys JSON of the frozen and the patched synthesis (same settings, hierarchy kept), and
LIBERTY gives the gate functions. Registers, macros and the top's ports bound the logic. A register or macro input,
or an output port, has changed when its logic differs. Each net gets a structural signature (gate types up from the
bounds) and a value under random bound values (the same for both netlists), because ABC maps a changed module anew.
The fan-in cone of every changed input is copied from the patched netlist until it reaches a net with an equal in
the frozen one: by signature first, or by value where the value is neither constant nor rare. A net matched by value
alone is checked later by the sign-off equivalence run, which proves the whole result.

PLAN.tcl holds the edits for the layout: new gates (PREFIX followed by the synthesized name, in their module's
hierarchy), their nets, and the register pins to move. Each existing net is named by its driver's instance and pin,
with the drivers behind buffers as alternatives, since the flow may have removed them.
"""
import hashlib
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?dfxtp|s?dfxbp|s?dfrtp|s?edfxtp|dlclkp|sdlclkp|dlxtp|dlxbn)_\d+$")
MACRO = re.compile(r"sky130_sram_")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
WIDTH = 8192
MASK = (1 << WIDTH) - 1
RARE = 64


# LIBERTY FUNCTIONS
def liberty_functions(path):
    """Python expressions of every cell's outputs, over its input pin names."""
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = cell.group(1)
        end = text.find("\n    cell (", cell.end())
        body = text[cell.end(): end if end > 0 else len(text)]
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end(): pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk)
            if direction and direction.group(1) == "output" and function:
                outputs[pin.group(1)] = python_expression(function.group(1))
        functions[name] = outputs
    return functions


def python_expression(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!&|^()*+']|[01]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        if previous is not None and operand_start and (re.match(r"[\w)]", previous) or previous == "'"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "'":
            out.insert(len(out) - 1, "~")
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif re.match(r"[A-Za-z_]", token):
            out.append(f"v['{token}']")
        else:
            out.append(token)
        previous = token
    return "(" + " ".join(out) + ") & MASK"


# NETLIST
class Design:
    def __init__(self, path, functions):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        self.modules = {name: module for name, module in modules.items()
                        if not int(module.get("attributes", {}).get("blackbox", 0) or 0)}
        self.functions = functions
        self.parent = {}
        for name, module in self.modules.items():
            for cell_name, cell in module["cells"].items():
                if cell["type"] in self.modules:
                    self.parent[cell["type"]] = (name, cell_name)
        tops = [name for name in self.modules if name not in self.parent]
        if len(tops) != 1:
            sys.exit(f"eco_diff: {path} has {len(tops)} top modules")
        self.top = tops[0]
        self.paths = {self.top: ""}
        for name in self.modules:
            self.path(name)
        self.drivers = {}
        for name, module in self.modules.items():
            for port, data in module["ports"].items():
                if data["direction"] == "input":
                    for index, bit in enumerate(data["bits"]):
                        self.drivers[(name, bit)] = ("port", port, index)
            for cell_name, cell in module["cells"].items():
                for pin, bits in cell["connections"].items():
                    if self.direction(cell, pin) == "output":
                        for index, bit in enumerate(bits):
                            if isinstance(bit, int):
                                self.drivers[(name, bit)] = ("cell", cell_name, pin, index)
        self.values = {}
        self.signatures = {}

    def path(self, name):
        if name not in self.paths:
            parent, instance = self.parent[name]
            above = self.path(parent)
            self.paths[name] = (above + "/" if above else "") + instance
        return self.paths[name]

    def prefix(self, name):
        return self.paths[name] + "/" if self.paths[name] else ""

    def leaf(self, cell):
        return cell["type"] not in self.modules

    def direction(self, cell, pin):
        if self.leaf(cell):
            return cell["port_directions"][pin]
        return self.modules[cell["type"]]["ports"][pin]["direction"]

    def is_bound(self, cell):
        return self.leaf(cell) and (SEQUENTIAL.match(cell["type"]) or MACRO.match(cell["type"]))

    def follow(self, node):
        """The node that drives the same signal through module ports, and what drives it."""
        while True:
            module, bit = node
            if isinstance(bit, str):
                return node, ("const", bit)
            source = self.drivers.get(node)
            if source is None:
                return node, ("undriven",)
            if source[0] == "port":
                if module == self.top:
                    return node, ("bound", f"port:{source[1]}[{source[2]}]")
                parent, instance = self.parent[module]
                node = (parent, self.modules[parent]["cells"][instance]["connections"][source[1]][source[2]])
                continue
            _, cell_name, pin, index = source
            cell = self.modules[module]["cells"][cell_name]
            if not self.leaf(cell):
                node = (cell["type"], self.modules[cell["type"]]["ports"][pin]["bits"][index])
                continue
            if self.is_bound(cell):
                return node, ("bound", f"cell:{self.prefix(module)}{cell_name}:{pin}[{index}]")
            return node, ("gate", cell_name, pin)

    def inputs(self, module, cell):
        return [(pin, bits[0]) for pin, bits in sorted(cell["connections"].items())
                if self.direction(cell, pin) == "input"]

    def evaluate(self, start):
        """Value and structural signature of a node, computed without recursion."""
        stack = [start]
        while stack:
            node = stack[-1]
            if node in self.values:
                stack.pop()
                continue
            driving, source = self.follow(node)
            if driving != node and driving not in self.values:
                stack.append(driving)
                continue
            if driving != node:
                self.values[node] = self.values[driving]
                self.signatures[node] = self.signatures[driving]
                stack.pop()
                continue
            kind = source[0]
            if kind == "const":
                self.values[node] = MASK if node[1] == "1" else 0
                self.signatures[node] = "const:" + node[1]
            elif kind == "undriven":
                self.values[node] = 0
                self.signatures[node] = "undriven"
            elif kind == "bound":
                generator = random.Random(source[1])
                self.values[node] = generator.getrandbits(WIDTH)
                self.signatures[node] = source[1]
            else:
                module = node[0]
                cell = self.modules[module]["cells"][source[1]]
                pins = [(pin, (module, bit)) for pin, bit in self.inputs(module, cell)]
                pending = [child for _, child in pins if child not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                function = self.functions.get(cell["type"], {}).get(source[2])
                if function is None:
                    sys.exit(f"eco_diff: no function for {cell['type']} pin {source[2]}")
                values = {pin: self.values[child] for pin, child in pins}
                self.values[node] = eval(function, {"MASK": MASK}, {"v": values})
                text = cell["type"] + ":" + source[2] + ":" + ",".join(
                    pin + "=" + self.signatures[child] for pin, child in pins)
                self.signatures[node] = hashlib.sha256(text.encode()).hexdigest()
            stack.pop()
        return self.values[start], self.signatures[start]

    def sinks(self):
        found = {}
        for name, module in self.modules.items():
            for cell_name, cell in module["cells"].items():
                if not self.is_bound(cell):
                    continue
                for pin, bits in cell["connections"].items():
                    if self.direction(cell, pin) == "input":
                        for index, bit in enumerate(bits):
                            found[("cell", self.prefix(name) + cell_name, pin, index)] = (name, bit)
        for port, data in self.modules[self.top]["ports"].items():
            if data["direction"] == "output":
                for index, bit in enumerate(data["bits"]):
                    found[("port", port, index)] = (self.top, bit)
        return found

    def layout_drivers(self, node, depth=0):
        """Candidate (instance, pin) drivers of a frozen net in the layout, nearest first."""
        driving, source = self.follow(node)
        if source[0] == "const":
            sys.exit(f"eco_diff: constant {node[1]} at a boundary is not handled")
        if source[0] == "undriven":
            sys.exit(f"eco_diff: undriven net at {node}")
        if source[0] == "bound" and source[1].startswith("port:"):
            module = driving[0]
            _, port, index = self.drivers[driving]
            width = len(self.modules[module]["ports"][port]["bits"])
            return [["port", port + (f"[{index}]" if width > 1 else ""), ""]]
        module = driving[0]
        _, cell_name, pin, index = self.drivers[driving]
        found = [["cell", self.prefix(module) + cell_name, pin]]
        cell = self.modules[module]["cells"][cell_name]
        if BUFFER.match(cell["type"]) and depth < 8:
            found += self.layout_drivers((module, cell["connections"]["A"][0]), depth + 1)
        return found


def braces(text):
    return "{" + text + "}"


def main():
    liberty, old_path, new_path, prefix, plan_path = sys.argv[1:6]
    functions = liberty_functions(liberty)
    old = Design(old_path, functions)
    new = Design(new_path, functions)
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    if set(old_sinks) != set(new_sinks):
        added = sorted(set(new_sinks) - set(old_sinks), key=str)[:5]
        removed = sorted(set(old_sinks) - set(new_sinks), key=str)[:5]
        sys.exit(f"eco_diff: registers or ports added {added} or removed {removed}; a new register needs scan "
                 f"stitching, which this script does not do")

    # CHANGED SINKS
    structural = 0
    changed = []
    for key in sorted(new_sinks, key=str):
        old_value, old_signature = old.evaluate(old_sinks[key])
        new_value, new_signature = new.evaluate(new_sinks[key])
        if old_signature == new_signature:
            continue
        if old_value == new_value:
            structural += 1
            continue
        changed.append(key)
    if not changed:
        sys.exit("eco_diff: the two netlists drive every register, macro and port alike")
    for key in changed:
        if key[0] != "cell":
            sys.exit(f"eco_diff: output port {key[1]} changed; a port's net is not handled")

    # FROZEN NETS BY SIGNATURE AND BY VALUE
    by_signature = {}
    by_value = {}
    for node in list(old.drivers):
        value, signature = old.evaluate(node)
        by_signature.setdefault(signature, node)
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) >= RARE:
            by_value.setdefault(value, node)

    # CONE COPY
    copied = {}
    resolved = {}
    matched_by_value = 0

    def resolve(node):
        driving, source = new.follow(node)
        if driving in resolved:
            return resolved[driving]
        value, signature = new.evaluate(driving)
        ones = bin(value).count("1")
        if signature in by_signature:
            reference = ("old", old.layout_drivers(by_signature[signature]))
        elif source[0] == "bound":
            sys.exit(f"eco_diff: bound {source[1]} has no equal in the frozen netlist")
        elif min(ones, WIDTH - ones) >= RARE and value in by_value:
            reference = ("old", old.layout_drivers(by_value[value]))
            nonlocal matched_by_value
            matched_by_value += 1
        elif source[0] == "gate":
            module = driving[0]
            reference = ("new", f"{new.prefix(module)}{prefix}net{driving[1]}")
            resolved[driving] = reference
            cell = new.modules[module]["cells"][source[1]]
            copied[(module, source[1])] = cell
            for _, bit in new.inputs(module, cell):
                resolve((module, bit))
            return reference
        else:
            sys.exit(f"eco_diff: net {driving} has no equal in the frozen netlist ({source[0]})")
        resolved[driving] = reference
        return reference

    for key in changed:
        resolve(new_sinks[key])

    def tcl_reference(node):
        kind, value = resolve(node)
        if kind == "new":
            return "new " + braces(value)
        return "old {" + " ".join("{" + " ".join(braces(part) for part in item) + "}" for item in value) + "}"

    # DEAD GATES EXPECTED
    # Gates of the frozen netlist whose every load is a moved register pin or another such gate, and whose output
    # the plan does not reuse. A load through a module port counts as live.
    loads = {}
    for module, data in old.modules.items():
        for port, port_data in data["ports"].items():
            if port_data["direction"] == "output":
                for bit in port_data["bits"]:
                    loads.setdefault((module, bit), []).append(None)
        for cell_name, cell in data["cells"].items():
            for pin, bits in cell["connections"].items():
                if old.direction(cell, pin) == "input":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            target = (module, cell_name, pin, index) if old.leaf(cell) and not old.is_bound(cell) \
                                else ("sink", old.prefix(module) + cell_name, pin, index)
                            loads.setdefault((module, bit), []).append(target)
    reused = set()
    for kind, value in resolved.values():
        if kind == "old":
            reused.add(tuple(value[0]))
    moved = {("sink", key[1], key[2], key[3]) for key in changed}
    dead = set()
    frontier = [old_sinks[key] for key in changed]
    while frontier:
        node = frontier.pop()
        driving, source = old.follow(node)
        if source[0] != "gate" or driving[0] != node[0]:
            continue
        module = driving[0]
        cell_name = source[1]
        if (module, cell_name) in dead or ("cell", old.prefix(module) + cell_name, source[2]) in reused:
            continue
        cell = old.modules[module]["cells"][cell_name]
        alive = False
        for pin, bits in cell["connections"].items():
            if old.direction(cell, pin) != "output":
                continue
            for target in loads.get((module, bits[0]), []):
                if target is None or (target[0] == "sink" and target not in moved):
                    alive = True
                elif target[0] != "sink" and (module, target[1]) not in dead:
                    alive = True
        if alive:
            continue
        # Each gate that fed this one is looked at again, since it may have lost its last load.
        dead.add((module, cell_name))
        for pin, bits in cell["connections"].items():
            if old.direction(cell, pin) == "input":
                frontier.append((module, bits[0]))

    lines = []
    for (module, cell_name), cell in sorted(copied.items()):
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            pins.append(braces(pin) + " {" + tcl_reference((module, bits[0])) + "}")
        name = new.prefix(module) + prefix + cell_name.lstrip("\\")
        lines.append(f"eco_cell {braces(name)} {cell['type']} {{{' '.join(pins)}}}")
    for key in changed:
        _, instance, pin, index = key
        lines.append(f"eco_sink {braces(instance)} {pin} {{{tcl_reference(new_sinks[key])}}}")
    with open(plan_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_diff: {len(changed)} register and macro inputs changed, {structural} more differ in structure "
          f"only (equal values on {WIDTH} random patterns)")
    for key in changed:
        print(f"eco_diff: changed {key[1]}/{key[2]}")
    new_nets = {value for kind, value in resolved.values() if kind == "new"}
    old_nets = {tuple(value[0]) for kind, value in resolved.values() if kind == "old"}
    print(f"eco_diff: {len(copied)} gates copied, {matched_by_value} nets matched by value alone, plan in {plan_path}")
    print(f"eco_diff: {len(new_nets)} new nets, {len(old_nets)} frozen nets gain a load, {len(changed)} register "
          f"pins move, {len(dead)} synthesized gates are expected to lose every load")


if __name__ == "__main__":
    main()
