#!/usr/bin/env python3
"""Functional patch of revision 1 for the routed release 1.0 database.

Compares the release netlist with the resynthesized patched copy, endpoint by
endpoint, and writes the edits that give the database the new function: the
gates of each changed endpoint's fan-in cone that the database lacks, the new
registers, the endpoints to reconnect and the database cells left dead.

Each net gets a structural signature (the cell functions and pins back to
registers, macros and ports, with buffers and drive strengths ignored). An
endpoint is changed when its signature in the new netlist differs from the
release one. A cone is copied only down to nets whose signature the release
netlist already has, and those nets are taken from the database by their
driver's name, so unchanged logic is never duplicated.
"""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# Verilog netlists
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise PatchError(f"unparsed text at {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.assigns = []
        self.instances = []


def parse_netlist(path):
    words = tokens(open(path).read())
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if words[index][1] != value:
            raise PatchError(f"{path}: expected {value!r}, found {words[index][1]!r}")
        index += 1

    def take():
        nonlocal index
        index += 1
        return words[index - 1][1]

    def expression():
        nonlocal index
        kind, value = words[index]
        if value == "{":
            index += 1
            parts = []
            while True:
                parts.extend(expression())
                if take() == "}":
                    return parts
        if kind == "number":
            index += 1
            return [("constant", value)]
        name = take()
        if index < len(words) and words[index][1] == "[":
            index += 1
            high = int(take())
            low = high
            if words[index][1] == ":":
                index += 1
                low = int(take())
            expect("]")
            return [("select", name, high, low)]
        return [("whole", name)]

    while index < len(words):
        if words[index][1] != "module":
            raise PatchError(f"{path}: expected module, found {words[index][1]!r}")
        index += 1
        module = Module(take())
        if words[index][1] == "(":
            index += 1
            while words[index][1] != ")":
                name = take()
                if name != ",":
                    module.ports.append(name)
            index += 1
        expect(";")
        while words[index][1] != "endmodule":
            head = take()
            if head in ("input", "output", "inout", "wire"):
                width = None
                if words[index][1] == "[":
                    index += 1
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    width = (high, low)
                while True:
                    name = take()
                    module.widths[name] = width
                    if head != "wire":
                        module.directions[name] = head
                    if take() == ";":
                        break
            elif head == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                instance = take()
                expect("(")
                pins = {}
                while words[index][1] != ")":
                    if words[index][1] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = take()
                    expect("(")
                    pins[pin] = expression() if words[index][1] != ")" else []
                    expect(")")
                index += 1
                expect(";")
                module.instances.append((head, instance, pins))
        index += 1
        modules[module.name] = module
    return modules


def bits(module, parts):
    """The single-bit net names of a connection, most significant first."""
    result = []
    for part in parts:
        if part[0] == "constant":
            match = re.match(r"(\d*)'[sS]?([bBhHdD])(\S+)", part[1])
            if not match:
                raise PatchError(f"constant {part[1]} in {module.name}")
            width = int(match.group(1) or 32)
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2).lower()])
            result.extend(f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1))
        elif part[0] == "select":
            _, name, high, low = part
            step = -1 if high >= low else 1
            result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            name = part[1]
            width = module.widths.get(name)
            if width is None:
                result.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return result


class Flat:
    """A flattened netlist: leaf cells named by their hierarchical path."""

    def __init__(self, modules, top, directions):
        self.parent = {}
        self.cells = {}
        self.top_ports = {}
        top_module = modules[top]
        for port in top_module.ports:
            for bit in bits(top_module, [("whole", port)]):
                self.top_ports[bit] = top_module.directions[port]
        self.expand(modules, top_module, "", directions)
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if directions.pin(cell, pin) == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_net = {port: self.find(("", port)) for port in self.top_ports}
        for port, direction in self.top_ports.items():
            if direction == "input":
                self.driver.setdefault(self.port_net[port], ("port", port))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and top-level names win, so a net keeps a stable key
        if second[1].startswith("1'b") or (second[0] == "" and not first[1].startswith("1'b")):
            first, second = second, first
        self.parent[second] = first

    def key(self, path, bit):
        return ("", bit) if bit.startswith("1'b") else (path, bit)

    def expand(self, modules, module, path, directions):
        for left, right in module.assigns:
            left_bits = bits(module, left)
            right_bits = bits(module, right)
            if len(left_bits) != len(right_bits):
                raise PatchError(f"assign of unequal widths in {module.name}")
            for a, b in zip(left_bits, right_bits):
                self.join(self.key(path, a), self.key(path, b))
        for cell, instance, pins in module.instances:
            name = path + instance
            if cell in modules:
                child = modules[cell]
                for pin, parts in pins.items():
                    outer = bits(module, parts)
                    inner = bits(child, [("whole", pin)])
                    if len(outer) != len(inner):
                        raise PatchError(f"port {pin} of {name} connects {len(outer)} bits to {len(inner)}")
                    for a, b in zip(outer, inner):
                        self.join(self.key(path, a), self.key(name + "/", b))
                self.expand(modules, child, name + "/", directions)
            else:
                connected = {}
                for pin, parts in pins.items():
                    pin_bits = bits(module, parts)
                    if len(pin_bits) == 1:
                        connected[pin] = self.key(path, pin_bits[0])
                        continue
                    # a macro's bus, whose LEF names each bit
                    for offset, bit in enumerate(pin_bits):
                        connected[f"{pin}[{len(pin_bits) - 1 - offset}]"] = self.key(path, bit)
                directions.require(cell)
                self.cells[name] = (cell, connected)


