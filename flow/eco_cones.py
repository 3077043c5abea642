#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  Changed registers and their logic cones, for the ECO
# ============================================================================

# No tool computes a functional patch, so the ECO copies logic from the
# netlist synthesized from the patched RTL. Registers keep their names in
# both netlists, gate and net names do not. A register changes when it is
# new, or when its next state reads a new register. Its cone is copied back
# to the registers, macros and ports that both netlists share.

import argparse
import glob
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
IDENTIFIER = re.compile(r"^[A-Za-z_]\w*$")
GENERATED = re.compile(r"(^|\.)_\d+_$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(text):
    print(f"eco_cones: FAIL  {text}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# ============================================================================
# Netlists and pin directions
# ============================================================================

def read_directions(lef_files):
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    cells = {}
    inputs = set()
    with open(path) as file:
        text = file.read()
    header, _, body = text.partition(");\n")
    for statement in body.split(";\n"):
        statement = statement.strip()
        if statement.startswith("input"):
            words = statement.split()
            if len(words) == 3:
                high, low = map(int, words[1][1:-1].split(":"))
                inputs.update(f"{words[2]}[{bit}]" for bit in range(low, high + 1))
            else:
                inputs.add(words[1])
            continue
        words = statement.split(None, 2)
        if len(words) < 3 or not words[2].startswith("(") or not IDENTIFIER.match(words[0]):
            continue
        master, name = words[0], plain(words[1])
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(words[2]) if net.strip()}
        cells[name] = (master, pins)
    return cells, inputs


# ============================================================================
# Cones
# ============================================================================

def family(master):
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)


def register_base(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", required=True, nargs="+", help="cell LEF files or patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_files = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    if not lef_files:
        fail("no cell LEF found")
    outputs = read_directions(lef_files)
    start, _ = read_netlist(args.start)
    patched, inputs = read_netlist(args.patched)

    start_registers = {register_base(name) for name, (master, _) in start.items() if SEQUENTIAL.match(master)}
    registers = {name for name, (master, _) in patched.items() if SEQUENTIAL.match(master)}
    new_registers = sorted(name for name in registers if register_base(name) not in start_registers)
    if not new_registers:
        fail("the patched netlist has no new register")

    # Cells that synthesis keeps by name, such as the reset bypass
    # multiplexers, stand in both netlists and are read, not copied
    def kept(cell):
        return not GENERATED.search(cell) and cell in start and family(start[cell][0]) == family(patched[cell][0])

    driver = {}
    for name, (master, pins) in patched.items():
        if master not in outputs:
            fail(f"{master} of {name} is in no LEF")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    # Each cone runs back from a register's D to shared registers, macros
    # and ports. Tie cells are copied with the logic.
    def cone(register):
        cells, frontier, seen = [], [patched[register][1]["D"]], set()
        anchors = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                anchors.add(net)
                continue
            if net not in driver:
                fail(f"net {net} in the cone of {register} has no driver")
            cell, _ = driver[net]
            master, pins = patched[cell]
            if SEQUENTIAL.match(master) or kept(cell):
                anchors.add(net)
                continue
            cells.append(cell)
            frontier.extend(net for pin, net in pins.items() if pin not in outputs[master])
        return cells, anchors

    # Registers whose next state reads a new register, found forward from
    # the new registers' outputs through the logic
    loads = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if pin not in outputs[master]:
                loads.setdefault(net, []).append((name, pin))
    changed = set(new_registers)
    frontier = [net for name in new_registers for pin, net in patched[name][1].items() if pin in outputs[patched[name][0]]]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads.get(net, []):
            master, pins = patched[cell]
            if SEQUENTIAL.match(master):
                if pin == "D":
                    changed.add(cell)
                continue
            frontier.extend(pins[out] for out in outputs[master] if out in pins)
    changed = sorted(changed)

    # ========================================================================
    # Patch description
    # ========================================================================

    cone_cells, anchor_nets = [], set()
    for name in changed:
        cells, anchors = cone(name)
        cone_cells.extend(cell for cell in cells if cell not in cone_cells)
        anchor_nets |= anchors

    def reference(net):
        if net in anchor_nets:
            if net in inputs:
                return f"port:{net}"
            cell, pin = driver[net]
            return f"pin:{cell}:{pin}"
        return f"new:{net}"

    with open(args.out, "w") as file:
        file.write("# generated by flow/eco_cones.py from the patched netlist; not edited by hand\n")
        for name in new_registers:
            master, pins = patched[name]
            file.write(f"register {name} {master}\n")
        for name in changed:
            file.write(f"changed {name} {reference(patched[name][1]['D'])}\n")
        for name in cone_cells:
            master, pins = patched[name]
            file.write(f"cell {name} {master}\n")
            for pin, net in sorted(pins.items()):
                file.write(f"pin {name} {pin} {reference(net)}\n")
        for name in new_registers:
            master, pins = patched[name]
            for pin, net in sorted(pins.items()):
                if pin not in ("D", "CLK"):
                    file.write(f"pin {name} {pin} {reference(net)}\n")

    print(f"eco_cones: {len(new_registers)} new registers ({' '.join(new_registers)})")
    print(f"eco_cones: {len(changed)} changed registers ({' '.join(changed)})")
    print(f"eco_cones: {len(cone_cells)} cells in their cones, {len(anchor_nets)} shared nets read")


if __name__ == "__main__":
    main()
