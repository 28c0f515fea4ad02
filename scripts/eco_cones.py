#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists.

Compares the netlist of the frozen design with the one synthesized from the patched RTL. Each net is hashed by
structure down to registers, ports and macro outputs, which keep their names in both netlists, while gates and
inner nets do not. An endpoint (a register or clock gate input, a macro input or an output port) whose hash
differs is changed, and a register found only in the new netlist is added. The patch holds the cells of the
changed and added cones, down to nets whose structure the frozen netlist has and whose driver the routed
database still holds, and is written as a Tcl file for flow/eco1.tcl.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
TRANSPARENT = ("BUFx",)

instance_re = re.compile(r"^\s+(\\\$\S+|[A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
pin_re = re.compile(r"^\s+\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def split_concat(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        self.ports_in = set()
        self.ports_out = set()
        widths = {}
        current = None
        with open(path) as source:
            for line in source:
                match = re.match(r"^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match and current is None:
                    name = net_name(match.group(5))
                    bits = [name] if not match.group(2) else \
                        [f"{name}[{i}]" for i in range(int(match.group(4)), int(match.group(3)) + 1)]
                    (self.ports_in if match.group(1) == "input" else self.ports_out).update(bits)
                    if match.group(2):
                        widths[name] = (int(match.group(3)), int(match.group(4)))
                    continue
                if current is None:
                    match = instance_re.match(line)
                    if match and match.group(1) not in ("wire", "input", "output", "module", "assign"):
                        current = (net_name(match.group(2)), net_name(match.group(1)), {})
                    elif line.strip().startswith("assign"):
                        self.assign(line.strip(), widths)
                    else:
                        match = re.match(r"^\s+wire\s+\[(\d+):(\d+)\]\s+(\S+)\s*;", line)
                        if match:
                            widths[net_name(match.group(3))] = (int(match.group(1)), int(match.group(2)))
                    continue
                if line.strip() == ");":
                    name, master, pins = current
                    self.cells[name] = (master, pins)
                    current = None
                    continue
                match = pin_re.match(line)
                if not match:
                    raise SystemExit(f"eco_cones: unparsed line in {path}: {line.strip()}")
                nets = split_concat(match.group(2))
                pin = match.group(1)
                if len(nets) == 1:
                    current[2][pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        current[2][f"{pin}[{index}]"] = net
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.hashes = {}

    def assign(self, line, widths):
        # constant and bit-copy assignments to ports, each bit a transparent buffer
        match = re.match(r"^assign\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[(\d+)(:(\d+))?\])?\s*=\s*(.*);$", line)
        if not match:
            raise SystemExit(f"eco_cones: assign statement not handled: {line}")
        name = net_name(match.group(1))
        if match.group(2) is None:
            high, low = widths.get(name, (None, None))
        else:
            high = int(match.group(3))
            low = int(match.group(5)) if match.group(5) else high
        targets = [name] if high is None else [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        value = match.group(6).strip()
        constant = re.match(r"^(\d+)'b([01]+)$", value)
        if constant:
            sources = [f"1'b{bit}" for bit in constant.group(2).rjust(len(targets), "0")[-len(targets):]]
        else:
            sources = split_concat(value)
        if len(sources) != len(targets):
            raise SystemExit(f"eco_cones: assign widths differ: {line}")
        for target, source in zip(targets, sources):
            self.cells[f"assign:{target}"] = ("BUFx_assign", {"A": source, "Y": target})

    def kind(self, cell):
        master = self.cells[cell][0]
        if master.startswith("fakeram"):
            return "macro"
        if master.startswith(SEQUENTIAL) or (master.startswith("$_") and ("DFF" in master or "LATCH" in master)):
            return "sequential"
        return "gate"

    def hash(self, net):
        # iterative, since cones are deep
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1", "1'bx", "1'h0", "1'h1"):
                self.hashes[top] = digest("const", top[-1])
                stack.pop()
                continue
            if top not in self.driver:
                if top in self.ports_in:
                    self.hashes[top] = digest("port", top)
                else:
                    raise SystemExit(f"eco_cones: net {top} has no driver")
                stack.pop()
                continue
            cell, pin = self.driver[top]
            if self.kind(cell) != "gate":
                self.hashes[top] = digest("leaf", cell, pin)
                stack.pop()
                continue
            master, pins = self.cells[cell]
            inputs = [(p, n) for p, n in sorted(pins.items()) if p.split("[")[0] not in OUTPUT_PINS]
            missing = [n for _, n in inputs if n not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            if master.startswith(TRANSPARENT):
                self.hashes[top] = self.hashes[inputs[0][1]]
            else:
                self.hashes[top] = digest(base_function(master), pin, *canonical(master, inputs, self.hashes))
            stack.pop()
        return self.hashes[net]

    def endpoints(self):
        # every input pin of a sequential cell or macro, and every output port
        for cell, (master, pins) in self.cells.items():
            if self.kind(cell) == "gate":
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    yield (cell, pin), net
        for port in self.ports_out:
            yield ("port", port), port


def digest(*parts):
    return hashlib.blake2b("|".join(parts).encode(), digest_size=12).hexdigest()


def canonical(master, inputs, hashes):
    # synthesis may swap like pins between runs: inputs of one group (A1, A2) are interchangeable, and so are
    # groups of one size in these families, so both are sorted
    if not SYMMETRIC.match(base_function(master)):
        return [f"{pin}={hashes[net]}" for pin, net in inputs]
    groups = defaultdict(list)
    for pin, net in inputs:
        groups[re.match(r"[A-Z]+", pin).group(0)].append(hashes[net])
    return sorted(",".join(sorted(group)) for group in groups.values())


SYMMETRIC = re.compile(r"^(\$_)?(AND|OR|NAND|NOR|XOR|XNOR|MAJ|AO|OA|AOI|OAI)[0-9]*_?$")


def base_function(master):
    # AND2x2_ASAP7_75t_L and AND2x4_ASAP7_75t_SL do the same
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("frozen_generic")
    parser.add_argument("patched_generic")
    parser.add_argument("database_cells", help="name and master of each cell in the routed database")
    parser.add_argument("out_tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    patched = Netlist(args.patched)
    database = {}
    with open(args.database_cells) as source:
        for line in source:
            name, master = line.split()
            database[name.replace("\\", "")] = master

    # changed and added registers, found on the generic netlists, before technology mapping, since the mapped
    # netlists differ in structure far from the change
    frozen_generic = Netlist(args.frozen_generic)
    patched_generic = Netlist(args.patched_generic)
    frozen_endpoints = dict(frozen_generic.endpoints())
    changed_cells, added_registers = set(), []
    for key, net in sorted(patched_generic.endpoints()):
        cell = key[0]
        if key not in frozen_endpoints:
            if cell != "port" and cell in frozen_generic.cells and frozen_generic.kind(cell) == "sequential":
                changed_cells.add(cell)
                continue
            if cell == "port" or cell in frozen_generic.cells:
                raise SystemExit(f"eco_cones: endpoint {key} is new on an existing cell or port")
            if patched_generic.kind(cell) != "sequential":
                raise SystemExit(f"eco_cones: added {patched_generic.kind(cell)} {cell} is not handled")
            if cell not in added_registers:
                added_registers.append(cell)
            continue
        # a register's generic type holds its reset value and enable polarity
        if cell != "port" and patched_generic.cells[cell][0] != frozen_generic.cells[cell][0]:
            changed_cells.add(cell)
        elif patched_generic.hash(net) != frozen_generic.hash(frozen_endpoints[key]):
            if cell == "port" or key[1] in ("C", "CLK", "clk"):
                raise SystemExit(f"eco_cones: changed endpoint {cell}/{key[1]} is an output port or a clock")
            changed_cells.add(cell)
    for key in frozen_endpoints:
        if key[0] != "port" and key[0] not in patched_generic.cells:
            raise SystemExit(f"eco_cones: {key[0]} is removed by the patch, which is not handled")

    # their data inputs in the mapped netlist
    changed, same_structure = [], []
    for cell in sorted(changed_cells):
        if cell not in patched.cells or cell not in frozen.cells:
            raise SystemExit(f"eco_cones: changed register {cell} is missing from a mapped netlist")
        if cell not in database:
            raise SystemExit(f"eco_cones: changed register {cell} is not in the database")
        for pin, net in sorted(patched.cells[cell][1].items()):
            if pin in ("CLK", "SE") or pin.split("[")[0] in OUTPUT_PINS:
                continue
            # the generic netlists can differ where the function does not, and then the mapped ones agree
            if patched.hash(net) == frozen.hash(frozen.cells[cell][1][pin]):
                same_structure.append(f"{cell}/{pin}")
                continue
            changed.append(((cell, pin), net))
    for register in added_registers:
        if register not in patched.cells:
            raise SystemExit(f"eco_cones: added register {register} is missing from the mapped netlist")

    # nets of the frozen netlist whose driver the database still holds, by hash
    reusable = {}
    for net, (cell, pin) in frozen.driver.items():
        kind = frozen.kind(cell)
        master = frozen.cells[cell][0]
        if kind == "gate" and master.startswith(TRANSPARENT):
            continue
        if cell not in database:
            continue
        if kind == "gate" and base_function(database[cell]) != base_function(master):
            continue
        reusable.setdefault(frozen.hash(net), (cell, pin))
    for port in frozen.ports_in:
        reusable.setdefault(frozen.hash(port), ("port", port))

    # copy the cones
    new_cells = {}
    net_refs = {}
    counter = [0]

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        driver = patched.driver.get(net)
        if driver and driver[0] in added_registers:
            reference_value = ("new", f"{args.prefix}_{net_label(driver[0])}")
        elif patched.hash(net) in reusable and not (driver and driver[0] in added_registers):
            cell, pin = reusable[patched.hash(net)]
            reference_value = ("port", pin) if cell == "port" else ("pin", cell, pin)
        elif driver is None:
            raise SystemExit(f"eco_cones: net {net} has no driver and no match")
        elif patched.kind(driver[0]) != "gate":
            raise SystemExit(f"eco_cones: {driver[0]} drives {net} but is not in the database")
        elif patched.cells[driver[0]][0].startswith(TRANSPARENT):
            # synthesis buffers are left to the repair
            reference_value = reference(patched.cells[driver[0]][1]["A"])
            net_refs[net] = reference_value
            return reference_value
        else:
            counter[0] += 1
            reference_value = ("new", f"{args.prefix}_net{counter[0]}")
        net_refs[net] = reference_value
        if reference_value[0] == "new" and driver and driver[0] not in added_registers:
            copy_cell(driver[0])
        return reference_value

    def copy_cell(cell):
        if cell in new_cells:
            return
        master, pins = patched.cells[cell]
        new_cells[cell] = None
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append((pin, None, net))
        new_cells[cell] = (f"{args.prefix}_{len(new_cells)}", master, connections)
        for pin, _, net in connections:
            if pin.split("[")[0] not in OUTPUT_PINS:
                reference(net)

    for _, net in changed:
        reference(net)
    for register in added_registers:
        for pin, net in patched.cells[register][1].items():
            if pin not in ("CLK",) and pin.split("[")[0] not in OUTPUT_PINS:
                reference(net)

    # output
    def tcl_ref(ref):
        return "{" + " ".join(ref) + "}"

    with open(args.out_tcl, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.frozen} and {args.patched}\n")
        out.write("set eco_cells {\n")
        for cell, (name, master, connections) in new_cells.items():
            pins = []
            for pin, _, net in connections:
                if pin.split("[")[0] in OUTPUT_PINS:
                    ref = net_refs.get(net)
                    if ref is None:
                        # an output that nothing in the patch reads still gets its own net
                        counter[0] += 1
                        ref = ("new", f"{args.prefix}_net{counter[0]}")
                        net_refs[net] = ref
                else:
                    ref = net_refs[net]
                pins.append(f"{{{pin} {tcl_ref(ref)}}}")
            out.write(f"  {{{name} {master} {{{' '.join(pins)}}} {{{cell}}}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for (cell, pin), net in changed:
            out.write(f"  {{{{{cell}}} {pin} {tcl_ref(net_refs[net])}}}\n")
        out.write("}\nset eco_registers {\n")
        for register in added_registers:
            master, pins = patched.cells[register]
            clock = pins["CLK"]
            clock_driver = patched.driver.get(clock)
            clock_ref = ("port", clock) if clock_driver is None else ("pin", *clock_driver)
            data = net_refs[pins["D"]]
            output = net_refs.get(pins["QN"], ("new", f"{args.prefix}_{net_label(register)}"))
            out.write(f"  {{{{{register}}} {master} {tcl_ref(clock_ref)} {tcl_ref(data)} {tcl_ref(output)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"registers whose generic logic changed {len(changed_cells)}\n")
        report.write(f"  of their inputs, with the frozen mapped structure {len(same_structure)}, left as they are\n")
        for name in same_structure:
            report.write(f"    same {name}\n")
        report.write(f"  with a new mapped structure {len(changed)}, given new cones\n")
        for (cell, pin), _ in changed:
            report.write(f"    changed {cell}/{pin}\n")
        report.write(f"added registers {len(added_registers)}\n")
        for register in added_registers:
            report.write(f"  added {register} {patched.cells[register][0]}\n")
        report.write(f"patch cells {len(new_cells)} (added registers apart)\n")
        masters = defaultdict(int)
        for _, master, _ in new_cells.values():
            masters[master] += 1
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            report.write(f"  {master} {count}\n")
        reused = sum(1 for ref in net_refs.values() if ref[0] == "pin")
        report.write(f"nets taken from the database {reused}\n")
    print(open(args.report).read())


def net_label(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