class Directions:
    """Pin directions of the kit's cells and the macros, from their LEFs."""

    def __init__(self, lef_files):
        self.table = {}
        for path in lef_files:
            macro = None
            pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.table.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    self.table[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
        if not self.table:
            raise PatchError("no cells in the LEF files")

    def require(self, cell):
        if cell not in self.table:
            raise PatchError(f"cell {cell} is in no LEF file")

    def pin(self, cell, pin):
        direction = self.table[cell].get(pin)
        if direction is None:
            raise PatchError(f"cell {cell} has no pin {pin}")
        return direction


def function(cell):
    return re.sub(r"(x\d+(p\d+)?|xp\d+)?_ASAP7_75t_[A-Z]+$", "", cell)


def is_buffer(cell):
    return re.match(r"(BUF|HB\d)", cell) is not None


def is_boundary(cell, directions):
    """Registers, latches, clock gates and macros end a cone."""
    pins = directions.table[cell]
    return "CLK" in pins or "clk" in pins or cell.startswith("fakeram")


def register_name(name):
    """A register's name without the cell type that Yosys appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Signatures:
    def __init__(self, flat, directions):
        self.flat = flat
        self.directions = directions
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            text, pending = self.local(current)
            if pending:
                stack.extend(pending)
                continue
            if text.startswith("same "):
                self.memo[current] = text[5:]
            else:
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:20]
            stack.pop()
        return self.memo[net]

    def local(self, net):
        """A net's signature text from its inputs' signatures, or the nets still needed."""
        if net[1].startswith("1'b"):
            return "constant " + net[1], []
        driver = self.flat.driver.get(net)
        if driver is None:
            return "undriven", []
        name, pin = driver
        if name == "port":
            return "port " + pin, []
        cell, pins = self.flat.cells[name]
        if is_boundary(cell, self.directions):
            return f"register {register_name(name)} {pin}", []
        inputs = sorted((p, n) for p, n in pins.items() if self.directions.pin(cell, p) != "OUTPUT")
        pending = [n for p, n in inputs if n not in self.memo]
        if pending:
            return None, pending
        if is_buffer(cell):
            return "same " + self.memo[inputs[0][1]], []
        return f"{function(cell)} {pin} " + " ".join(f"{p}={self.memo[n]}" for p, n in inputs), []


def sinks(flat, directions):
    """Endpoint pins: boundary cells' inputs and output ports, by stable name."""
    result = {}
    for name, (cell, pins) in flat.cells.items():
        if not is_boundary(cell, directions):
            continue
        for pin, net in pins.items():
            if directions.pin(cell, pin) != "OUTPUT":
                result[(register_name(name), pin)] = net
    for port, direction in flat.top_ports.items():
        if direction == "output":
            result[("port", port)] = flat.port_net[port]
    return result


def cone_cells(flat, directions, nets):
    """Combinational cells of the cones of some nets, down to boundaries."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = flat.driver.get(net)
        if not driver or driver[0] == "port":
            continue
        cell, pins = flat.cells[driver[0]]
        if is_boundary(cell, directions):
            continue
        cells.add(driver[0])
        stack.extend(n for p, n in pins.items() if directions.pin(cell, p) != "OUTPUT")
    return cells


def write_cone_module(path, module_name, prefix, flat, signatures, directions, endpoints):
    """A combinational module of the endpoints' cones, whose inputs are named
    by their leaves' signatures, so that two netlists' modules line up."""
    nets = [net for _, net in endpoints]
    cells = cone_cells(flat, directions, nets)
    names = {}

    def net_name(net):
        driver = flat.driver.get(net)
        if net[1].startswith("1'b"):
            return net[1]
        if driver and driver[0] != "port" and driver[0] in cells:
            # inner names differ between the two modules, or equiv_make pairs them
            return names.setdefault(net, f"{prefix}_{len(names)}")
        return f"l_{signatures.of(net)}"

    body = []
    for name in sorted(cells):
        cell, pins = flat.cells[name]
        connections = ", ".join(f".{pin}({net_name(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {cell} {prefix}_cell_{len(body)} ({connections});")
    leaves = sorted({net_name(net) for name in cells for net in flat.cells[name][1].values()
                     if net_name(net).startswith("l_")} |
                    {net_name(net) for net in nets if net_name(net).startswith("l_")})
    outputs = [f"e_{index}" for index, _ in endpoints]
    with open(path, "w") as out:
        out.write(f"module {module_name} ({', '.join(leaves + outputs)});\n")
        for leaf in leaves:
            out.write(f"  input {leaf};\n")
        for output in outputs:
            out.write(f"  output {output};\n")
        for net in sorted(names.values()):
            out.write(f"  wire {net};\n")
        out.write("\n".join(body) + "\n")
        for index, net in endpoints:
            out.write(f"  assign e_{index} = {net_name(net)};\n")
        out.write("endmodule\n")
    return leaves


def prove_equal(work, liberty_files, old_flat, old_signatures, new_flat, new_signatures, directions, suspects):
    """The suspects whose old and new cones Yosys proves to compute the same function."""
    import os
    import subprocess
    os.makedirs(work, exist_ok=True)
    old_leaves = write_cone_module(f"{work}/gold.v", "eco1_gold", "gold", old_flat, old_signatures, directions,
                                   [(i, old) for i, (old, new) in enumerate(suspects)])
    new_leaves = write_cone_module(f"{work}/gate.v", "eco1_gate", "gate", new_flat, new_signatures, directions,
                                   [(i, new) for i, (old, new) in enumerate(suspects)])
    # a leaf on one side only makes that side's ports differ; both get every leaf
    for side, leaves, other in (("gold", old_leaves, new_leaves), ("gate", new_leaves, old_leaves)):
        extra = sorted(set(other) - set(leaves))
        if extra:
            text = open(f"{work}/{side}.v").read()
            head, rest = text.split(");\n", 1)
            text = head + ", " + ", ".join(extra) + ");\n" + "".join(f"  input {leaf};\n" for leaf in extra) + rest
            open(f"{work}/{side}.v", "w").write(text)
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files)
    script += (f"read_verilog {work}/gold.v {work}/gate.v\n"
               "equiv_make eco1_gold eco1_gate eco1_equiv\nhierarchy -top eco1_equiv\nflatten\n"
               "equiv_simple\nequiv_status\n")
    open(f"{work}/prove.ys", "w").write(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/prove.log", "-s", f"{work}/prove.ys"],
                            capture_output=True, text=True)
    log = open(f"{work}/prove.log").read() if os.path.exists(f"{work}/prove.log") else ""
    if result.returncode != 0:
        raise PatchError(f"the equivalence run failed: {(result.stderr or log)[-300:]}")
    match = re.search(r"Found (\d+) \$equiv cells in eco1_equiv", log)
    if not match or int(match.group(1)) != len(suspects):
        raise PatchError(f"the equivalence run reports no count of {len(suspects)} endpoints (see {work}/prove.log)")
    unproven = set()
    for line in log.splitlines():
        found = re.search(r"Unproven \$equiv \S+: \S*?e_(\d+)_gold \S*?e_\1_gate", line)
        if found:
            unproven.add(int(found.group(1)))
    counted = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if counted is None and "Equivalence successfully proven" not in log:
        raise PatchError(f"the equivalence run gives no verdict (see {work}/prove.log)")
    if counted and int(counted.group(2)) != len(unproven):
        raise PatchError(f"the equivalence run lists {len(unproven)} of {counted.group(2)} unproven endpoints")
    return {i for i in range(len(suspects)) if i not in unproven}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched copy's synthesized netlist")
    parser.add_argument("--database", required=True, help="the start database's netlist (write_verilog)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="combinational cells' Liberty, for the proofs")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--top", default="kerkrade_cmp")
    parser.add_argument("--patch", required=True, help="edit list for the ECO stage")
    parser.add_argument("--summary", required=True, help="JSON summary")
    args = parser.parse_args()

    directions = Directions(args.lef)
    old = Flat(parse_netlist(args.old), args.top, directions)
    new = Flat(parse_netlist(args.new), args.top, directions)
    database = Flat(parse_netlist(args.database), args.top, directions)
    old_signatures = Signatures(old, directions)
    new_signatures = Signatures(new, directions)

    # Registers by name
    def registers(flat):
        return {register_name(name): name for name, (cell, _) in flat.cells.items() if is_boundary(cell, directions)}
    old_registers = registers(old)
    new_registers = registers(new)
    database_registers = registers(database)
    missing = sorted(set(old_registers) - set(database_registers))
    if missing:
        raise PatchError(f"{len(missing)} release registers are not in the database, first {missing[0]}")
    removed_registers = sorted(set(old_registers) - set(new_registers))
    if removed_registers:
        raise PatchError(f"the patched copy drops registers, which this stage does not handle: {removed_registers[:5]}")
    added_registers = sorted(set(new_registers) - set(old_registers))

    # Changed endpoints
    old_sinks = sinks(old, directions)
    new_sinks = sinks(new, directions)
    changed = []
    suspects = []
    for key, net in sorted(new_sinks.items()):
        if key[0] in added_registers:
            changed.append(key)
            continue
        if key not in old_sinks:
            raise PatchError(f"endpoint {key} is new on an existing register")
        if new_signatures.of(net) != old_signatures.of(old_sinks[key]):
            suspects.append(key)
    # Synthesis restructures a changed module's unchanged cones too: those
    # whose function is proved the same are left as the database has them.
    if suspects:
        equal = prove_equal(args.work, args.liberty, old, old_signatures, new, new_signatures, directions,
                            [(old_sinks[key], new_sinks[key]) for key in suspects])
        changed.extend(key for i, key in enumerate(suspects) if i not in equal)
        changed.sort()
    print(f"eco1_patch: {len(suspects)} endpoints differ in structure, {len(suspects) - len(changed) + len(added_registers)} of them proved equal")

    # Release nets that the database still drives, by signature
    available = {}
    for net, (name, pin) in old.driver.items():
        if name == "port":
            available.setdefault(old_signatures.of(net), ("port", pin))
            continue
        cell = old.cells[name][0]
        if is_buffer(cell) or cell.startswith("TIE"):
            continue
        database_name = name
        if is_boundary(cell, directions):
            database_name = database_registers.get(register_name(name))
        if database_name not in database.cells:
            continue
        available.setdefault(old_signatures.of(net), (database_name, pin))

    # An input port reaches the database's logic through the flow's input
    # buffer, so a new gate reads that buffer's output, which the dead sweep
    # below must then keep. A port with several buffers (a clock) must not be
    # read by new gates.
    ambiguous = set()
    for signature, (name, pin) in list(available.items()):
        if name != "port":
            continue
        buffers = sorted(load for load, load_pin in database.loads.get(database.port_net[pin], ())
                         if is_buffer(database.cells[load][0]))
        if len(buffers) > 1:
            ambiguous.add(pin)
        elif buffers:
            outputs = [p for p in database.cells[buffers[0]][1] if directions.pin(database.cells[buffers[0]][0], p) == "OUTPUT"]
            available[signature] = (buffers[0], outputs[0])

    # Copy each changed cone down to available nets
    created = {}
    new_nets = {}
    reference = {}

    def net_reference(net):
        if net in reference:
            return reference[net]
        signature = new_signatures.of(net)
        driver = new.driver.get(net)
        if driver and driver[0] != "port" and register_name(driver[0]) in added_registers:
            created.setdefault(driver[0], None)
        elif signature in available:
            reference[net] = "db " + " ".join(available[signature])
            return reference[net]
        elif driver is None or driver[0] == "port":
            raise PatchError(f"net {net} of the patched copy has no counterpart in the database")
        reference[net] = f"new eco1_net_{len(new_nets)}"
        new_nets[net] = reference[net]
        created.setdefault(driver[0], None)
        return reference[net]

    work = [new_sinks[key] for key in changed]
    for name in added_registers:
        work.extend(net for pin, net in new.cells[new_registers[name]][1].items()
                    if directions.pin(new.cells[new_registers[name]][0], pin) != "OUTPUT")
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        if net_reference(net).startswith("db"):
            continue
        name = new.driver[net][0]
        cell, pins = new.cells[name]
        if is_boundary(cell, directions):
            continue
        for pin, input_net in pins.items():
            if directions.pin(cell, pin) != "OUTPUT":
                work.append(input_net)
    for name in added_registers:
        full = new_registers[name]
        for pin, net in new.cells[full][1].items():
            if directions.pin(new.cells[full][0], pin) == "OUTPUT":
                net_reference(net)

    # Database cells of the changed endpoints' old cones, candidates for removal
    database_sinks = {}
    for name, (cell, pins) in database.cells.items():
        if is_boundary(cell, directions):
            for pin, net in pins.items():
                database_sinks[(register_name(name), pin)] = (name, pin, net)
    for port, direction in database.top_ports.items():
        if direction == "output":
            database_sinks[("port", port)] = ("port", port, database.port_net[port])
    reconnect = []
    candidates = set()
    for key in changed:
        if key[0] in added_registers:
            continue
        if key not in database_sinks:
            raise PatchError(f"endpoint {key} is not in the database")
        name, pin, net = database_sinks[key]
        if name == "port":
            # an output port is driven through the flow's output buffer
            driver = database.driver.get(net)
            if driver and is_buffer(database.cells[driver[0]][0]):
                name, pin = driver[0], "A"
                net = database.cells[driver[0]][1]["A"]
        reconnect.append((name, pin, net, net_reference(new_sinks[key])))
        stack = [net]
        while stack:
            current = stack.pop()
            driver = database.driver.get(current)
            if not driver or driver[0] == "port":
                continue
            cell, pins = database.cells[driver[0]]
            if is_boundary(cell, directions) or driver[0] in candidates:
                continue
            candidates.add(driver[0])
            stack.extend(n for p, n in pins.items() if directions.pin(cell, p) != "OUTPUT")

    # Dead sweep on the database netlist with the reconnections made
    loads = {net: set(pins) for net, pins in database.loads.items()}
    for name, pin, net, _ in reconnect:
        loads[net].discard((name, pin))
    port_loads = {database.port_net[port] for port, d in database.top_ports.items() if d == "output"}
    reused = {tuple(ref.split()[1:]) for ref in reference.values() if ref.startswith("db")}
    removed = set()
    changed_sweep = True
    while changed_sweep:
        changed_sweep = False
        for name in sorted(candidates - removed):
            cell, pins = database.cells[name]
            outputs = [(p, n) for p, n in pins.items() if directions.pin(cell, p) == "OUTPUT"]
            if any(loads.get(n) or n in port_loads or (name, p) in reused for p, n in outputs):
                continue
            removed.add(name)
            changed_sweep = True
            for p, n in pins.items():
                if directions.pin(cell, p) != "OUTPUT":
                    loads[n].discard((name, p))

    # Edit list
    lines = ["# Generated by flow/eco1_patch.py: revision 1's edits to the release 1.0 database",
             "# net NAME | cell NAME MASTER MODULE | pin CELL PIN REFERENCE | register NAME MASTER MODULE CLOCK",
             "# reconnect CELL PIN REFERENCE | remove CELL; a REFERENCE is 'new NET' or 'db CELL PIN' or 'db port PORT'"]
    for net, name in new_nets.items():
        lines.append(f"net {name.split()[1]}")
    gate_names = {}
    for count, name in enumerate(sorted(created)):
        cell, pins = new.cells[name]
        module = name.rsplit("/", 1)[0] if "/" in name else ""
        if is_boundary(cell, directions):
            instance = name
            clock = new.driver.get(pins.get("CLK"))
            clock_root = clock[1] if clock and clock[0] == "port" else (clock[0] if clock else "")
            lines.append(f"register {instance} {cell} {module or '-'} {clock_root or '-'}")
        else:
            instance = f"{module}/eco1_{count}" if module else f"eco1_{count}"
            lines.append(f"cell {instance} {cell} {module or '-'}")
        gate_names[name] = instance
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and is_boundary(cell, directions):
                continue
            if net_reference(net).split()[1:2] == ["port"] and net_reference(net).split()[2] in ambiguous:
                raise PatchError(f"{instance} {pin} reads port {net_reference(net).split()[2]}, which has several buffers")
            lines.append(f"pin {instance} {pin} {net_reference(net)}")
    for name, pin, net, ref in reconnect:
        lines.append(f"reconnect {name} {pin} {ref}")
    for name in sorted(removed):
        lines.append(f"remove {name}")
    open(args.patch, "w").write("\n".join(lines) + "\n")

    summary = {
        "changed_endpoints": [" ".join(key) for key in changed],
        "registers_added": [gate_names[new_registers[name]] for name in added_registers],
        "cells_added": sorted(gate_names.values()),
        "cells_removed": sorted(removed),
        "nets_added": len(new_nets),
        "nets_reused": len([r for r in reference.values() if r.startswith("db")]),
        "old_cone_cells": len(candidates),
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco1_patch: {len(changed)} changed endpoints, {len(added_registers)} new registers, "
          f"{len(created)} cells added, {len(removed)} removed of {len(candidates)} in the old cones, "
          f"{len(new_nets)} new nets")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco1_patch: FAIL ({error})")
        sys.exit(1)
