#!/usr/bin/env python3
"""Maps the gate-level patch of revision 1.2 onto the compact part's spare cells.

Usage: spare_map.py PATCH.txt FINAL.def CELLS.lef AVOID.txt CROWDING_UM OUT_DIR

Writes OUT_DIR/spare_map.json (the connections for compact_eco/scripts/metal_eco.py) and OUT_DIR/spare_map.txt
(the mapping report). Exits 1 on a patch line that it cannot parse, a net or pin that the layout lacks, or a
gate kind with no free spare cell left.
"""
import json
import os
import re
import sys
from collections import defaultdict

KINDS = {
    "inv": ("sg13g2_inv_1", ["inv_0", "inv_1"], ["A"], "Y"),
    "buf4": ("sg13g2_buf_4", ["buf4"], ["A"], "X"),
    "nand2": ("sg13g2_nand2_1", ["nand2_0", "nand2_1"], ["A", "B"], "Y"),
    "nor2": ("sg13g2_nor2_1", ["nor2_0", "nor2_1"], ["A", "B"], "Y"),
    "mux2": ("sg13g2_mux2_1", ["mux2"], ["A0", "A1", "S"], "X"),
    "a21oi": ("sg13g2_a21oi_1", ["a21oi"], ["A1", "A2", "B1"], "Y"),
}
FANOUT_LIMIT = 8
# Added to a cell's distance for each Via1 or Metal2 shape of another net over it (set by the caller)
CROWDING_UM = 0.0


def fail(message):
    print(f"spare_map: {message}")
    sys.exit(1)


# INPUTS
def read_patch(path):
    gates, moves = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "gate" and len(words) >= 4 and words[2] in KINDS:
            net, kind, inputs = words[1], words[2], words[3:]
            if len(inputs) != len(KINDS[kind][2]):
                fail(f"{path}:{number}: {kind} takes {len(KINDS[kind][2])} inputs")
            gates.append({"net": net, "kind": kind, "inputs": inputs})
        elif words[0] == "pin" and len(words) == 4:
            moves.append({"inst": words[1], "pin": words[2], "net": words[3]})
        else:
            fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    return gates, moves


def read_sizes(path):
    sizes, macro = {}, None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = (master, int(x) / units + width / 2, int(y) / units + height / 2)
    nets_text = text[text.index("\nNETS"):text.index("\nEND NETS")]
    nets, pin_net = {}, {}
    for block in nets_text.split("\n    - ")[1:]:
        head = block.split("+", 1)[0]
        name = head.split()[0].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = pins
        for pin in pins:
            pin_net[pin] = name
    return cells, nets, pin_net


