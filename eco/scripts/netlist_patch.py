#!/usr/bin/env python3
"""Functional patch between the released and the patched synthesized netlists.

Usage: netlist_patch.py LIBERTY[,LIBERTY...] RELEASED.v PATCHED.v PATCH.tcl REPORT.txt

Every register of the patched netlist is paired with the released one of the same name, less the
suffix that gives its kind ($_DFFE_PN0P_ and the like). Each
register's next-state cone is simulated on 65,536 random values of its leaves (register outputs, pads,
macros, clock gates and constants), and a register whose cone gives other values, or that is new, is
changed. The script writes the changed registers' cones from the patched netlist as a Tcl patch for
eco.tcl, with each leaf named by the released instance and pin that drives it in the layout.
"""
import random
import re
import sys

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
FLOPS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}
TIES = {"sg13g2_tiehi": ("L_HI", MASK), "sg13g2_tielo": ("L_LO", 0)}


def fail(message):
    print(f"netlist_patch: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
def block_end(text, start):
    depth = 1
    brace = re.compile(r"[{}]")
    while depth:
        match = brace.search(text, start)
        depth += 1 if match.group() == "{" else -1
        start = match.end()
    return start


def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end():block_end(text, match.end())]
        pins = {}
        for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():block_end(body, pin.end())]
            head = re.split(r"\b(timing|internal_power)\s*\(", chunk)[0]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[match.group(1)] = pins
    return cells


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, function, "eval")


# VERILOG NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.ports = set()
        for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.M):
            width = match.group(2)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(low, high + 1):
                    self.ports.add(f"{match.group(3)}[{bit}]")
            else:
                self.ports.add(match.group(3))
        body = text.split(");", 1)[1]
        for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
            master, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)", connections):
                value = pin.group(2)
                if not value:
                    continue
                if value.startswith("{"):
                    bits = re.findall(r"\\\S+\s|[^\s,{}]+", value)
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit.strip().lstrip("\\")
                else:
                    pins[pin.group(1)] = value.strip().lstrip("\\")
            self.cells[name.lstrip("\\")] = (master, pins)


def build(netlist, liberty):
    drivers = {}
    for name, (master, pins) in netlist.cells.items():
        library_pins = liberty.get(master, {})
        for pin, net in pins.items():
            direction = library_pins.get(pin.split("[")[0], (None, None))[0]
            if direction == "output":
                drivers[net] = (name, pin)
    return drivers


def is_logic(master, liberty):
    if master in FLOPS or master in TIES or master not in liberty:
        return False
    pins = liberty[master]
    outputs = [function for direction, function in pins.values() if direction == "output"]
    if len(outputs) != 1 or outputs[0] is None:
        return False
    names = set(re.findall(r"[A-Za-z_]\w*", outputs[0]))
    return all(pins.get(name, (None,))[0] == "input" for name in names)


