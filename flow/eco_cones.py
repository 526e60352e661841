#!/usr/bin/env python3
"""Cones of a functional change, from the base and the patched synthesized netlists"""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*,?\s*$")

# The front gates that add a term to an existing output
FRONT_OR = "OR2x2_ASAP7_75t_L"
FRONT_AND = "AND2x2_ASAP7_75t_L"
FRONT_INVERTER = "INVx1_ASAP7_75t_L"


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        widths = {}
        name = None
        with open(path) as netlist:
            for line in netlist:
                stripped = line.strip()
                port = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w\\.\[\]$]+)\s*;", stripped)
                if port:
                    kind, bus, high, low, base = port.groups()
                    bits = [base] if not bus else [f"{base}[{i}]" for i in range(int(low), int(high) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    name = clean(match.group(2))
                    self.cells[name] = match.group(1)
                    self.pins[name] = {}
                    continue
                if name is None:
                    continue
                match = CONNECTION.search(stripped)
                if match:
                    pin, net = match.group(1), clean(match.group(2))
                    if net:
                        self.pins[name][pin] = net
                if stripped.endswith(");"):
                    name = None
        for cell, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (is_macro(self.cells[cell]) and pin.startswith("rd_out")):
                    if net in self.driver:
                        raise SystemExit(f"FAIL  net {net} has two drivers")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))

    def is_register(self, cell):
        return is_register(self.cells[cell])


def clean(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def register_name(cell):
    return cell.split("$", 1)[0]


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))


