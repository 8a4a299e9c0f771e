#!/usr/bin/env python3
"""DEF edits of the metal-only change.

Usage:
  metal_eco.py patch RELEASED.def PLAN.json PIN_BOXES.txt AVOID.txt PATCHED.def SCRATCH.def BRANCHES.json
  metal_eco.py splice PATCHED.def ROUTED_SCRATCH.def BRANCHES.json ROUTER_DRC.rpt FINAL.def

patch moves the planned pins, connects the spare cells and cuts the wiring that led only to a pin that moved,
within Metal1 to Metal3, into PATCHED.def. SCRATCH.def is the routing problem: every released net's wiring
FIXED, each new load of a released net on a branch net of its own with the released pin nearest to it, and
the new nets unrouted. splice adds the routed branches to their released nets and the new nets' wiring to
PATCHED.def. Both fail on anything they cannot parse and on wiring outside Metal1 to Metal3.
"""
import json
import re
import sys
from collections import defaultdict

REDRAWN = {"Metal1", "Metal2", "Metal3", "Via1", "Via2"}
PIN_LAYERS = {"Metal1", "Via1", "Metal2", "Via2"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
TIE_NET = re.compile(r"spare_\d+_(low|high)")
METAL = re.compile(r"Metal(\d)$")
VIA = re.compile(r"[Vv]ia(\d)")


def fail(message):
    print(f"metal_eco: FAIL {message}")
    sys.exit(1)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name.replace("\\", "")


# DEF NETS
class Net:
    def __init__(self, text):
        text = text.strip()
        if text.endswith(";"):
            text = text[:-1].rstrip()
        if text.startswith("- "):
            text = text[2:]
        self.text = text
        head, _, rest = text.partition("+")
        words = head.split()
        self.name = unescape(words[0])
        self.pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        self.attributes = "+" + rest if rest else ""
        match = re.search(r"\+ (ROUTED|FIXED) (.*?)(?=\n\s*\+ (?!ROUTED|FIXED)|\s*$)", self.attributes, re.S)
        self.chunks = []
        self.other = self.attributes
        if match:
            self.chunks = [chunk.strip() for chunk in re.split(r"\s+NEW\s+", match.group(2).strip())]
            self.other = self.attributes[:match.start()] + self.attributes[match.end():]
        self.changed = False

    def write(self, wire_type="ROUTED"):
        if not self.changed and wire_type == "ROUTED":
            return "- " + self.text
        lines = ["- " + escape(self.name) + " " + " ".join(f"( {escape(i)} {p} )" for i, p in self.pins)
                 + " " + self.other.strip()]
        for index, chunk in enumerate(self.chunks):
            lines.append(("+ " + wire_type + " " if index == 0 else "NEW ") + chunk)
        return "\n      ".join(lines)


def split_def(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = re.split(r"(?m)^    (?=- )", body)
    if entries[0].strip():
        fail(f"{path}: text before the first net")
    nets = [Net(entry) for entry in entries[1:]]
    return text[:start + 1], nets, text[end + 1:]


def join_def(head, nets, tail, wire_types=None):
    out = [re.sub(r"(?m)^NETS \d+ ;", "", head).rstrip("\n") + "\n", f"NETS {len(nets)} ;\n"]
    for net in nets:
        out.append("    " + net.write((wire_types or {}).get(net.name, "ROUTED")) + " ;\n")
    out.append(tail)
    return "".join(out)


# WIRING AS A GRAPH
def parse_chunk(chunk):
    """Items of one routing statement: ('seg', layer, p1, p2), ('via', name, p, bottom, top), ('rect', layer, p, box)."""
    tokens = re.findall(r"\(\s*[^)]*\)|\S+", chunk)
    if not tokens or not METAL.match(tokens[0]):
        fail(f"routing statement '{chunk}' does not start with a metal layer")
    layer, previous, items = tokens[0], None, []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            values = token.strip("()").split()
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if previous is not None and point != previous:
                if x != previous[0] and y != previous[1]:
                    fail(f"diagonal segment in '{chunk}'")
                items.append(("seg", layer, previous, point))
            previous = point
        elif token == "RECT":
            box = tuple(int(v) for v in tokens[index + 1].strip("()").split())
            items.append(("rect", layer, previous, box))
            index += 1
        elif token == "MASK":
            index += 1
        elif VIA.match(token):
            level = int(VIA.match(token).group(1))
            bottom, top = f"Metal{level}", f"Metal{level + 1}"
            if layer not in (bottom, top):
                fail(f"via {token} on {layer} in '{chunk}'")
            items.append(("via", token, previous, bottom, top))
            layer = top if layer == bottom else bottom
        else:
            fail(f"cannot parse '{token}' in '{chunk}'")
        index += 1
    return items


def item_layers(item):
    if item[0] == "via":
        return {f"Via{VIA.match(item[1]).group(1)}"}
    return {item[1]}


def write_item(item):
    if item[0] == "seg":
        return f"{item[1]} ( {item[2][0]} {item[2][1]} ) ( {item[3][0]} {item[3][1]} )"
    if item[0] == "via":
        return f"{item[3]} ( {item[2][0]} {item[2][1]} ) {item[1]}"
    return f"{item[1]} ( {item[2][0]} {item[2][1]} ) RECT ( {' '.join(map(str, item[3]))} )"


def cut_tails(net, gone_boxes, kept_boxes, driver_boxes):
    """Cuts a net's wiring away from the pins in gone_boxes, within the redrawn layers.

    Every piece below Metal3 with an end over such a pin goes, then every piece left dangling by that, back to
    a branch point, a pin that stays or a piece on a held layer. Returns the number of pieces cut and, as
    indices into kept_boxes, one pin of each piece of wiring that no longer reaches the driver's pin and each
    kept pin left without wiring.
    """
    items = []
    for chunk_index, chunk in enumerate(net.chunks):
        for item in parse_chunk(chunk):
            items.append([chunk_index, item])
    # Split segments at every node that lies on them, so that T-junctions are graph nodes
    nodes_by_layer = defaultdict(set)
    for _, item in items:
        if item[0] == "seg":
            nodes_by_layer[item[1]].update([item[2], item[3]])
        elif item[0] == "via":
            nodes_by_layer[item[3]].add(item[2])
            nodes_by_layer[item[4]].add(item[2])
        else:
            nodes_by_layer[item[1]].add(item[2])
    pieces = []
    for chunk_index, item in items:
        if item[0] != "seg":
            pieces.append((chunk_index, item))
            continue
        layer, (x1, y1), (x2, y2) = item[1], item[2], item[3]
        inner = sorted(p for p in nodes_by_layer[layer]
                       if min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2))
        if (x1, y1) > (x2, y2):
            inner.reverse()
        for a, b in zip(inner, inner[1:]):
            pieces.append((chunk_index, ("seg", layer, a, b)))
    edges = defaultdict(set)

    def ends(piece):
        item = piece[1]
        if item[0] == "seg":
            return [(item[1], item[2]), (item[1], item[3])]
        if item[0] == "via":
            return [(item[3], item[2]), (item[4], item[2])]
        return [(item[1], item[2])]

    for index, piece in enumerate(pieces):
        for node in ends(piece):
            edges[node].add(index)

    def over(node, box):
        _, x0, y0, x1, y1 = box
        return x0 <= node[1][0] <= x1 and y0 <= node[1][1] <= y1

    def on_pin(node, boxes):
        return any(box[0] == node[0] and over(node, box) for box in boxes)

    # Pieces that end over a pin that leaves, on any redrawn layer
    removed = set()
    work = []
    for index, piece in enumerate(pieces):
        if item_layers(piece[1]) <= PIN_LAYERS and any(over(node, box) for node in ends(piece) for box in gone_boxes):
            removed.add(index)
            work.extend(ends(piece))
    # Then what they leave dangling
    while work:
        node = work.pop()
        if on_pin(node, kept_boxes):
            continue
        live = [index for index in edges[node] if index not in removed and pieces[index][1][0] != "rect"]
        if len(live) != 1:
            continue
        index = live[0]
        if not item_layers(pieces[index][1]) <= REDRAWN:
            continue
        # The Metal3 segment on a Via3 that stays is kept, or the via's pad alone breaks Metal3's minimum area
        if pieces[index][1][0] == "seg" and pieces[index][1][1] == "Metal3" and any(
                not item_layers(pieces[other][1]) <= REDRAWN for end in ends(pieces[index]) for other in edges[end]):
            continue
        removed.add(index)
        work.extend(ends(pieces[index]))
    # Patches whose node lost all its wiring go too
    for index, piece in enumerate(pieces):
        if piece[1][0] == "rect":
            node = ends(piece)[0]
            if all(other in removed or pieces[other][1][0] == "rect" for other in edges[node]):
                removed.add(index)

    # Kept pins that no longer reach the pin of the biggest remaining piece of wiring
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for index, piece in enumerate(pieces):
        if index not in removed:
            first, *rest = ends(piece)
            for other in rest:
                parent[find(other)] = find(first)
    groups = defaultdict(set)
    for box_index, box in enumerate(kept_boxes):
        for node in edges:
            if node[0] == box[0] and over(node, box) and any(i not in removed for i in edges[node]):
                groups[find(node)].add(box_index)
    driver_groups = {find(node) for node in edges for box in driver_boxes
                     if node[0] == box[0] and over(node, box) and any(i not in removed for i in edges[node])}
    joined = set().union(*(groups[group] for group in driver_groups))
    # One pin of each piece of wiring cut off from the driver, and each kept pin left with no wiring at all
    orphans = []
    for group, members in sorted(groups.items(), key=lambda item: min(item[1])):
        if group not in driver_groups:
            orphans.append(min(members))
    wired = set().union(*groups.values()) if groups else set()
    orphans += [index for index in range(len(kept_boxes))
                if index not in wired and index not in joined and kept_boxes[index] not in driver_boxes]

    if removed:
        touched = {pieces[index][0] for index in removed}
        chunks = [chunk for chunk_index, chunk in enumerate(net.chunks) if chunk_index not in touched]
        for index, piece in enumerate(pieces):
            if piece[0] in touched and index not in removed:
                chunks.append(write_item(piece[1]))
        net.chunks = chunks
        net.changed = True
    return len(removed), orphans


# CROWDING
class Crowding:
    """Via1 and Metal2 shapes of the released wiring on a 5 um grid, to count those of other nets over a cell."""

    STEP = 5000

    def __init__(self, nets):
        self.grid = defaultdict(list)
        for net in nets:
            for chunk in net.chunks:
                for item in parse_chunk(chunk):
                    if item[0] == "via" and item[1].startswith("Via1"):
                        x, y = item[2]
                        self.add(net.name, x, y, x, y)
                    elif item[0] == "seg" and item[1] == "Metal2":
                        (x1, y1), (x2, y2) = item[2], item[3]
                        self.add(net.name, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def add(self, name, x0, y0, x1, y1):
        shape = (name, x0, y0, x1, y1)
        for gx in range(x0 // self.STEP, x1 // self.STEP + 1):
            for gy in range(y0 // self.STEP, y1 // self.STEP + 1):
                self.grid[(gx, gy)].append(shape)

    def count(self, box, own=()):
        x0, y0, x1, y1 = box
        found = set()
        for gx in range(x0 // self.STEP, x1 // self.STEP + 1):
            for gy in range(y0 // self.STEP, y1 // self.STEP + 1):
                for shape in self.grid.get((gx, gy), []):
                    name, a, b, c, d = shape
                    if name not in own and not name.startswith("spare_") and a <= x1 and c >= x0 and b <= y1 and d >= y0:
                        found.add(shape)
        return len(found)


# PATCH
def cut_net_names(released_path, plan_path, out_path):
    """The nets that lose a pin: those of the moved pins and the ties of the spare inputs."""
    _, nets, _ = split_def(released_path)
    pin_net = {pin: net.name for net in nets for pin in net.pins}
    plan = json.load(open(plan_path))
    names = {old for _, _, _, old in plan["moves"]}
    names.update(pin_net[(inst, pin)] for inst, pin, _ in plan["connections"] if (inst, pin) in pin_net)
    open(out_path, "w").write("\n".join(sorted(names)) + "\n")


def read_boxes(path):
    boxes = defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) != 8 or words[0] != "box":
            fail(f"{path}: cannot parse '{line.strip()}'")
        boxes[(unescape(words[1]), words[2])].append((words[3], *map(int, words[4:])))
    return boxes


def patch(released_path, plan_path, boxes_path, avoid_path, patched_path, scratch_path, branches_path):
    avoid = set()
    for line in open(avoid_path):
        words = line.split("#", 1)[0].split()
        if words and words[0] == "anchor":
            avoid.add((words[1], words[2]))
    head, nets, tail = split_def(released_path)
    released_nets = [Net(net.write()) for net in nets]
    by_name = {net.name: net for net in nets}
    plan = json.load(open(plan_path))
    boxes = read_boxes(boxes_path)
    components = {}
    cell_boxes = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             head, re.M):
        components[unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    for inst, pin in [pin for net in nets for pin in net.pins]:
        if inst != "PIN" and inst not in cell_boxes:
            x, y = components[inst]
            cell_boxes[inst] = (x, y, x + 5000, y + 3780)
    for inst, pin, *_ in plan["connections"]:
        x, y = components[inst]
        cell_boxes.setdefault(inst, (x, y, x + 5000, y + 3780))
    pin_net = {}
    for net in nets:
        for pin in net.pins:
            pin_net[pin] = net.name

    # Pins that leave their net: the moved released pins and the spare inputs on their ties
    leaving = defaultdict(list)
    arriving = defaultdict(list)
    for inst, pin, new, old in plan["moves"]:
        if pin_net.get((inst, pin)) != old:
            fail(f"{inst}/{pin} is not on {old}")
        leaving[old].append((inst, pin))
        arriving[new].append((inst, pin))
    for inst, pin, net in plan["connections"]:
        old = pin_net.get((inst, pin))
        if old is not None:
            if not old.startswith("spare_"):
                fail(f"spare pin {inst}/{pin} is on {old}, not on a tie net")
            leaving[old].append((inst, pin))
        arriving[net].append((inst, pin))
    cuts = {}
    branch_loads = defaultdict(list)
    rejoined = {}
    redrawn = []
    for old, pins in leaving.items():
        net = by_name[old]
        # A spare group's tie net runs through the inputs that it ties. Where it lies in Metal1 to Metal3 alone
        # it is redrawn whole: cut at the used inputs, it left pieces over them or cut off other tied inputs.
        layers = {layer for chunk in net.chunks for item in parse_chunk(chunk) for layer in item_layers(item)}
        if TIE_NET.fullmatch(old) and layers <= REDRAWN:
            net.pins = [pin for pin in net.pins if pin not in pins]
            net.chunks = []
            net.changed = True
            redrawn.append(old)
            cuts[old] = 0
            rejoined[old] = []
            continue
        gone = [box for pin in pins for box in boxes.get(pin, [])]
        if len(gone) == 0:
            fail(f"no pin boxes for the pins leaving {old}")
        net.pins = [pin for pin in net.pins if pin not in pins]
        kept_pins = [pin for pin in net.pins for _ in boxes.get(pin, [])]
        kept = [box for pin in net.pins for box in boxes.get(pin, [])]
        drivers = [box for pin in net.pins if pin[1] in OUTPUT_PINS for box in boxes.get(pin, [])]
        if not drivers:
            fail(f"no driver pin of {old} among its pins")
        cuts[old], orphans = cut_tails(net, gone, kept, drivers)
        # A kept pin cut off from its net's wiring is joined again as a branch
        lost = sorted({kept_pins[index] for index in orphans})
        if len(lost) == len(net.pins) and net.chunks:
            fail(f"no pin of {old} is left on its wiring")
        branch_loads[old] += lost
        rejoined[old] = [list(pin) for pin in lost]
        net.changed = True
    new_nets = []
    for name, pins in arriving.items():
        if name in by_name:
            net = by_name[name]
            net.pins += pins
            net.changed = True
            branch_loads[name] += pins
        else:
            net = Net(f"{escape(name)} " + " ".join(f"( {escape(i)} {p} )" for i, p in pins) + " + USE SIGNAL")
            net.changed = True
            nets.append(net)
            by_name[name] = net
            new_nets.append(name)
    patched_text = join_def(head, nets, tail)

    # Routing problem: released wiring fixed, each branch anchored on the nearest released pin whose cell
    # is clear of other nets' Via1 and Metal2
    crowding = Crowding(released_nets)
    branches = {}
    scratch = []
    for net in nets:
        if branch_loads.get(net.name):
            loads = branch_loads[net.name]
            released = [pin for pin in net.pins if pin not in loads and pin not in avoid]
            if not released:
                fail(f"{net.name} has no pin on its wiring to branch from")
            centre = [sum(components[i][k] for i, _ in loads) / len(loads) for k in (0, 1)]

            # Nearest, with 150 um added for each Via1 or Metal2 shape of another net over the pin's cell
            def cost(pin):
                distance = abs(components[pin[0]][0] - centre[0]) + abs(components[pin[0]][1] - centre[1])
                return distance + 150000 * crowding.count(cell_boxes[pin[0]], {net.name}), pin

            anchor = min(released, key=cost)
            branch = f"r12_branch_{len(branches)}"
            branches[branch] = {"net": net.name, "anchor": list(anchor), "loads": [list(p) for p in loads]}
            held = Net(net.write())
            held.pins = [pin for pin in released if pin != anchor]
            held.changed = True
            scratch.append(held)
            extra = Net(f"{branch} " + " ".join(f"( {escape(i)} {p} )" for i, p in [anchor] + loads)
                        + " + USE SIGNAL")
            extra.changed = True
            scratch.append(extra)
        else:
            scratch.append(net)
    wire_types = {net.name: "FIXED" for net in scratch if net.chunks}
    open(scratch_path, "w").write(join_def(head, scratch, tail, wire_types))
    open(patched_path, "w").write(patched_text)
    json.dump({"branches": branches, "new_nets": new_nets, "redrawn": redrawn, "cuts": cuts, "rejoined": rejoined},
              open(branches_path, "w"), indent=1)
    print(f"patch: {len(plan['moves'])} released pins moved, {len(plan['connections'])} spare pins connected")
    print(f"patch: {len(new_nets)} new nets, {len(branches)} released nets with new loads")
    for name, count in sorted(cuts.items()):
        if name in redrawn:
            print(f"patch: tie net {name} to be redrawn")
            continue
        extra = f", {len(rejoined[name])} pins to join again" if rejoined[name] else ""
        print(f"patch: cut {count} wiring pieces of {name}{extra}")


def snap_branch(chunks, parent_chunks, reach=700):
    """Lands a branch on its anchor pin through the released via there.

    The router puts its own Via1 on the anchor pin, beside the released net's Via1 that it does not see as its
    own net. That via is dropped, and the branch's Metal2 runs on to the released via, so that the pin keeps
    one cut. Returns the branch's statements and the number of vias moved.
    """
    parent_vias = [item[2] for chunk in parent_chunks for item in parse_chunk(chunk)
                   if item[0] == "via" and item[1].startswith("Via1")]
    items = [item for chunk in chunks for item in parse_chunk(chunk)]
    out, moved = [], 0
    for item in items:
        if item[0] == "via" and item[1].startswith("Via1"):
            near = [p for p in parent_vias if abs(p[0] - item[2][0]) <= reach and abs(p[1] - item[2][1]) <= reach]
            if near:
                target = min(near, key=lambda p: abs(p[0] - item[2][0]) + abs(p[1] - item[2][1]))
                start = item[2]
                corner = (start[0], target[1])
                for a, b in ((start, corner), (corner, target)):
                    if a != b:
                        out.append(("seg", "Metal2", a, b))
                moved += 1
                continue
        out.append(item)
    dropped = {item[2] for item in items if item not in out and item[0] == "via"}
    out = [item for item in out if not (item[0] == "rect" and item[1] == "Metal1" and item[2] in dropped)]
    return [write_item(item) for item in out], moved


def router_markers(report_path, branches):
    """The router's markers between different nets, once each branch is taken as its released net."""
    text = open(report_path).read()
    found = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = (.*?)\n", text)
    if text.count("violation type:") != len(found):
        fail(f"{report_path}: a marker that cannot be parsed")
    between, within, gaps = [], 0, []
    for kind, sources, box in found:
        nets = [unescape(word.split(":", 1)[1]) for word in sources.split() if word.startswith("net:")]
        nets = {branches.get(net, {}).get("net", net) for net in nets}
        if len(nets) == 1 and all(word.startswith("net:") for word in sources.split()):
            within += 1
            match = re.fullmatch(r"\((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (Metal[123])", box.strip())
            if kind == "Metal Spacing" and match:
                gaps.append((nets.pop(), match.group(5), *(round(float(v) * 1000) for v in match.groups()[:4])))
        else:
            between.append(f"{kind} {sources} {box}")
    return between, within, gaps


def splice(patched_path, routed_path, branches_path, report_path, final_path):
    head, nets, tail = split_def(patched_path)
    by_name = {net.name: net for net in nets}
    _, routed, _ = split_def(routed_path)
    routed = {net.name: net for net in routed}
    info = json.load(open(branches_path))
    added = 0
    snapped = 0
    between, within, gaps = router_markers(report_path, info["branches"])
    print(f"splice: the router left {within} markers within one net (branches on their released net) and "
          f"{len(between)} between nets")
    for line in between[:20]:
        print(f"splice: {line}")
    if between:
        fail(f"{len(between)} router markers between nets")

    # The released wiring must come back from the routing problem as it went in
    def shapes(net):
        return sorted({item for chunk in net.chunks for item in parse_chunk(chunk)})

    for net in nets:
        if net.name in routed and net.name not in info["new_nets"] + info["redrawn"] \
                and shapes(net) != shapes(routed[net.name]):
            fail(f"wiring of {net.name} differs in the routed problem")
    for name in info["new_nets"] + info["redrawn"] + list(info["branches"]):
        source = routed.get(name)
        if source is None or not source.chunks:
            fail(f"{name} was not routed")
        for chunk in source.chunks:
            for item in parse_chunk(chunk):
                if not item_layers(item) <= REDRAWN:
                    fail(f"{name} is routed on {sorted(item_layers(item) - REDRAWN)}")
        if name in info["branches"]:
            target = by_name[info["branches"][name]["net"]]
            chunks, count = snap_branch(source.chunks, target.chunks)
            snapped += count
        else:
            target = by_name[name]
            chunks = source.chunks
        target.chunks += chunks
        target.changed = True
        added += len(source.chunks)
    # A spacing marker within one net is a notch between a branch and its released wiring: filled
    for name, layer, x0, y0, x1, y1 in gaps:
        by_name[name].chunks.append(write_item(("rect", layer, (x0, y0), (0, 0, x1 - x0, y1 - y0))))
        by_name[name].changed = True
    print(f"splice: {len(gaps)} notches within one net filled")
    open(final_path, "w").write(join_def(head, nets, tail))
    print(f"splice: {added} routing statements added to {len(info['new_nets'])} new nets, "
          f"{len(info['redrawn'])} redrawn tie nets and {len(info['branches'])} branches, {snapped} branch vias "
          f"moved onto the released via of their pin")


if __name__ == "__main__":
    if len(sys.argv) == 9 and sys.argv[1] == "patch":
        patch(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        fail("usage: " + " | ".join(line.strip() for line in __doc__.splitlines()[2:5] if line.strip()))