class Cone:
    """Values of nets over random leaves, with each leaf named as the layout knows it."""

    def __init__(self, netlist, liberty, leaf_key):
        self.netlist = netlist
        self.liberty = liberty
        self.drivers = build(netlist, liberty)
        self.leaf_key = leaf_key
        self.values = {}
        self.compiled = {}

    def leaf(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            if net in self.netlist.ports:
                return ("port", net)
            if net in ("1'h0", "1'b0"):
                return ("constant", 0)
            if net in ("1'h1", "1'b1"):
                return ("constant", 1)
            fail(f"net {net} has no driver")
        name, pin = driver
        master = self.netlist.cells[name][0]
        if master in TIES:
            return ("constant", 1 if master == "sg13g2_tiehi" else 0)
        if master in FLOPS:
            return self.leaf_key(name, pin)
        return ("pin", name, pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            master = self.netlist.cells[driver[0]][0] if driver else None
            if driver is None or not is_logic(master, self.liberty):
                key = self.leaf(current)
                if key[0] == "constant":
                    self.values[current] = MASK * key[1]
                else:
                    self.values[current] = random.Random(repr(key)).getrandbits(PATTERNS)
                stack.pop()
                continue
            pins = self.netlist.cells[driver[0]][1]
            inputs = [pins[pin] for pin, (direction, _) in self.liberty[master].items()
                      if direction == "input" and pin in pins]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.liberty[master][driver[1]][1]
            code = self.compiled.setdefault(function, to_python(function))
            scope = {pin: self.values[pins[pin]] for pin, (direction, _) in self.liberty[master].items()
                     if direction == "input" and pin in pins}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def cone(self, net):
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            driver = self.drivers.get(current)
            if driver is None or driver[0] in seen:
                continue
            master, pins = self.netlist.cells[driver[0]]
            if not is_logic(master, self.liberty):
                continue
            seen.add(driver[0])
            cells.append(driver[0])
            for pin, (direction, _) in self.liberty[master].items():
                if direction == "input" and pin in pins:
                    stack.append(pins[pin])
        return cells


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[2])
    liberty_path, released_path, patched_path, patch_path, report_path = sys.argv[1:]
    liberty = {}
    for path in liberty_path.split(","):
        liberty.update(read_liberty(path))
    for name in ("sg13g2_a21oi_1", "sg13g2_dfrbpq_1", "sg13g2_mux2_1"):
        if name not in liberty:
            fail(f"{name} not read from {liberty_path}")
    for name in ("sg13g2_IOPadIn", "sg13g2_slgcp_1", "RM_IHPSG13_2P_1024x32_c2_bm_bist"):
        if name not in liberty:
            fail(f"{name} not read from {liberty_path}")
    released = Netlist(released_path)
    patched = Netlist(patched_path)

    # REGISTERS BY NAME
    def registers(netlist):
        table = {}
        for name, (master, pins) in netlist.cells.items():
            if master in FLOPS:
                table[name.split("$_")[0]] = name
        return table

    released_registers = registers(released)
    patched_registers = registers(patched)

    def released_key(name, pin):
        return ("register", name.split("$_")[0], pin)

    def patched_key(name, pin):
        return ("register", name.split("$_")[0], pin)

    released_cone = Cone(released, liberty, released_key)
    patched_cone = Cone(patched, liberty, patched_key)

    # CHANGED REGISTERS
    changed = []
    new = []
    for base, name in sorted(patched_registers.items()):
        master, pins = patched.cells[name]
        if base not in released_registers:
            new.append(name)
            changed.append(name)
            continue
        old_name = released_registers[base]
        old_master, old_pins = released.cells[old_name]
        for pin in ("CLK", "RESET_B"):
            if released_cone.value(old_pins[pin]) != patched_cone.value(pins[pin]):
                fail(f"register {name}: {pin} comes from another source, which this patch cannot carry")
        if released_cone.value(old_pins["D"]) != patched_cone.value(pins["D"]):
            changed.append(name)
    removed = sorted(set(released_registers) - set(patched_registers))

    # OTHER SINKS MUST NOT CHANGE
    for name, (master, pins) in patched.cells.items():
        if master in FLOPS or is_logic(master, liberty) or master in TIES:
            continue
        if name not in released.cells:
            fail(f"cell {name} ({master}) is new, which this patch cannot carry")
        old_pins = released.cells[name][1]
        for pin, net in pins.items():
            direction = liberty.get(master, {}).get(pin.split("[")[0], ("input", None))[0]
            if direction == "output" or pin not in old_pins:
                continue
            if released_cone.value(old_pins[pin]) != patched_cone.value(net):
                fail(f"{name}/{pin} changed, which this patch cannot carry")

    # CONES OF THE CHANGED REGISTERS
    cells = []
    seen = set()
    for name in changed:
        for cell in patched_cone.cone(patched.cells[name][1]["D"]):
            if cell not in seen:
                seen.add(cell)
                cells.append(cell)
    released_cells = set()
    for name in changed:
        if name not in new:
            old_name = released_registers[name.split("$_")[0]]
            released_cells.update(released_cone.cone(released.cells[old_name][1]["D"]))
    cell_names = {cell: f"eco_{index}" for index, cell in enumerate(cells)}
    internal = {}
    for cell in cells:
        master, pins = patched.cells[cell]
        for pin, net in pins.items():
            if liberty[master][pin][0] == "output":
                internal[net] = f"eco_net_{len(internal)}"

    def tcl_net(net):
        if net in internal:
            return f"net {internal[net]}"
        key = patched_cone.leaf(net)
        if key[0] == "constant":
            return f"constant {key[1]}"
        if key[0] == "register":
            if key[1] in released_registers:
                return f"pin {{{released_registers[key[1]]}}} {key[2]}"
            if key[2] != "Q":
                fail(f"new register {key[1]} is read from {key[2]}")
            return f"net eco_q_{new.index(patched_registers[key[1]])}"
        if key[0] == "pin":
            if key[1] not in released.cells:
                fail(f"leaf {key[1]}/{key[2]} is not in the released netlist")
            return f"pin {{{key[1]}}} {key[2]}"
        fail(f"leaf {net} is a bare port")

    with open(patch_path, "w") as patch:
        patch.write("# Generated by eco/scripts/netlist_patch.py from the released and patched netlists\n")
        patch.write("set patch_new_registers {\n")
        for index, name in enumerate(new):
            master, pins = patched.cells[name]
            unit = name.split("$_")[0].rsplit(".", 1)[0] + "."
            neighbours = sorted(released_name for base, released_name in released_registers.items()
                                if base.startswith(unit) and "." not in base[len(unit):])
            if not neighbours:
                fail(f"new register {name} has no released register in its unit")
            patch.write(f"  {{{{{name}}} {master} {{{tcl_net(pins['D'])}}} eco_q_{index} {{{neighbours[0]}}}}}\n")
        patch.write("}\n")
        patch.write("set patch_changed_registers {\n")
        for name in changed:
            if name in new:
                continue
            base = name.split("$_")[0]
            patch.write(f"  {{{{{released_registers[base]}}} {{{tcl_net(patched.cells[name][1]['D'])}}}}}\n")
        patch.write("}\n")
        patch.write("set patch_cells {\n")
        leaves = set()
        for cell in cells:
            master, pins = patched.cells[cell]
            connections = " ".join(f"{{{pin} {tcl_net(net)}}}" for pin, net in sorted(pins.items()))
            leaves.update(tcl_net(net) for net in pins.values() if tcl_net(net).startswith("pin "))
            patch.write(f"  {{{cell_names[cell]} {master} {{{connections}}}}}\n")
        patch.write("}\n")

    with open(report_path, "w") as report:
        report.write(f"registers: {len(released_registers)} released, {len(patched_registers)} patched\n")
        report.write(f"changed registers: {len(changed)} ({len(new)} new)\n")
        for name in changed:
            report.write(f"  {'new' if name in new else 'changed'} {name}\n")
        report.write(f"removed registers: {len(removed)}\n")
        for net in removed:
            report.write(f"  removed {released_registers[net]}\n")
        report.write(f"cone cells: {len(cells)}\n")
        report.write(f"released nets read by the cones: {len(leaves)}\n")
        report.write(f"released cone cells of the changed registers: {len(released_cells)}\n")
    if removed:
        fail(f"{len(removed)} registers removed, which this patch cannot carry")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