def is_macro(master):
    return not master.endswith(("_L", "_R", "_SL"))


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "netlist":
        apply_to_netlist(*sys.argv[2:])
        return
    if len(sys.argv) != 5:
        raise SystemExit("usage: eco_cones.py BASE_NETLIST PATCHED_NETLIST TERM_MODULE OUT_PREFIX\n"
                         "       eco_cones.py netlist BASE_NETLIST CHANGE OUT_NETLIST")
    base_path, patched_path, term_module, prefix = sys.argv[1:]
    print(f"eco cones: reading {base_path}")
    base = Netlist(base_path)
    print(f"eco cones: reading {patched_path}")
    patched = Netlist(patched_path)
    # Pair the registers by their source names
    # Synthesis appends the kind of flop it mapped ($_DFF_P_, $_SDFF_PP0_),
    # which can differ between two builds of one register.
    base_registers = {register_name(cell): cell for cell in base.cells if base.is_register(cell)}
    patched_registers = {register_name(cell): cell for cell in patched.cells if patched.is_register(cell)}

    # Registers that are new, and base registers that are gone
    new_registers = sorted(patched_registers[name] for name in set(patched_registers) - set(base_registers))
    gone = sorted(base_registers[name] for name in set(base_registers) - set(patched_registers))
    if gone:
        for cell in gone[:20]:
            print(f"FAIL  base register {cell} is not in the patched netlist")
        raise SystemExit(f"FAIL  {len(gone)} base registers are missing from the patched netlist")
    print(f"eco cones: {len(new_registers)} new registers")

    # Terms of the kept module that reach existing outputs
    inside = {cell for cell in patched.cells if cell.startswith(term_module + ".")}
    terms = {}
    for cell in sorted(inside):
        for pin, net in patched.pins[cell].items():
            if pin not in OUTPUT_PINS:
                continue
            outside = [load for load in patched.loads[net] if load[0] not in inside]
            if not outside:
                continue
            targets = reach(patched, net, inside)
            if len(targets) != 1:
                raise SystemExit(f"FAIL  term net {net} reaches {sorted(targets) or 'nothing'}, not one output")
            terms[net] = targets.pop()
    targets = sorted(terms.values())
    if len(set(targets)) != len(targets):
        raise SystemExit("FAIL  two term nets reach one output")
    print(f"eco cones: {len(terms)} terms in front of existing outputs")

    # Copy the cones back to registers and ports
    copied = set()
    leaves = set()
    stack = [net for register in new_registers for pin, net in patched.pins[register].items()
             if pin not in ("CLK",) and pin not in OUTPUT_PINS]
    stack += list(terms)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in patched.inputs:
            leaves.add(("port", net))
            continue
        if net not in patched.driver:
            raise SystemExit(f"FAIL  net {net} in a cone has no driver")
        cell, pin = patched.driver[net]
        master = patched.cells[cell]
        if patched.is_register(cell):
            if cell not in new_registers:
                leaves.add(("reg", f"{base_registers[register_name(cell)]} {pin}"))
            continue
        if is_macro(master):
            raise SystemExit(f"FAIL  a cone reaches the macro {cell}")
        copied.add(cell)
        for in_pin, in_net in patched.pins[cell].items():
            if in_pin not in OUTPUT_PINS:
                stack.append(in_net)

    # Check that new logic reaches base logic only through the terms
    fronted = set()
    for net, target in terms.items():
        fronted |= between(patched, net, target, inside)
    new_nets = {patched.pins[register]["QN"] for register in new_registers}
    stack = list(new_nets)
    reached = set()
    while stack:
        net = stack.pop()
        for cell, pin in patched.loads[net]:
            if cell in reached or cell in new_registers:
                continue
            if cell not in copied and cell not in fronted:
                raise SystemExit(f"FAIL  new logic reaches the base cell {cell} ({patched.cells[cell]}) by net {net}")
            reached.add(cell)
            if cell in copied and not patched.is_register(cell):
                stack.extend(net for pin, net in patched.pins[cell].items() if pin in OUTPUT_PINS)

    # Write the change
    def reference(net):
        if net in patched.inputs:
            return f"port {net}"
        cell, pin = patched.driver[net]
        if cell in copied or cell in new_registers:
            return f"new {net}"
        if patched.is_register(cell):
            return f"reg {base_registers[register_name(cell)]} {pin}"
        raise SystemExit(f"FAIL  net {net} is driven by the uncopied cell {cell}")

    lines = []
    for cell in sorted(copied) + new_registers:
        master = patched.cells[cell]
        lines.append(f"cell {{{cell}}} {master} {'register' if cell in new_registers else 'logic'}")
        for pin, net in sorted(patched.pins[cell].items()):
            if cell in new_registers and pin == "CLK":
                clock = patched.driver.get(net)
                if net not in ("clk", "pclk"):
                    raise SystemExit(f"FAIL  new register {cell} is clocked by {net}, not a free clock")
                lines.append(f"clock {{{cell}}} {net}")
                continue
            if pin in OUTPUT_PINS:
                lines.append(f"pin {{{cell}}} {pin} new {{{net}}}")
            else:
                kind, *rest = reference(net).split(" ", 1)
                lines.append(f"pin {{{cell}}} {pin} {kind} {{{rest[0]}}}" if kind != "reg" else
                             f"pin {{{cell}}} {pin} reg {{{rest[0].rsplit(' ', 1)[0]}}} {rest[0].rsplit(' ', 1)[1]}")
    for net, target in sorted(terms.items(), key=lambda item: item[1]):
        lines.append(f"front {target[0]} {{{target[1]}}} {target[2]} {{{net}}}")

    with open(prefix + ".change", "w") as out:
        out.write("\n".join(lines) + "\n")

    # Figures of the change
    by_unit = defaultdict(lambda: [0, 0])
    for cell in copied:
        by_unit[unit(cell)][0] += 1
    for cell in new_registers:
        by_unit[unit(cell)][1] += 1
    with open(prefix + ".figures", "w") as out:
        out.write(f"new registers {len(new_registers)}\n")
        out.write(f"copied cells {len(copied)}\n")
        out.write(f"terms {len(terms)}\n")
        out.write(f"leaves {len(leaves)}\n")
        for name, (cells, registers) in sorted(by_unit.items()):
            out.write(f"unit {name} cells {cells} registers {registers}\n")
        for kind, name in sorted(leaves):
            out.write(f"leaf {kind} {name}\n")
    print(open(prefix + ".figures").read().split("leaf ")[0], end="")
    print(f"eco cones: wrote {prefix}.change")


def unit(cell):
    parts = cell.split(".")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def reach(netlist, net, inside):
    """Outputs and register inputs that a net reaches through logic"""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs:
            found.add(("or" if not current.startswith("apb_pslverr") else "andnot", current, "port"))
        for cell, pin in netlist.loads[current]:
            if cell in inside:
                continue
            if netlist.is_register(cell):
                found.add(("or", cell, pin))
                continue
            stack.extend(out for p, out in netlist.pins[cell].items() if p in OUTPUT_PINS)
    return found


def between(netlist, net, target, inside):
    """Cells on the paths from a term net to its output"""
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell, pin in netlist.loads[current]:
            if netlist.is_register(cell):
                continue
            if cell in inside:
                continue
            cells.add(cell)
            stack.extend(out for p, out in netlist.pins[cell].items() if p in OUTPUT_PINS)
    return cells