# MAPPING
def main():
    global CROWDING_UM
    if len(sys.argv) != 7:
        fail(__doc__.strip().splitlines()[2])
    patch_path, def_path, lef_path, avoid_path, crowding_um, out_dir = sys.argv[1:]
    CROWDING_UM = float(crowding_um)
    avoid = set()
    for line in open(avoid_path):
        words = line.split("#", 1)[0].split()
        if words and words[0] == "cell":
            avoid.add(words[1])
    gates, moves = read_patch(patch_path)
    sizes = read_sizes(lef_path)
    for kind, (master, _, _, _) in KINDS.items():
        if master not in sizes:
            fail(f"{master} not in {lef_path}")
    cells, nets, pin_net = read_def(def_path, sizes)
    new_nets = {gate["net"]: gate for gate in gates}
    if len(new_nets) != len(gates):
        fail("a new net is driven by two gates")
    for net in new_nets:
        if net in nets:
            fail(f"new net {net} is already in the layout")
    for move in moves:
        if move["net"] not in new_nets:
            fail(f"pin {move['inst']}/{move['pin']} moves to {move['net']}, which no gate drives")
        if (move["inst"], move["pin"]) not in pin_net:
            fail(f"pin {move['inst']}/{move['pin']} is not on a net in the layout")
    for gate in gates:
        for net in gate["inputs"]:
            if net not in new_nets and net not in nets:
                fail(f"input net {net} of {gate['net']} is not in the layout")

    # Groups and their free cells
    groups = defaultdict(dict)
    for name, (master, x, y) in cells.items():
        match = re.fullmatch(r"(spare_\d+)_(\w+)", name)
        if match:
            groups[match.group(1)][match.group(2)] = (master, x, y)
    if not groups:
        fail(f"no spare cells in {def_path}")

    def driver(net):
        for inst, pin in nets[net]:
            if inst != "PIN" and (cells.get(inst, ("", 0, 0))[0], pin) in OUTPUTS:
                return inst, pin
        return None

    # The released pins of the patch: drivers of the nets that it reads, and the pins that it drives
    OUTPUTS.update(load_outputs(lef_path))
    released_pins = {}
    for gate in gates:
        for net in gate["inputs"]:
            if net in nets:
                source = driver(net)
                if source is None:
                    fail(f"net {net} has no driving cell")
                released_pins[source] = cells[source[0]][1:]
    for move in moves:
        released_pins[(move["inst"], move["pin"])] = cells[move["inst"]][1:]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Via1 and Metal2 shapes of other nets over each spare cell, which crowd the access to its pins
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import metal_eco
    released_nets = metal_eco.split_def(def_path)[1]
    crowding = metal_eco.Crowding(released_nets)

    crowd = {}
    for group, members in groups.items():
        for slot, (master, x, y) in members.items():
            width, height = sizes[master]
            crowd[f"{group}_{slot}"] = crowding.count((int((x - width / 2) * 1000), int((y - height / 2) * 1000),
                                                       int((x + width / 2) * 1000), int((y + height / 2) * 1000)))

    group_place = {group: centre([(x, y) for _, x, y in members.values()]) for group, members in groups.items()}
    group_rank = sorted(groups, key=lambda g: (sum(distance(group_place[g], p) for p in released_pins.values())
                                               / len(released_pins), g))

    # Each gate goes to the free cell of its kind nearest the centre of what it connects to. Gates that connect
    # only to other gates take their neighbours' places, so the pass is repeated until no gate moves.
    loads = defaultdict(list)
    for gate in gates:
        for pin, net in zip(KINDS[gate["kind"]][2], gate["inputs"]):
            loads[net].append((gate["net"], pin))
    for move in moves:
        loads[move["net"]].append(("pin", move))

    def wanted(gate, placed):
        points = []
        for net in gate["inputs"]:
            if net in new_nets:
                if net in placed:
                    points.append(placed[net][1])
            else:
                points.append(cells[driver(net)[0]][1:])
        for load, pin in loads[gate["net"]]:
            if load == "pin":
                points.append(cells[pin["inst"]][1:])
            elif load in placed:
                points.append(placed[load][1])
        return centre(points) if points else None

    placed = {}
    for sweep in range(20):
        moved = 0
        order = sorted(gates, key=lambda g: (len(KINDS[g["kind"]][1]), g["net"]))
        taken = {cell for cell, _ in placed.values()}
        for gate in order:
            target = wanted(gate, placed)
            if target is None:
                continue
            master, slots, _, _ = KINDS[gate["kind"]]
            own = placed.get(gate["net"], (None, None))[0]
            best = None
            for group in group_rank:
                for slot in slots:
                    cell = f"{group}_{slot}"
                    if cell not in cells or cell in avoid or (cell in taken and cell != own):
                        continue
                    place = cells[cell][1:]
                    cost = distance(place, target) + CROWDING_UM * crowd[cell]
                    if best is None or cost < best[0] - 1e-6 or (cell == own and cost <= best[0] + 1e-6):
                        best = (cost, cell, place)
            if best is None:
                fail(f"no free {master} left for {gate['net']}")
            if best[1] != own:
                moved += 1
                taken.discard(own)
                taken.add(best[1])
                placed[gate["net"]] = (best[1], best[2])
        if moved == 0 and len(placed) == len(gates):
            break
    else:
        fail("the mapping did not settle in 20 sweeps")

    # OUTPUTS
    cell_of = {net: cell for net, (cell, _) in placed.items()}
    plan = {"connections": [], "moves": []}
    for gate in gates:
        cell = cell_of[gate["net"]]
        _, _, pins, output = KINDS[gate["kind"]]
        plan["connections"].append([cell, output, gate["net"]])
        for pin, net in zip(pins, gate["inputs"]):
            plan["connections"].append([cell, pin, net])
    for move in moves:
        plan["moves"].append([move["inst"], move["pin"], move["net"], pin_net[(move["inst"], move["pin"])]])
    with open(f"{out_dir}/spare_map.json", "w") as out:
        json.dump(plan, out, indent=1)
        out.write("\n")

    report = open(f"{out_dir}/spare_map.txt", "w")

    def say(line=""):
        report.write(line + "\n")

    say("# Generated by compact_eco/scripts/spare_map.py from compact_eco/patch_1v2.txt and the compact part's")
    say("# final DEF. Distances are Manhattan, in um, between cell centres. A cell's cost is its distance plus")
    say(f"# {CROWDING_UM:.0f} um for each Via1 or Metal2 shape of another net over it.")
    say()
    say(f"patch: {len(gates)} gates, {len(moves)} released pins moved, {len(released_pins)} released pins")
    say(f"spare cells left out by name: {' '.join(sorted(avoid)) if avoid else 'none'}")
    used = defaultdict(list)
    for gate in gates:
        used[re.match(r"spare_\d+", cell_of[gate["net"]]).group()].append(gate)
    say()
    say("groups ranked by mean distance from the patch's released pins")
    say(f"{'group':10} {'x':>8} {'y':>8} {'mean':>8} {'used':>5}")
    for group in group_rank:
        x, y = group_place[group]
        mean = sum(distance(group_place[group], p) for p in released_pins.values()) / len(released_pins)
        if mean > 1200 and not used.get(group):
            continue
        say(f"{group:10} {x:8.1f} {y:8.1f} {mean:8.1f} {len(used.get(group, [])):5d}")
    say()
    say("cells used, with the distance to each pin that they drive")
    for group in group_rank:
        if group not in used:
            continue
        say(f"{group}")
        for gate in used[group]:
            cell = cell_of[gate["net"]]
            place = cells[cell][1:]
            targets = []
            for load, pin in loads[gate["net"]]:
                if load == "pin":
                    targets.append(f"{pin['inst']}/{pin['pin']} {distance(place, cells[pin['inst']][1:]):.0f}")
                else:
                    targets.append(f"{cell_of[load]}/{pin} {distance(place, placed[load][1]):.0f}")
            say(f"  {cell:22} {gate['kind']:5} -> {gate['net']}: {', '.join(targets)}"
                f"{f' (crowded by {crowd[cell]})' if crowd[cell] else ''}")
        left = [slot for slot in sorted(groups[group]) if not slot.startswith(("tie", "flop"))
                and f"{group}_{slot}" not in cell_of.values()]
        say(f"  left: {' '.join(left) if left else 'none'}")
    say()
    say(f"released nets that gain pins, counted against the fanout limit of {FANOUT_LIMIT}")
    say(f"{'net':46} {'driver':28} {'before':>6} {'after':>6}")
    worst = 0
    for net in sorted(n for n in loads if n not in new_nets):
        before = len(nets[net]) - 1
        moved_away = sum(1 for move in moves if pin_net[(move["inst"], move["pin"])] == net)
        after = before - moved_away + len(loads[net])
        worst = max(worst, after)
        source = driver(net)
        say(f"{net:46} {source[0] + '/' + source[1]:28} {before:6d} {after:6d}")
    for net in sorted({pin_net[(move["inst"], move["pin"])] for move in moves} - set(loads)):
        before = len(nets[net]) - 1
        after = before - sum(1 for move in moves if pin_net[(move["inst"], move["pin"])] == net)
        say(f"{net:46} {'/'.join(driver(net)):28} {before:6d} {after:6d}")
    say()
    say("new nets")
    for gate in gates:
        count = len(loads[gate["net"]])
        worst = max(worst, count)
        say(f"  {gate['net']:32} {cell_of[gate['net']]:22} {count} pins")
    report.close()
    print(open(f"{out_dir}/spare_map.txt").read(), end="")
    if worst > FANOUT_LIMIT:
        fail(f"a net drives {worst} pins, above the limit of {FANOUT_LIMIT}")


OUTPUTS = set()


def load_outputs(path):
    outputs, macro, pin, direction = set(), None, None, None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "DIRECTION" and pin:
            if words[1].startswith("OUTPUT"):
                outputs.add((macro, pin))
    return outputs


if __name__ == "__main__":
    main()