def words(line):
    """Split a line of the change, with braces around names"""
    return [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name):
        return name
    return f"\\{name} "


def apply_to_netlist(base_path, change_path, out_path):
    """Make the same change in the base's synthesized netlist"""
    base = Netlist(base_path)
    cells = {}
    pins = defaultdict(dict)
    clocks = {}
    fronts = []
    with open(change_path) as change:
        for line in change:
            parts = words(line)
            if not parts:
                continue
            if parts[0] == "cell":
                cells[parts[1]] = (parts[2], parts[3])
            elif parts[0] == "pin":
                pins[parts[1]][parts[2]] = parts[3:]
            elif parts[0] == "clock":
                clocks[parts[1]] = parts[2]
            elif parts[0] == "front":
                fronts.append(parts[1:])
            else:
                raise SystemExit(f"FAIL  unknown line in the change: {line.strip()}")

    # Resolve each connection to a net of the base netlist
    def net_of(reference):
        kind = reference[0]
        if kind == "new":
            return "crc_eco." + reference[1]
        if kind == "port":
            return reference[1]
        if kind == "reg":
            cell, pin = reference[1], reference[2]
            if cell not in base.pins or pin not in base.pins[cell]:
                raise SystemExit(f"FAIL  no register output {cell}/{pin} in the base netlist")
            return base.pins[cell][pin]
        raise SystemExit(f"FAIL  unknown connection {reference}")

    wires = set()
    instances = []
    for name, (master, kind) in cells.items():
        inst = name if kind == "register" else "crc_eco." + name
        if inst in base.cells:
            raise SystemExit(f"FAIL  cell {inst} exists in the base netlist")
        connections = {pin: net_of(reference) for pin, reference in pins[name].items()}
        if kind == "register":
            connections["CLK"] = clocks[name]
        for net in connections.values():
            if net.startswith("crc_eco."):
                wires.add(net)
        instances.append((master, inst, connections))

    # Put each term in front of its output
    renamed = {}
    for kind, target, pin, term in fronts:
        term_net = "crc_eco." + term
        suffix = re.sub(r"[\[\].$]", "_", target)
        output = f"crc_eco.front_net_{suffix}"
        if pin == "port":
            driver = base.driver.get(target)
            if driver is None:
                raise SystemExit(f"FAIL  nothing drives the port {target}")
            inner = f"crc_eco.front_in_net_{suffix}"
            renamed[driver] = inner
            old, new = inner, target
        else:
            old = base.pins[target][pin]
            new = output
            renamed[(target, pin)] = new
        wires.update(net for net in (old, new) if net.startswith("crc_eco."))
        if kind == "or":
            instances.append((FRONT_OR, f"crc_eco.front_{suffix}", {"A": old, "B": term_net, "Y": new}))
        else:
            inverted = f"crc_eco.front_inv_net_{suffix}"
            wires.add(inverted)
            instances.append((FRONT_INVERTER, f"crc_eco.front_inv_{suffix}", {"A": term_net, "Y": inverted}))
            instances.append((FRONT_AND, f"crc_eco.front_{suffix}", {"A": old, "B": inverted, "Y": new}))

    # Write the base netlist with the change
    current = None
    edited = 0
    declared = False
    with open(base_path) as source, open(out_path, "w") as out:
        out.write(f"// Generated by flow/eco_cones.py from {base_path} and {change_path}\n")
        for line in source:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = clean(match.group(2))
                if not declared:
                    for wire in sorted(wires):
                        out.write(f"  wire {escape(wire)};\n")
                    declared = True
            connection = CONNECTION.search(line.strip())
            if current and connection:
                pin = connection.group(1)
                if (current, pin) in renamed:
                    line = re.sub(r"\.(\w+)\((.*?)\)", lambda m: f".{m.group(1)}({escape(renamed[(current, pin)])})", line, 1)
                    edited += 1
            if line.strip() == "endmodule":
                for master, inst, connections in instances:
                    body = ",\n".join(f"    .{pin}({escape(net)})" for pin, net in sorted(connections.items()))
                    out.write(f"  {master} {escape(inst)} (\n{body}\n  );\n")
            out.write(line)
    if edited != len(renamed):
        raise SystemExit(f"FAIL  moved {edited} of {len(renamed)} output connections")
    print(f"eco netlist: {len(instances)} cells and {len(wires)} nets added, {edited} connections moved, wrote {out_path}")


if __name__ == "__main__":
    main()
